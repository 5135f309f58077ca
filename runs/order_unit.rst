Order unit at full rate
=======================

The order unit released one hit per octant a cycle, and only the heads that
came before every second entry, so random traffic backed up above about
three hits a cycle. We changed the release to the eight earliest eligible
hits of the first four entries of every queue, ranked a cycle after they
are compared (specification, Order unit). The merge network went, since the
lanes now leave in rank order.

Timing of the release
---------------------

The release is a loop: the entries waiting decide the release, and the
release decides the entries waiting in the next cycle. We synthesized the
order unit alone at the slow corner after each step and read the latest
path of the synthesis estimate.

=====================================================  ==================
order unit RTL                                         estimated slack
=====================================================  ==================
first RTL, comparators and queue shift in the loop     -1.59 ns
comparisons registered a cycle ahead                   -1.27 ns
entries kept in place behind a moving head             -0.02 ns
pick register, late drop a cycle later, spare slot     met (+0.10 ns)
=====================================================  ==================

Each step took the path that the estimate named out of the loop: first the
16-bit comparators, then the shift of 432 queue bits by the release count,
then the lane crossbar, the late check and the write enable of a full
queue. The unit alone then synthesizes to 59,920 cells.

Synthesis and placement
-----------------------

The whole block was synthesized (``make synth``) and placed
(``make place``) at commit 3297540 into the fixed outline, with three
threads, and reported with ``flow/report_place.tcl``.

==============================  =================  ==================
figure                          before (run 5)     after (run 6)
==============================  =================  ==================
cells, synthesis                89,072             136,738
cell area, synthesis (um2)      925,052            1,327,517
synthesis slack estimate        +0.23 ns           -0.52 ns
placement density (free core)   48.1%              82.7%
setup WNS, slow corner          +0.078 (routed)    -1.649 (placed)
setup TNS, slow corner          0.000 (routed)     -154.178 (placed)
trial global route overflow     0                  172,441 tracks
==============================  =================  ==================

The placed slack uses estimated wires and ideal clocks. The worst paths:

.. code-block:: text

   u_order.time_o[5] -> u_cluster.update_mask[31]      -1.649 ns  1,270 um
   u_order.time_o[5] -> u_cluster.update_later[31]     -1.217 ns    990 um
   u_cluster.g_entry[13].complete_q -> u_cluster.hold  -0.942 ns    119 um
   u_order.g_queue[5].compared_q -> g_queue[1].head_q  -0.921 ns  2,346 um

The order unit's 60,000 cells spread over the band, so its output register
lies up to 1.3 mm from the clusterer that reads it, and the ranking, which
joins all eight queues, runs up to 2.3 mm. The trial global route reports
69% of the die above what detailed routing can fill, worst near
(1960, 856) um. This layout will not route, and the cell count is 52% over
the estimate. We stopped at placement.

Bench
-----

``signoff run --only lock,design,bench`` at commit 4b6e778 passes every
run of the bench except the new sustained run, with 27.9 s of simulation
for all runs. The four-state reset simulation (``make four_state``) passes
on the RTL, with no control output unknown after reset. Its
random phase passes at 7.00 hits a cycle. Its kaon phase, at 6.17 hits a
cycle, overflows the order queues. A count of the clusterer's hold in a
local build showed the release held in 5,311 of 18,655 cycles (28%) with
kaon traffic, against 38 of 18,655 with the random traffic, and about 5.5
hits a cycle leaving the unit. A probe case at 5.5 hits a cycle, generated
outside the project, failed the same way. The clusterer's history frees
entries only once their seeds are judged, so with kaons of 16 hits on
average it fills. The model predicts no hold for this traffic, because its
history frees seeds in the cycle in which they are judged, so it does not
foresee the drops.

The order unit and merge network of the frozen RTL (b3ac4fa), run on the
random case of the sustained run, fail it with 481 errors (candidates
missing or different), which shows that the case exercises the change.

Open and not run
----------------

- The kaon phase of ``test=sustained`` fails (listed in the pending list).
- Layout at this size: placement misses setup by 1.649 ns and the trial
  route does not close. Fewer exposed entries, W = 24 or a larger outline
  are the choices we see, none tried.
- Coverage and mutants cannot run while the sustained run fails. In a
  copy of the project with the random case alone in place of the
  sustained run, coverage reached 99.2% of lines and 98.2% of branches
  with no order unit line missed, and the mutant check caught 24 of 30
  general mutants (26 needed) and 18 of 20 control mutants. Two survivors
  are in the order unit. An age bit stuck at 0 only delays releases by a
  cycle, which no run sees, because the candidate buffer reads at a fixed
  cycle and the cases are built to give the same candidates under such
  shifts. The head pointer without its reset is set again by ``run`` low in
  the cycle after the reset, before any hit is taken, which we reasoned
  but did not prove.
- Not run on the new RTL: routing, equivalence, the netlist simulation and
  the scan shift simulation.
- The ranking from comparisons made a cycle ahead, and the later late drop,
  came after the review and were not reviewed.
