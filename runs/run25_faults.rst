Runs 28: the faults of run 25's sign-off
========================================

The sign-off command's run on run 25 failed four checks on faults of the
layout: a scan chain that ends on a synchronizer's middle stage
(crossings), one antenna net into a memory pin, two pins over the slew
limit (electrical) and setup. Runs 28a to 28e tried to mend them without
losing run 26's layout, which routes clean and misses setup by 0.578 ns.
All ran with eight threads on the netlist of 05507ce, which main keeps
(154,850 cells).

Chain ends
----------

Chain 5 ended on ``u_status.u_read_sync.stage[1][7]``, the second of three
stages of the status log's read pointer synchronizer, so ``scan_out[5]``
loaded a stage that may still settle. The stitch keeps first stages off the
chain ends, and 27704dd extended that rule to second stages. With it the
stitched netlist differs in three pins, and the timed placement that
follows differs everywhere: run 27 failed detailed routing with 7,273
violations, and run 28a, the same flow again, got the deep clock tree
(23 to 31 levels, 8.42 to 9.03 ns of latency) and -3.001 ns at global
routing. Two more placement draws of that netlist (seeds 2 and 3) gave the
deep tree too.

Applied on the legal placement instead, before the tree (run 28c), the rule
left the placement exactly as run 26's, cell for cell, but the three pins
still moved the tree and the routes. Run 28c's route stage came out at
-0.620 ns, better than run 26's -1.107 ns, but five clock nets were routed
2.2 to 3.4 times their span round CAL3 and reached 0.86 ns of slew; the
repair's clock repeaters on them cost setup, and the repaired layout read
-1.072 ns on 2,470 endpoints, 9 pins over the slew limit and one antenna
violation.

The rule now runs in the first round of the repair of the routed layout
(``flow/chain_ends.tcl``, sourced by ``eco/eco.tcl`` for the frozen
design only). It follows each chain from its scan output back through the
repair's buffers and inverter pairs, moves the nearest earlier flip-flop
that settles on nothing to the end, and takes the wires off the nets whose
pins moved, which the round's detailed routing then routes. On run 26's
routed layout (run 28e) chain 5 now ends on ``u_status.write_gray[8]``, and
the round's estimate equals run 26's to the last digit (-0.573 ns, 280
endpoints, 40 slew pins). The synchronizer rules that the stitch and this
step share moved to ``flow/scan_rules.tcl``; the stitch's chains are
unchanged (``chains.txt`` identical to run 26's).

Run 28e's first form of the step moved the scan output port itself and
gave the new end the port's old net. That net lay behind the port's output
buffer, which stayed on the settling stage's buffered output, and the
sign-off command's crossing check (``--only antenna,crossings,electrical``
on run 28e) still failed the stage::

    fail synchroniser/u_status.write_gray: u_status.read_gray[7] to
      u_status.u_read_sync.stage[0][7]: stage 2 of 3
      (u_status.u_read_sync.stage[1][7]) must feed one flip-flop of its own
      clock and nothing else, and feeds scan_out[5],
      u_status.u_read_sync.stage[2][7]

The step now moves the port's path where it branches off the old end's
output (here the output buffer's input, behind a clkbuf_4 that also feeds
``stage[2][7]``) onto the new end's output, and puts the new end's scan
input on the old end's own output net, as the stitch does in the middle of
a chain. A path that would carry the end's value inverted stops the stage.
The same run's antenna check passed (1 of 1 items) and its electrical check
passed all 19 items.

Antenna
-------

Sign-off failed ``net8073`` of run 25 on met4 at
``u_trk_buf.u_tb1.u_macro/din0[0]``, a side-area ratio of 3,292.8 against
400, where the router's own check after routing and after the repair found
nothing. Both tools count the same met4 area (36 um2). The router's check
credits the pin with the scan flip-flop's gate and the driver's diffusion,
which reach the met4 wire through met3, and passes at 904 against 4,025.6.
The open tool's check gives the memory pin its own gate area alone and no
diffusion. We did not settle which reading the process needs, and we follow
sign-off's.

``make antenna`` runs the open tool's check on the repaired layout's DEF
with the layout's own cell and memory views, and the CI runs it beside the
slack and supply checks:

=====================================  =================================
layout                                 ``make antenna``
=====================================  =================================
run 25, final DEF                      1 violation, net8073, FAIL
run 26, repaired layout                0 violations, PASS
run 28c, repaired layout               1 violation, net7994 into the
                                       same pin, FAIL
=====================================  =================================

The same memory pin failed on two layouts, so the route into TB1's
``din0[0]`` is a weak spot that the flow does not yet repair. The check
makes it a CI failure.

Slew
----

The repair of the routed layout aims its slew repair 10% under the limit,
then takes repair buffers out of paths that lost slack (the guard) and
sizes the remaining slow drivers. Where sizing cannot mend a long net, the
guard's choice stands: run 26 ended with 13 pins over the 0.5 ns limit, up
to 0.576 ns, which sign-off's electrical check would fail. The slack check
now counts pins over the slew limit at both corners and fails on any unless
a ``flow_slack_slew`` row of ``signoff/pending`` lists it. On run 26's
repaired layout it fails with 13 pins, worst slack -0.076 ns.

The frozen design's repair now runs the slew repair again after the guard
and the sizing, in its last round. In both rounds (run 28d, on run 26's
routed layout) it left no pin over the limit but cost setup: -0.717 ns on
556 endpoints against -0.578 ns on 266.

Setup and the clock tree
------------------------

The misses of run 26 are all inside the clusterer: 248 of 266 endpoints are
paths from the ring's ``live`` and ``head`` registers to the entries, 16
from the entries back to ``live``. The worst entries lie at the column's
south-east, 600 um from the ring box at its west edge, and miss by 0.47 to
0.58 ns from the ring, the lane register and the window register alike.
Their clock arrives through copied clock gates about 0.23 ns earlier than
the ring's (0.8 ns with derates), and the two paths part at the second
level of the tree, so the derates cost about 0.4 ns. The loop of ring and
entries misses both ways (-0.578 and -0.162 ns), so skew alone cannot
close it.

=====  ===============================================  =======================================
run    change, on run 26's flow                          result
=====  ===============================================  =======================================
28a    chain-end rule at the stitch, seeds 1 to 3       deep tree in all three draws; tree stage
                                                        -0.691, -0.696 and -0.162 ns
28b    ring box at the column's centre, seeds 1 to 6    joined tree in five draws of six, tree
                                                        stage -0.132 to 0.000 ns; detailed
                                                        routing of seeds 2 and 5 stopped at
                                                        9,990 and at 19 to 20 violations after
                                                        100 iterations, with the global routes
                                                        10 tracks over at the ring box
28f    as 28b, ring box at 30% density, seed 5          joined tree, global route -0.973 ns,
                                                        detailed routing stalled at 2,275
                                                        violations after 19 iterations
28p    as 28c, the router's repairs priced for speed    global routing failed: 12% of the die
       over area                                        over capacity, up to 152%
28c    chain-end rule on the legal placement            see above: -1.072 ns after the repair
28d    slew repair after the guard, both rounds         -0.717 ns, 556 endpoints, no slew pin
28e    chain-end rule and slew repair in the repair     see below
=====  ===============================================  =======================================

Two of the router's own clock tools were also tried. Its tree repair with
0.6 ns of useful skew, on run 26's routed layout, undid its only round for
want of gain. Its settings for trees that sign-off reads alike did not give
the joined tree on run 28a's placement (19 to 31 levels).

Run 28e
-------

Run 28e is the repair of run 26's routed layout with the chain-end step in
its first round and the slew repair again in its last, followed by a
sizing pass on the paths within 0.05 ns. Its placement, tree and routes are
run 26's. The figures are the slack check's and the antenna check's on the
repaired layout:

===========================  ====================  ====================
figure                       run 26                run 28e
===========================  ====================  ====================
setup, slow corner           -0.578 ns, 266 ends   -0.780 ns, 267 ends
hold, fast corner            +0.026 ns             +0.026 ns
hold, slow corner            +0.291 ns             +0.290 ns
pins over the slew limit     13, to 0.576 ns       0 (worst +0.006 ns)
antenna violations           0                     see the CI record
chain 5 ends on              ``stage[1][7]``       ``write_gray[8]``
===========================  ====================  ====================

Without the last sizing pass the same repair read -0.867 ns on 275
endpoints. The worst endpoint moved from ``u_cluster.g_entry[1].voted_q``
to ``u_cluster.g_entry[38].end_q[5]``, still on the ring's paths.

Run 29
------

Run 29 is ``.ci/run`` on a clean clone of 2decf44, with the chain-end step
in its final form, alone on the machine with an empty HOME: 17 passed, 0
failed, in 34 min 30 s. Its placement, tree and routes are run 26's, and
its repaired layout reads:

===========================  ===================================
figure                       run 29 (CI, flow's timer)
===========================  ===================================
setup, slow corner           -0.754 ns, 293 endpoints
setup, fast corner           +2.993 ns
hold, fast corner            +0.026 ns
hold, slow corner            +0.290 ns
pins over the slew limit     0 (worst slack +0.004 ns)
antenna violations           0 (open tool, 250,732 routed nets)
equivalence, scan shift      pass
bench, coverage, mutants     pass (mutants 2 of 2 items)
===========================  ===================================

The same repair in a scratch build from run 26's routed layout (run 28g)
gave the same estimate (-0.814 ns on 293 endpoints before its last route),
and the sign-off command's crossing check passed all its items on it.

Sign-off of run 29 and its ECO
------------------------------

``make btag_signoff SIGNOFF_FLAGS=--record`` on the CI clone of 2decf44
ran the sign-off command's every check on run 29's final layout
(``signoff_run29.txt``): **SIGNOFF OPEN**, 26 checks passed, setup
(-0.752 ns on 293 endpoints, func mode, slow corner) and the die-area goal
open under their rows. DRC, LVS, antenna, crossings (8 of 8), electrical
(19 of 19), IR drop (0.97%) and the mutant bar (26 of 30) pass. The clock
figures are 0.727 ns of skew and 5.69 ns of latency at the slow corner.
The project's clock check (``make -k clock_tree`` on the final layout)
reads core_clk skew of 0.763 ns at the slow corner, 0.451 ns at the typical
and 0.298 ns at the fast one, with 5.62 to 6.38 ns of latency at the slow
corner, so it fails the specification's 0.5 ns at the slow corner in both
modes.

The kit-update ECO on the same build (E29, ``make eco``) swapped all 407
banned cells and changed 603 of 248,936 instances (0.24% against 4%),
with no banned cell left in the DEF or the netlist and the scaled rules
exact on the sample nets. Under the release's capacitance its flow's timer
reads -0.994 ns of setup on 797 endpoints, +0.021 ns of hold and 10 pins
over the slew limit. ``make eco_signoff SIGNOFF_FLAGS=--record`` then ran
the sign-off command's every check on it (``signoff_run29_eco.txt``):
**SIGNOFF OPEN**, 26 checks passed, the frozen-layout check (8 of 8
items), DRC, LVS, antenna and crossings among them; setup (-0.992 ns on 793
endpoints), slew (14 pins, worst 0.543 ns at ``load_slew419386/A``, in both
modes) and the die-area goal are open under their rows. Both levels' rows of
``signoff.csv`` come from these two runs.

Not done or left open
---------------------

- Setup stays open at -0.780 ns by the flow's timer. The slew repair that
  closes the electrical check costs about 0.2 ns of it, on the same nets
  whose buffers the guard had taken out.
- The joined tree came with the ring box at the column's centre in five
  placement draws of six, but none of those layouts routed. The tree
  builder still picks its kind by itself.
- Why the two antenna checks read the memory pin apart was not traced in
  the tools. The route into TB1's ``din0[0]`` is not repaired by the flow.
- ``write_gray[8]``, the new end of chain 5, launches a crossing of its
  own; the sign-off command's crossing check passed it on run 29.
- Only seeds 1 to 6 were drawn for the centre box and 1 to 3 for the
  stitch rule.
