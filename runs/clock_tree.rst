Clock tree
==========

Sign-off on run 5 found three faults in the core_clk tree, all at the slow
corner but the second:

- 33 trunk pins at 0.653 ns of slew against the constraints' 0.5 ns
  (``clkbuf_2_*_0_core_clk/A``).
- 10 register clock pins in ``u_cluster.g_entry[7]`` at 164 ps against
  150 ps at the typical corner.
- Registers reached between 2.12 and 3.16 ns, 1.04 ns of skew, where the
  builder had been given 0.3 ns. The specification had no bound.

Cause
-----

The tree was built from clkbuf_2, clkbuf_4 and clkbuf_8 with a 0.21 ns aim
at the clock pins and no aim for the tree's own pins. The trunk's long
branches were loaded up to the library's limits (run 5's recovery path shows
the clkbuf_8 root at 221 fF and 0.58 ns, and clkbuf_4 cells at the next
levels at up to 0.47 ns). Leaves could drive up to 64 pins, so a large leaf
near the aim at the slow corner went over at the typical one. The builder
also spent skew on setup, which its own bound did not limit.

Fix
---

- The specification now bounds the skew over all register and memory clock
  pins of a clock at 0.5 ns, from the setup and hold budgets, and the
  clock-tree check fails above it.
- The trees use clkbuf_4 and clkbuf_8 only, with a clkbuf_8 root. Every
  pin of the tree is aimed at 0.4 ns, leaves drive at most 20 pins within
  60 um, and the clock pins are aimed at 0.18 ns.
- A fixed repeater distance of 250 um and of 500 um was tried at the tree
  stage and dropped: the builder balanced every branch to the repeated ones,
  with 32 and 33 levels and 8.6 to 9.5 ns of latency.
- A balanced tree (a skew bound of 0.4 ns and no useful skew) routed with
  setup 0.54 ns short after repair. The builder may now spend up to 0.3 ns
  of skew on setup, within a 0.5 ns bound of its own.

Result
------

Figures from sign-off's electrical and slack checks and the project's
clock-tree check on the routed layout of run 13.

===============================  =====================  =====================
figure                           run 5                  run 13
===============================  =====================  =====================
tree pins over 0.5 ns, slow      33, worst 0.653 ns     9, worst 0.541 ns
other pins over 0.5 ns, slow     0                      3, worst 0.542 ns
core_clk arrival, slow           2.12 to 3.16 ns        2.64 to 3.41 ns
core_clk skew, slow              1.04 ns                0.77 ns
core_clk skew, typical           (not bounded)          0.39 ns
clock-pin slew, typical          10 pins over 150 ps    none over
port registers from mean, slow   within 0.5 ns          7 of 375 over, 0.557 ns
setup, hold, recovery            recovery -5 ps         all met
worst setup, hold (sign-off)     met, met               +0.235 ns, +0.058 ns
===============================  =====================  =====================

The project's clock-tree check, run on run 13 in both modes at all three
corners, reports the same skew in both modes and fails at the slow corner
only, which also shows that it fails on a layout over the bound:

==========  ===================  ===================  ======
corner      core_clk arrivals    skew (bound 0.5 ns)  result
==========  ===================  ===================  ======
slow        2.638 to 3.407 ns    0.768 ns             fail
typical     1.432 to 1.823 ns    0.390 ns             pass
fast        0.954 to 1.212 ns    0.258 ns             pass
==========  ===================  ===================  ======

On run 5's layout the same check fails at the slow corner with
``MISS core_clk skew 1.041 ns over the limit of 0.500 ns``.

The useful skew also moved seven track input registers
(``u_trk_in.trk_data_q``) 0.557 ns past the mean arrival, over sign-off's
0.5 ns for port registers, which run 5 had met. Useful skew must be kept
off the port registers; that was not tried.

The trunk slew fell but is not met. The pins over are at the roots of the
gated branches (``clkbuf_0__000823_/X`` 0.539 ns and the two buffers after
it, ``u_cluster.g_entry[1].u_static_gate.u_cell/GCLK`` 0.502 ns) and in the
fourth level of the main tree (``clkbuf_4_6_0_core_clk/A`` 0.517 ns), where
routing added more than the 0.1 ns kept for it. The other three are an
antenna repair buffer (``antbuf111525/A``), a slew repair buffer and one
memory data pin. The skew check fails at the slow corner by 0.27 ns, about
the useful skew that the builder was allowed. Both stay open. The next step
is a lower aim on the gated branches only, judged at the tree stage, and a
useful-skew limit taken from the specification's bound less the balanced
tree's own skew; neither was run.

Run 15: copied clock gates
==========================

Run 15 repeats run 14 (same RTL and flow) and has the same 0.900 ns of
core_clk skew in the clock-tree check. We traced its tree on the placed
database and tried four changes from its placement (runs 15a to 15d), each
judged at the tree stage and after global routing. Run 15d was routed.

Cause
-----

The builder warned that core_clk reached a clock gate 2,458 ps before its
last register, and built 20 to 24 levels. The branches with the least delay
padding pass the static gates of the history entries
(``u_cluster.g_entry[*].u_static_gate``). Each of them clocks 24 registers
that the placer spread in clumps far apart (entry 28 from x 724 to 1466 um
and y 807 to 1327 um), and the builder hung up to 22 buffers under such a
gate, up to 1.8 ns from the gate to its registers by OpenROAD's placement
estimate (entries 28 and 29). Every other branch was then padded to match.
The path to the hit input registers, for example, holds two chains of five
buffers each, stacked within a few microns.

After global routing (run 15a below) the skew comes from a few long tree
wires that the router detoured. The gated wire ``clknet_0__000808_`` (entry 7, whose gate
was not copied, 550 um to its registers) went from 0.117 pF at the tree
stage to 0.227 pF and 0.60 ns of slew, and put its 24 registers 0.46 ns
after the mean. The trunk wire ``clknet_1_1_0_core_clk`` went from 0.093 to
0.162 pF. The total tree capacitance hardly changed (100.3 and 101.2 pF), so
the skew rests on a handful of wires.

The clock-tree check
--------------------

In its extracted mode the check left the timer without wire parasitics: the
extractor keeps its result in the database, and ``report_net`` read 0 pF of
wire on ``clknet_0_core_clk`` after it, against 0.131 pF from the router's
SPEF. The 0.900 ns of runs 14 and 15 were therefore timed on pin loads, with
4.3 to 5.2 ns of latency, where the router's extraction gives 8.5 to 9.2 ns.
The check now writes the extracted parasitics as SPEF and reads them back.

Changes
-------

- 15a: the builder copies clock gates per register clump (its own option, in
  the tools folder), and each clock's root buffer is moved to its port pin.
- 15b: as 15a, with every clock gate moved to the middle of its registers
  before the tree is built.
- 15c: as 15a, with the router's tree repair by skew after the first global
  route.
- 15d: as 15a, with the clock nets routed first and each held near its
  shortest length (1.25 times its span plus 25 um).
- 15e: as 15d, without moving the root buffers.

The gate copies, the root move and the clock-net routing were kept for
run 15d (commits 64ae23f, 8dd310d and 3289869), but they are not in the
frozen flow: the skew bound is still missed, the netlist with copied gates
has not been through the equivalence check or sign-off, and runs 15d and
15e below show that one global route cannot tell their setup gain from the
router's spread. Moving the gates (15b)
made the skew after global routing worse (0.768 ns), with entry registers
still at both ends. The tree repair (15c) undid its round for core_clk
because hold got worse, changed only fab_clk, and hold then missed by 0.143
ns at global routing on the ``fab_rst_n`` input path, which we did not trace
further. Moving the root buffers turned the fab_clk port wire's slew into
the same slew on the root's own wire (0.587 ns after routing). Run 15e,
which is run 15d without that move, ended global routing at -1.597 ns of
setup, -140.3 ns of TNS, a 0.022 ns hold miss and 0.826 ns of skew, all
worse than runs 15a and 15d. It differs only in where the two root buffers
stand, so we read this as the router's spread from run to run.

Results
-------

Tree-stage and global-routing skews are the router's own timer at the slow
corner on its wire estimates, after each stage's repair. Routed skew is the
clock-tree check (func, slow, extracted), and routed slews are the router's
timer on its own extraction. Runs 15b, 15c and 15e, which were not routed,
are described above.

======================================  =================  =================  =================
figure                                  run 15             run 15a            run 15d
======================================  =================  =================  =================
tree levels                             20 to 24           11 to 16           11 to 16
latency by the builder                  7.60 to 8.24 ns    4.47 to 5.01 ns    4.47 to 5.01 ns
clock buffers, gate copies              3,252, 0           3,211, 219         3,211, 219
skew, tree stage                        0.406 ns           0.352 ns           0.352 ns
setup and hold, tree stage              met, met           met, met           met, met
overflow after global routing           9,338 edges,       7,501 edges,       7,486 edges,
                                        15,235 tracks,     12,809 tracks,     12,599 tracks,
                                        6 edges full       3 edges full       0 edges full
WNS, TNS, hold after global routing     -1.031, -17.67,    -1.163, -24.00,    -0.639, -5.79,
                                        met                met                met
skew after global routing               0.673 ns           0.669 ns           0.676 ns
port registers from the mean, global    0.324 ns           0.255 ns           0.169 ns
routing
tree pins over 0.5 ns, global routing   3                  3                  10
routed WNS, hold                        -0.055, met        not routed         0.000, met
routed core_clk arrivals (check)        8.697 to 9.443 ns  not routed         5.037 to 5.732 ns
routed core_clk skew (check)            0.746 ns           not routed         0.695 ns
routed tree pins over 0.5 ns            3 (0.629 ns)       not routed         4, all on the
                                                                              fab_clk root wire
                                                                              (0.587 ns)
routed worst core_clk tree pin          0.629 ns           not routed         0.462 ns
routed port registers from the mean     0.324 ns           not routed         0.250 ns
routed area                             4,085,394 um2      not routed         4,075,855 um2
======================================  =================  =================  =================

Run 15's column is its routed database before the repair stage of
``fix_stage.rst``; on the final layout of run 15 the check gives 0.626 ns.
Run 15d was routed with four router threads, run 15 with the default of
eight. In run 15d the core_clk tree keeps every pin under 0.5 ns after
routing. The fab_clk miss there is on the moved root buffer's own wire.

The skew bound is still missed::

    core_clk  register   16555    5.037    5.286    5.732    0.695     0.246
    core_clk  memory        22    5.243    5.446    5.680    0.437     0.120
    MISS core_clk skew 0.695 ns over the limit of 0.500 ns

Run 15d's late registers (over 0.2 ns past the mean) are 212 free ones, most
in the status log, the register file, the candidate buffer and the
clusterer's output stage, and about 100 history-entry registers behind
their gates, among them entry 7's static gate, which was not copied and
whose wire the router still detoured past its length target (``clknet_0__000808_`` at 0.678 ns of slew
after global routing). The clock-net routing tightened the bulk of the
arrivals (98% within 0.35 ns after global routing) but not these tails.

Not done
--------

- The skew of 0.695 ns misses the specification's 0.5 ns. Spreading a static
  entry's registers under copies of its gate, by the project's own clumping
  where the builder makes no copy, was not tried. Nor was a lower slew aim
  for the long tree wires alone: a 0.25 ns aim on every tree pin gave 23 to
  27 levels and 7.6 to 8.0 ns of latency at the tree stage.
- The fab_clk port wire (0.55 ns in run 14) is not mended. A repeater near
  the pin, so that neither the outside driver nor the root buffer drives the
  whole 600 um, is the next step.
- Runs 15d and 15e show that one global route for each change cannot
  separate effects of a few tenths of a nanosecond here. The setup gain of
  the clock-net routing rests on run 15d alone.
- Only the func mode at the slow corner was checked on the routed layouts.
  The other corners, the shift mode, sign-off's timing and electrical checks
  and the equivalence check of the netlist with copied gates were not run.