Order unit at full rate
=======================

The order unit releases one hit per octant a cycle, and only the heads that
come before every second entry, so random traffic backs up above about
three hits a cycle. We designed a release of the eight earliest eligible
hits of the first four entries of every queue, ranked a cycle after they
are compared, with no merge network behind it, since the lanes leave in
rank order. It was reviewed (design review, rows O1 to O9) and built on a
branch at commits 79f3f1d to 3297540.

This RTL was not taken into the frozen design. At ``W`` = 32 the block
synthesized to 136,738 cells against the estimate of 90,000, the order unit
alone to about 60,000. At placement (run O1) it missed setup by 1.649 ns
with the cells at 82.7% of the free core, and the trial global route
overflowed by 172,441 tracks. The frozen RTL keeps its order unit and merge
network, while the reference model, the cases and the sustained bench run
follow the full-rate release, so the sustained run fails on the frozen RTL
(`Sustained run on the frozen RTL`_).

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
figure                          before (run 5)     after (run O1)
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

Bench on the full-rate RTL
--------------------------

``signoff run --only lock,design,bench`` at commit 4b6e778, with the
full-rate RTL, passes every run of the bench except the new sustained run,
with 27.9 s of simulation for all runs. The four-state reset simulation (``make four_state``) passes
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

Sustained run on the frozen RTL
-------------------------------

The bench allows twelve runs, so ``random1`` and ``random2`` now share one
run (``+test=random +case=tests/cases/random1 +next=tests/cases/random2``).
The second case starts after ``run`` low, with the four counters cleared by
a write, and is judged on its own candidates and counts as before. Only its
start state differs, since it no longer follows a reset from a random state.

``signoff run --only lock,design,bench`` on the merged branch (commit
895a3f2, frozen RTL) passes 15 of 16 bench items. Every run passes except
the sustained run, with 16.3 s of simulation for all runs:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 42 s
     fail run/test=sustained,case=dense,kaons=kaons: BENCH FAIL 11306 errors,
     after: ERROR at 13914.5 ns, core cycle 1447: missing candidate
     0754b91aad4802b6 due in cycle 1446 (first hit in cycle 1353)
   FIGURE random_hits_per_kcycle 6997
   FIGURE kaon_hits_per_kcycle 6161
   3284 candidates checked

The bench prints the first 40 errors only. A copy of the bench, not
committed, with every error printed and the counters shown, gave the split
below on the same cases and seed, with the same 11,306 errors.

==========================  ====================  ====================
figure                      random phase (dense)  kaon phase (kaons)
==========================  ====================  ====================
hits offered                139,960 (7.00/cycle)  123,500 (6.18/cycle)
``FULL_COUNT`` (model 0)    65,535, saturated     65,368
candidates expected         453                   7,593
expected, not matched       453                   7,580
output, different           21                    3,100
output, none due            6                     144
errors                      481                   10,825
==========================  ====================  ====================

The first errors of each phase:

.. code-block:: text

   ERROR at 13914.5 ns, core cycle 1447: missing candidate 0754b91aad4802b6 due in cycle 1446 (first hit in cycle 1353)
   ERROR at 13924.1 ns, core cycle 1448: unexpected candidate 0754b91aad4602b5
   ERROR at 206114.3 ns, core cycle 21435: FULL_COUNT 65535, expected 0
   ERROR at 220456.5 ns, core cycle 22926: candidate 00000a067fd56be3, expected 00000a067fd76be3 (first hit in cycle 22833)
   ERROR at 413774.3 ns, core cycle 43030: FULL_COUNT 65368, expected 0

The random phase loses more than 65,535 of its 139,960 hits at the full
queues, so at most 3.7 hits a cycle get through, and no expected candidate
leaves as the model has it. The kaon phase passes about 2.9 hits a cycle.
This is the shortfall that the specification states for the frozen order
unit. The random phase's 481 errors equal those found before the merge,
when the frozen order unit was run on this case alone.

Open and not run
----------------

- ``test=sustained`` fails on the frozen RTL in both phases (listed in the
  pending list). On the full-rate RTL its kaon phase failed.
- Layout of the full-rate RTL: placement misses setup by 1.649 ns and the
  trial route does not close. Fewer exposed entries, W = 24 or a larger
  outline are the choices we see, none tried.
- Coverage, mutants and the netlist simulation cannot pass while the
  sustained run fails, and were not measured on the frozen RTL with the
  combined random run. On the full-rate RTL, in a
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
