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

Merge tree order unit
=====================

The order unit was specified again as eight octant queues under a release
bound ``K`` and a tree of merge nodes that passes up to two, four and eight
hits a cycle (Order unit in the specification). This record covers its RTL
at commit 857dd01, the bench, synthesis and a placement trial. Like the
first, it was not taken into the frozen design, whose RTL, specification,
model and bench stay as they were: its layout failed global routing, and its
kaon run fails at ``W`` = 32. The cases
that the RTL and its probes turned up are rows M1 to M6 of the design review
table.

Fixes on the way
----------------

The first full bench run of the merge tree lost hits from most candidates,
and a probe testbench of the order unit alone (random traffic, outside the
project) found four causes, each now in the specification:

- The first rule for ``K`` dropped hits that keep the contract, when a quiet
  octant starts a train four cycles after a later hit (M1). ``K`` now
  follows per-octant bounds that hold from the start of each train.
- With stores of w hits, the pair nodes stalled and random traffic backed up
  at about four hits a cycle (M2). The upper nodes now keep 2w hits of
  each input.
- Two order faults in the nodes' bounds (M3, M5), which let hits leave up to
  about 40 units out of order.
- ``K`` passes some hits of a kaon early, so one hit reached the history four
  cycles before the rest of its kaon and its seed closed by age (M4). Every
  hit now waits a fixed 8 cycles in its queue.

The probe then ran 20,000 cycles of random traffic at 2.4, 7.0 and 7.6
hits a cycle, with random holds from the clusterer side, with trains, and
with hits later than the contract allows. Every accepted hit left once and
in time order, and no hit that keeps the contract was dropped as late.

Bench
-----

``signoff run signoff/btag.toml --only design,bench`` on the RTL and bench
of commit 857dd01 (four threads, 66 s) gives 15 of 16 items. Every run
passes except the sustained run, which fails in its kaon phase.

==========================================  ======  =====================================
run                                         result  figures
==========================================  ======  =====================================
test=workload, case=workload                pass    hits_per_kcycle 8000,
                                                    candidates_per_kcycle 1000,
                                                    max_latency_cycles 93
test=random, case=random1, next=random2     pass
test=random, case=split                     pass
test=random, case=order                     pass
test=random, case=burst                     pass
test=random, case=gaps                      pass
test=tables                                 pass
test=log                                    pass
test=resets                                 pass
test=contract                               pass    with the new train case (M1)
test=late                                   pass    bursts of 44 cycles: 12 of 12 leave,
                                                    48: 10, 52: 8, 64: 3
test=sustained, case=dense, kaons=kaons     fail    random_hits_per_kcycle 6997 (passes),
                                                    kaon_hits_per_kcycle 6161 (fails)
==========================================  ======  =====================================

The random phase of the sustained run (each octant valid with probability
7/8, 20,000 cycles) passes with ``LATE_COUNT`` and ``FULL_COUNT`` at 0 and
all 453 candidates as the model has them. The kaon phase fails from its
first thousand cycles:

.. code-block:: text

   ERROR at 220841.2 ns, core cycle 22966: candidate 000002966ecb75f2, expected 000002966ecc75f2 (first hit in cycle 22873)
   FIGURE kaon_hits_per_kcycle 6161
   BENCH FAIL 10268 errors

A copy of the bench with counters, not committed, showed the cause. The
order unit passes eight hits in most cycles, but the clusterer's history of
``W`` = 32 keeps each batch for about three cycles until its seeds are
judged, and with kaons of about 16 hits it holds the release in 28% of the
cycles. About 5.7 hits a cycle pass, the queues fill, and ``FULL_COUNT``
grows by about 500 every thousand cycles. With ``W`` = 40 in a local build,
not committed, the whole sustained run passes. A seed completed by the
order unit's output bound instead of the next kaon's first hit, tried in a
local build, cut the holds only from 31% to 28%.

The four-state reset simulation (``make four_state``, the simulator, two
threads) passes on this RTL with no control output unknown after reset and
a latency of at most 93 cycles. ``gen_cases.py --check`` passes for the
workload, random1, random2, split, order, burst and gaps cases.

Reference model
---------------

The model (commits 1e3eb07 and 0d00bbb) forms ``K`` as the specification
does, makes every hit wait 8 cycles, lets pair nodes pass two hits a cycle
and the tree pass hits on in time order. It gives the committed expectations
and counts of the workload, random1, random2, split, order, burst and gaps
cases under every timing variant. It gives the expectations of the dense and
kaon cases too, but leaves their ``FULL_COUNT`` unpredicted, because their
queues reach 13 of 16 in some variant against the margin of 12 (dense: 12 at
the nominal timing, 13 with a 9-cycle wait, ``FULL_COUNT`` 0 in every
variant). The committed count of 0, which the requirement asks for, is kept
in both, so the bench still checks it. The message of commit 0d00bbb says
that only the kaon case differs, which is wrong for the dense case; it was
written before the dense case was run with the 8-cycle wait. Like the earlier model, it frees a
seed in the cycle in which it is judged, so it does not foresee the
clusterer's holds of the kaon phase.

Synthesis
---------

``make synth THREADS=4`` at W = 32. The first synthesis of the merge tree
missed the clock by 1.05 ns in the estimate, on the path that forms ``K``
(``u_order.delivered[3]`` to ``u_order.candidate[5]``), and then by 0.78 ns
from a queue's head pointer through the pair node. Registering the octant
bounds, keeping each queue's first two hits in registers, and sorting the
pair node's lanes from a comparison made beside its selection brought the
estimate to:

.. code-block:: text

   [FLOW-040] 101135 cells, 19575 of them registers, area 3707535.2; the clock of 9.61 ns is met with 0.12 ns to spare
   [FLOW-046] the latest path runs from u_cand_buf.rd_valid_o$_DFF_PP0_/Q to u_match.stage1_leaf[8][21]$_DFFE_PP_/D

The order units alone were synthesized with the same settings from a
script outside the project, with 1 ns of input and output delay.

======================================  =================  ===================  ===============
figure                                  frozen RTL         full-rate (O1)       merge tree (O2)
======================================  =================  ===================  ===============
standard cells, block                   89,185             136,738              101,123
standard cell area, block (um2)         925,052 (run 5)    1,327,517            1,043,681
order unit alone, cells                 19,225 (*)         about 60,000         31,072
synthesis slack estimate, block         +0.23 ns (run 5)   -0.52 ns             +0.12 ns
======================================  =================  ===================  ===============

(*) 15,580 cells in the order unit and 3,645 in the merge network.

The block is 11,938 cells over the frozen RTL and 12.4% over the estimate
of 90,000, just above 100,000. The order unit's queues read four entries of
each queue, the two upper nodes keep 2w hits of each input (1,696 register
bits with their write selection), and ``K`` and the bounds add their
comparators. We did not cut these, because each one was needed for the
throughput or the clock (M2 and the fixes above); a shallower final store,
or stamps narrowed in the tree, would be the places to look.

Placement trial
---------------

``make place THREADS=4``, then ``flow/report_place.tcl`` (``make
place_report``) and ``make fpcheck``, on the netlist above, in the frozen
outline of 2,930.2 x 1,836 um.

==================================  ===================  ======================  ======================
figure                              run 14 (frozen)      run O1 (full-rate)      run O2 (merge tree)
==================================  ===================  ======================  ======================
utilization (own check)             48.6%                82.7%                   55.0%
setup WNS, slow corner              -0.055 (routed)      -1.649 (placed)         -0.093 (placed)
setup TNS, slow corner              n/a                  -154.178 (placed)       -1.234 (placed)
==================================  ===================  ======================  ======================

The placed figures use estimated wires and ideal clocks. The worst paths
lie outside the order unit, and the order unit's worst is its output to the
clusterer's window compare:

.. code-block:: text

   u_cluster.cand_stamp_o[0] -> u_cand_buf.g_valid[7].valid_q[9]    -0.093 ns  2,741 um of wire
   u_order.u_final.time_o[16] -> u_cluster.update_mask[30][1]       -0.030 ns  1,430 um of wire

The floorplan check passes with utilization at 55.0% (1,350,484 um2 of
cells over 2,456,812 um2), where the frozen RTL left 48.6%.

``make global_route THREADS=4 ROUTE_THREADS=4`` then built the clock tree
and stopped in global routing (run O2):

.. code-block:: text

   [WARNING GRT-9012] 23% of the die asks for more than detailed routing can fill, up to 954% near (1518.0, 1311.0) um. With 65738 tracks over 115% and 39258 gcell edges short of free tracks (2.6 tracks a crowded gcell), it is unlikely to close
   [WARNING GRT-1285] 2347 nets must cross the edge of the area from (0.0, 434.7) to (1524.9, 1393.8) um, but at these settings the router counts 1103 tracks across it, so the route can't finish.
   [ERROR GRT-0116] Global routing finished with congestion.

The crowded area is the band between the calibration rows, which holds the
order unit and the clusterer, worst at the clusterer's east side. The full-
rate unit's trial route put 69% of the die over (run O1); this unit puts
23% over, in the same outline where the frozen RTL routes. After the clock
tree the setup WNS was -0.827 ns and TNS -462.5 ns at the slow corner on
estimated wires, with 8,423 endpoints failing before repair. The worst path
runs from the final node's head pointer through its selection to the write
enable of a store bank's clock gate (``u_order.u_final.head[1][2]`` to
``u_order.u_final.g_input[1].g_bank[8].u_gate``), which the estimate in
synthesis did not show as critical. It needs a store write that does not
wait for the selection.

Open and not run
----------------

- ``test=sustained`` fails in its kaon phase at ``W`` = 32 (clusterer
  holds, above). Coverage, mutants and the netlist simulation were not run,
  since the sustained run fails.
- The block is at 101,123 cells, 12.4% over the estimate of 90,000.
- Global routing fails with congestion in the calibration band, and the
  final node's store write enables miss setup after the clock tree by up to
  0.827 ns. Routing, equivalence, the scan shift simulation and sign-off
  were not run on this RTL.
- The dense and kaon cases' ``FULL_COUNT`` is no longer predicted by the
  model (its queues reach 13 of 16 in a variant), so ``gen_cases.py
  --check`` would refuse both; the committed count of 0 stands.
- The merge tree has not had an independent review (design review, rows
  M1 to M6 were found by the RTL and its probes).
- The probe testbench of the order unit alone and the local builds with
  counters and with ``W`` = 40 are not in the project.

Attempt 3: the clusterer's judge
================================

The merge tree order unit passes eight hits a cycle, but in the kaon phase
of the sustained run the clusterer's history held its release in 28% of the
cycles (M6). This section covers the cause, the fix in the specification,
the model and the RTL, and a synthesis and layout trial of the result.

Cause
-----

A batch of released hits is compared with the history in the cycle in which
it arrives, and the results are registered. The RTL added them to each
seed's sums a cycle later and judged the seed on the registered sums in the
cycle after that, so a seed was judged two cycles after the hit that
completed it entered. The model judged it in the same cycle. With kaons of
about 16 hits the first batch of a kaon therefore stayed five cycles in the
RTL against three in the model, four or five batches of eight filled the 32
entries, and the release was held. The model saw no hold, so it did not
foresee the loss.

We checked the two timings in a copy of the model that judges a seed only
once the hit that completed it is some cycles old:

======================  ==================  ========================
judged after the hit    held cycles (kaon)  ``FULL_COUNT`` (kaon)
======================  ==================  ========================
same cycle (old model)  0 of 20,030         0
one cycle               1,404 of 20,031     0
two cycles (old RTL)    7,849 of 23,321     0 (*)
======================  ==================  ========================

(*) The model has no bound on the merge tree's stores, so it counts no full
queue here. It drops 7,533 candidates as written too late instead.

Fix
---

One cycle is enough, and it is what the RTL can do without a new loop, so
the specification now states the cycle (commit d6ef1ab, Clusterer):

- a batch enters the history at the end of its cycle, and seeds are judged
  on the history as it stood at the start of a cycle, so a seed completed
  by a hit of cycle c is judged from cycle c + 1;
- a seed completes by age once it has been in the history for ``S`` = 8
  cycles, which is cycle c + 9 for a seed that entered in cycle c;
- a seed's window is fixed when it completes, so a hit that enters later
  never joins it, also when the seed is judged in a later cycle.

The model (commit 2782a35) judges before the cycle's batch enters, closes
by age when more than ``S`` cycles have passed, and keeps each seed's
closing cycle. A window holds the same hits as before under every timing
variant, so the expectations and counts of all committed cases are
unchanged (``btag_model.py`` on each case). It now predicts 1,404 held
cycles in the kaon case.

The RTL (commit 48806f3) judges each seed on its next mask, count, window
end and completion, which include the batch of the cycle before, in place
of the registered values, and closes a seed by age on the registered age.
That put the vote and the choice on the path to the hold register, which
missed the clock by 0.13 ns in the synthesis estimate:

.. code-block:: text

   [FLOW-040] 104163 cells, 19575 of them registers, area 3721700.0; the clock of 9.61 ns is missed by 0.13 ns
   [FLOW-046] the latest path runs from u_cluster.g_entry[19].mask_q[3]$_DFF_P_/Q to u_cluster.hold$_DFF_PP0_/D

Window ends never fall from one qualifying seed to the next, so past a
candidate the slot that decides the hold stays taken exactly when it lies
beyond the window of some qualifying seed. The hold now comes from that
test on all qualifying seeds (commit 3d578d4), and the choice and its
window end are off its path. A copy of the RTL, not committed, that
asserted the former expression in every cycle passed all twelve bench runs
(77,000 cycles in run), and failed at once when the assertion was given a
wrong expression.

Bench
-----

``signoff run signoff/btag.toml --only lock,design,bench`` with four
threads passes every item (16 of 16, 76 s) on the RTL of commit 3d578d4,
once the pending row of the sustained run is removed.

==========================================  ======  =====================================
run                                         result  figures and notes
==========================================  ======  =====================================
test=workload, case=workload                pass    hits_per_kcycle 8000,
                                                    tracks_per_kcycle 1000,
                                                    candidates_per_kcycle 1000,
                                                    max_latency_cycles 93
test=random, case=random1, next=random2     pass    556 candidates
test=random, case=split                     pass    250 candidates
test=random, case=order                     pass    82 candidates
test=random, case=burst                     pass    51 candidates
test=random, case=gaps                      pass    135 candidates
test=tables                                 pass
test=log                                    pass
test=resets                                 pass    109 candidates
test=contract                               pass    246 candidates
test=late                                   pass    bursts of 40 and 44 cycles: 12 of 12
                                                    leave, 48: 10, 52: 9, 56: 7, 60: 6,
                                                    64: 4 (O2: 52: 8, 64: 3)
test=sustained, case=dense, kaons=kaons     pass    random_hits_per_kcycle 6997,
                                                    kaon_hits_per_kcycle 6161,
                                                    8,046 candidates checked
==========================================  ======  =====================================

Both phases of the sustained run keep ``LATE_COUNT`` and ``FULL_COUNT`` at 0
and give every candidate as the model has it. A copy of the bench with a
hold counter, not committed, gave:

========================  ===================  ============  ====================
phase                     cycles with ``run``  held          hits taken
========================  ===================  ============  ====================
random (dense)            20,221               0             139,960 of 139,960
kaon (kaons), O2 RTL      18,655               5,311 (28%)   about 5.7 a cycle
kaon (kaons), this RTL    20,369               1,423 (7.0%)  123,500 of 123,500
========================  ===================  ============  ====================

With every bench run passing, coverage and mutants could run again.
``signoff run --only lock,design,bench,coverage,mutants`` at commit 0e4d918
(four threads, 15 minutes) passes both bars, and the pending rows that
held them open were removed:

==========================  ======================  ==============
figure                      result                  bar
==========================  ======================  ==============
lines covered               99.3% (1,641 of 1,652)  90%
branches covered            98.5% (575 of 584)      90%
mutants caught, all         27 of 30                26 of 30
mutants caught, control     18 of 20                14 of 20
==========================  ======================  ==============

Two of the five survivors are in the new judge. With ``complete_q`` stuck
at 0 in the update condition of one entry, or that condition stuck at 1,
an entry keeps adding hits after it completed. That shows only for a seed
that completes by age, waits behind a candidate and gets a hit of its
window in between, which is the rule of M7. The model's timing variants
reject a case in which such a hit enters in the cycle after the seed
closes, so a case for this rule needs a seed that waits two cycles or more
behind candidates, with the hit entering in the second. No such case or
directed run was written. The other survivors are in the order unit's queue
bound (``own_next_known``), the track order check and the matcher, and
were not looked at here. The four-state reset simulation (``make
four_state``) passes with no control output unknown after reset, and
``gen_cases.py --check`` passes for the workload, random1, random2, split,
order, burst and gaps cases.

Synthesis
---------

``make synth THREADS=4`` at ``W`` = 32, commit 3d578d4:

.. code-block:: text

   [FLOW-040] 103539 cells, 19575 of them registers, area 3718091.6; the clock of 9.61 ns is met with 0.03 ns to spare
   [FLOW-046] the latest path runs from u_order.u_final.head[0][1]$_DFF_PP0_/Q to u_order.u_final.stage1_data[0][10]$_DFFE_PP_/D

The units alone were synthesized with the same settings and 0.6 ns of input
and output delay, from a script outside the project.

======================================  ==================  ===================
figure                                  merge tree (O2)     this RTL
======================================  ==================  ===================
standard cells, block                   101,123             103,527
standard cell area, block (um2)         1,043,681           1,054,237
synthesis slack estimate, block         +0.12 ns            +0.03 ns
order unit alone, cells                 31,072 (1 ns I/O)   31,183 (unchanged)
clusterer alone, cells                  27,561              30,317
cells the kit update bans               n/a                 59 (drive 16)
======================================  ==================  ===================

The block is 15.0% over the estimate of 90,000 cells. The earlier judge adds
about 2,400 cells: two votes and a window end for every seed in the judge's
cone, and the 32 window-end comparisons of the hold.

Layout trial
------------

``make place``, ``make place_report``, ``make fpcheck`` and then ``make
global_route`` (which builds the clock tree first), with ``THREADS=4
ROUTE_THREADS=4``, on the netlist above in the frozen outline of 2,930.2 x
1,836 um. Run O3a used the flow of commit a096369, run O3b the placement
density of 0.65 of commit cd75924.

=========================================  ==================  ==================  ==================
figure                                     run O2              run O3a             run O3b
=========================================  ==================  ==================  ==================
placement density target                   0.6                 0.6                 0.65
utilization (own check)                    55.0%               55.5% (fails)       54.8%
setup WNS, slow corner, placed             -0.093              -0.433              -0.044
setup TNS, slow corner, placed             -1.234              -19.738             -0.054
setup WNS, slow corner, after the tree     -0.827              -1.236              -1.283
setup TNS, slow corner, after the tree     -462.5              -1,378.9            -1,498.0
global route, die over capacity            23%                 21%                 14%
global route, tracks over 115%             65,738              53,343              27,594
nets across the band's edge, tracks        2,347, 1,103        1,722, 809          1,664, 1,072
=========================================  ==================  ==================  ==================

The placed figures use estimated wires and ideal clocks. Both runs stop in
global routing:

.. code-block:: text

   O3a [WARNING GRT-9012] 21% of the die asks for more than detailed routing can fill, up to 577% near (1518.0, 496.8) um
   O3a [WARNING GRT-1285] 1722 nets must cross the edge of the area from (0.0, 0.0) to (1524.9, 1373.1) um, but at these settings the router counts 809 tracks across it
   O3b [WARNING GRT-9012] 14% of the die asks for more than detailed routing can fill, up to 453% near (1518.0, 496.8) um
   O3b [WARNING GRT-1285] 1664 nets must cross the edge of the area from (0.0, 455.4) to (1524.9, 1393.8) um, but at these settings the router counts 1072 tracks across it
   [ERROR GRT-0116] Global routing finished with congestion.

We summed the overflow of the congestion report in 100 um squares and
counted the registers of each unit in the placed DEF, with scripts outside
the project. In run O3a the order unit's registers lie in the west 900 um of
the band, where the route has almost no overflow. The worst square, at the
east end of the band beside CAL3 and the mouth of the log column's read
channel, and the rest of the band's east part belong to the clusterer, so
the order unit does not crowd the band beside the south calibration
memories in this layout. The band was full at the density target of 0.6,
and 1,259 of the clusterer's 3,286 registers (its sums, divider and part
of its entries) were placed outside it, in the matcher strip and the
channels. Of the 1,904 nets of the placed design that crossed the band's
edge, about 900 were
the clusterer's and about 380 the order unit's.

======================================  ============  ============
overflow (tracks) in 100 um squares     run O3a       run O3b
======================================  ============  ============
band (x below 1,500 um)                 33,249        34,776
east of the band                        36,055        16,471
whole die                               79,601        54,965
======================================  ============  ============

A density target of 0.65 keeps more of the clusterer in the band. It halves
the overflow east of the band and the die area over capacity falls from
21% to 14%, but the band's own overflow stays, centred on the clusterer,
whose eight lanes reach every one of its 32 entries. We kept that setting
(commit cd75924), since it improves every placed figure. After the clock
tree the worst paths are in the order unit: its final node's head pointer
to the clock gate of a store bank (O3a, as in O2), and the arrival-stamp
check from the cycle counter into a queue's second entry (O3b), both about
1.25 ns short.

Open and not run
----------------

- Global routing fails in both runs. The band between the calibration rows
  cannot hold the order unit and the clusterer of 103,527 cells at these
  densities. Fewer cells in the band (a smaller order unit, ``W`` = 24) or
  a larger outline are left. Clock tree, routing, equivalence, the scan
  shift simulation and sign-off were not run on this RTL.
- The order unit misses setup after the clock tree by up to 1.28 ns. We did
  not work on it.
- The block is 15.0% over the estimate of 90,000 cells.
- The changed judge and the window fixed at completion have not had an
  independent review. No case was built for a seed that closes by age, is
  judged a cycle later and has a hit of its window enter in between, so
  that rule is not tested on its own.
- The dense and kaon cases' ``FULL_COUNT`` is still not predicted by the
  model (its queues reach 14 of 16 at the nominal timing in the kaon case),
  so the committed count of 0 stands as the requirement asks.
- The copies of the model, the RTL and the bench used for the held-cycle
  counts and the hold check, and the congestion and placement scripts, are
  not in the project.

Attempt 4: order unit timing
============================

Layout trials O2, O3a and O3b missed setup after the clock tree in the
order unit. We ran the current flow through the clock tree (``make cts
THREADS=4``) on the RTL of commit 07aee4d as run O4a, changed the order
unit's RTL step by step, and ran the layout again after each step (runs O4b
to O4e). The floorplan and flow were those of this branch throughout. Every
figure below comes from the build folder of these runs, from
``synth/run/synth.log`` for synthesis and ``cts/report.txt`` and
``cts/cts.log`` for the clock tree stage. The RTL of runs O4b to O4d was
not committed. Run O4e is commit 709c755.

Cause
-----

Run O4a failed 4,158 endpoints after the tree's setup repair, with the
worst stage path in the order unit:

.. code-block:: text

   wns max -1.391
   tns max -1891.543
   [INFO LPN-0116] The worst path runs from u_status.cycle\[3\]$_DFF_PP0_/CLK to u_order.g_queue\[1\].u_queue.second_time\[8\]$_DFFE_PP_/D, with slack -1.376.
   final | ... | -1.469 | -2521.3 | 4158 | u_order.u_final.g_input\[1\].g_bank\[0\].u_gate.u_cell/GATE

Both paths named by the earlier trials were there. The age test ran from
the cycle counter through the pair node's selection into a queue's head
registers, and the clock gate enable of a store bank waited for the last
node's selection. The gate sits ahead of its branch of the tree, so its
enable is needed earlier than a register's data. We also listed the worst
endpoint of each unit with a timing script outside the project, which loads
the stage's database with the flow's own load script and estimated wires.
It reads about 0.2 ns more pessimistic than the stage's report (-1.572 ns
against -1.391 ns on run O4a), so we used it to rank paths only. On run O4a
the order unit held five of the six worst units: its queues (-1.392 ns),
the last node's bank writes (-1.367 ns) and first sort level (-1.327 ns),
the pair nodes (-1.230 ns) and the upper nodes (-1.042 ns).

Fix
---

- Run O4b. Every free bank of an upper node is clocked while hits arrive
  and takes the lane of its phase. The occupied bit says whether it holds a
  hit, and the arrivals start at the first bank that neither holds a hit
  nor was taken (M10). The queue tests the age a cycle ahead against the
  next counter value and registers the result (M11). The first sort level
  moved behind the register. A lane multiplexer for every bank first gave
  106,010 cells, and one for each phase brought it to 104,195.
- Run O4c. Three sort levels of eight lanes in one cycle missed by
  1.097 ns (``u_order.u_final.stage1_data[3][19]`` to ``time_o[0]``), so
  the last node now decides its first level beside the selection and
  registers the decision (M12). The pair nodes compare every time that a
  position can hold beside the test against ``K``, and the upper nodes
  register their unreleased keys (M13).
- Run O4d. The new head is selected one-hot from the taken bits, without a
  count and a sum. Run O4c had ended with the head update as its worst
  path, 0.036 ns short.
- Run O4e. The age test reads a copy of the counter kept a cycle ahead
  inside the order unit. On run O4d the test was the order unit's worst
  path in the timing script (-0.286 ns from ``u_status.cycle[0]`` to
  ``u_order.g_queue[5].u_queue.second_ripe``), across the die from the
  counter.

None of these moves a release by a cycle, so the model and the case files
are unchanged. The specification's order unit section describes the RTL of
run O4e, and its new subsection derives why the last store keeps 2w banks
an input and the stamps keep 8 bits.

Synthesis
---------

``make synth THREADS=4`` at ``W`` = 32:

============================  ===============  ==========  ==========  ==========  ===============
figure                        O4a (07aee4d)    O4b         O4c         O4d         O4e (709c755)
============================  ===============  ==========  ==========  ==========  ===============
standard cells                103,527          104,195     102,579     102,576     102,735
standard cell area (um2)      1,054,237        1,060,000   1,049,543   1,045,795   1,048,444
registers                     19,575           19,571      19,643      19,643      19,651
estimate slack (ns)           +0.03            +0.05       +0.06       +0.03       +0.01
============================  ===============  ==========  ==========  ==========  ===============

The latest path of the estimate on run O4e is inside the order unit:

.. code-block:: text

   [FLOW-040] 102747 cells, 19651 of them registers, area 3712298.5; the clock of 9.61 ns is met with 0.01 ns to spare
   [FLOW-046] the latest path runs from u_order.g_quad[1].u_node.head[0][2]$_DFFE_PP0P_/Q to u_order.g_quad[1].u_node.stage1_data[0][5]$_DFFE_PP_/D

On run O4a it ran from ``u_order.u_final.head[0][1]`` to
``u_order.u_final.stage1_data[0][10]``. The block is 792 cells below run
O4a. We did not split the difference between the units.

Placed timing after the clock tree
----------------------------------

===================================  ===========  ==========  ==========  ==========  ==========
figure, slow corner                  O4a          O4b         O4c         O4d         O4e
===================================  ===========  ==========  ==========  ==========  ==========
setup WNS (ns)                       -1.391       -1.097      -0.036      -0.300      0.000
setup TNS (ns)                       -1,891.543   -793.969    -0.101      -6.153      0.000
endpoints failing after the repair   4,158        2,633       6           88          0
design area (um2)                    4,307,713    4,298,263   4,265,940   4,319,760   4,285,707
===================================  ===========  ==========  ==========  ==========  ==========

The worst core clock path of each stage report:

.. code-block:: text

   O4a  u_status.cycle[3] -> u_order.g_queue[1].u_queue.second_time[8]                       -1.391
   O4b  u_order.u_final.stage1_data[3][19] -> u_order.u_final.time_o[0]                       -1.097
   O4c  u_order.u_final.head[1][2] -> u_order.u_final.head[0][3]                              -0.036
   O4d  u_regs.tbl_en -> u_regs.full_total[6]                                                 -0.301
   O4e  u_order.g_quad[0].u_node.g_bound.loser_time[3][5] -> u_order.g_quad[0].u_node.bound_time_o[11]   +0.100

Run O4e meets setup after the tree, and hold at the fast corner is met
after its repair (``wns min 0.000``). Its worst path, +0.100 ns, is the
slack that the repair aims to keep in hand, which many paths share. The
timing script gives -0.018 ns for the worst end of run O4e
(``u_cluster.live[19]``), then the upper nodes' output bound at -0.007 ns,
with every other order unit end at +0.054 ns or more. Runs O4c to O4e
differ by about 0.3 ns in paths outside the order unit (``u_regs``, the
clusterer and the matcher) from one placement to the next, and we ran one
placement for each.

Checks
------

``signoff run signoff/btag.toml --only lock,design,bench`` passed every
bench item on runs O4b to O4e, with the one failure of the stale pending
row of the sustained run:

.. code-block:: text

   FAIL  bench        16 of 17 items passed, 57 s
           fail pending/run/test=sustained*: nothing fails under the pending row btag:bench:run/test=sustained*: remove the row
   figures: bench_hits_per_kcycle=8000 bench_tracks_per_kcycle=1000 bench_candidates_per_kcycle=1000 bench_max_latency_cycles=93 bench_cycles=39680 bench_random_hits_per_kcycle=6997 bench_kaon_hits_per_kcycle=6161

``make four_state`` passed on run O4e's RTL with no control output unknown
after reset and a latency of at most 93 cycles.

A probe testbench outside the project ran the order unit of commit 07aee4d
beside that of run O4e (and of runs O4c and O4d before it) on the same
inputs and compared, in every cycle, the valid lanes, their time, octant and
stamp, and both drop counts. Six runs of 20,000 cycles with random traffic
at 30% to 99% of the lanes, random holds of 0% to 60% of the cycles,
out-of-order hits that fill ``LATE_COUNT``, and ``run`` low every 5,000
cycles found no difference. The probe did not count how often the queues
or the stores ran full. With the age test of the second
hit changed from ``>=`` to ``>``, it reported a difference in the 21st
cycle.

``signoff run signoff/btag.toml --only lock,design,bench,coverage,mutants``
with four threads on commit 709c755 (14 minutes) passes both bars. Every
failure it prints is a pending row under which nothing fails any more
(``bench:run/test=sustained*``, ``coverage:run``, ``mutants:run``), and the
pending list was left as it is:

==========================  ======================  ==============
figure                      result                  bar
==========================  ======================  ==============
lines covered               99.4% (1,686 of 1,697)  90%
branches covered            98.5% (585 of 594)      90%
mutants caught, all         27 of 30                26 of 30
mutants caught, control     18 of 20                14 of 20
==========================  ======================  ==============

No order unit line or branch is uncovered. Of the five survivors, one is in
the order unit, ``own_next_known`` stuck at 0 in the queue bound, as on the
earlier judge. None lies in the logic changed here, and no new test was
written for the survivors.

Open and not run
----------------

- Global routing, detailed routing, equivalence, the netlist simulation,
  the scan shift simulation and the sign-off timing were not run on this
  RTL. Its layout was judged after the clock tree on estimated wires only.
- We ran one placement for each RTL state, and runs O4c to O4e moved by
  about 0.3 ns outside the order unit from one to the next.
- The synthesis estimate of run O4e still puts its latest path in an upper
  node's selection (+0.01 ns), and the stage report of run O4e names the
  upper nodes' output bound as its worst path at the repair's aim.
- A release one cycle late is seen by no bench run, so the bench alone
  would not catch a fault that delays the age test by a cycle. The probe
  testbench did, but it is not in the project.
- The changes (rows M10 to M13 of the design review) have had no
  independent review.
- The last store keeps 2w banks an input and the stamps keep 8 bits, as the
  specification derives. No other reduction of the order unit was tried.
- The block is at 102,735 cells, 14.1% over the estimate of 90,000.
- The probe testbench, the copies of the older order unit and the timing
  script are not in the project.
