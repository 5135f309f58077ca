Judge fixes of release 1.1
==========================

The clusterer's earlier judge lost a kaon behind another octant's train
(J1), cut a window of up to 32 hits in two with a batch-wide hold (J2) and
fell behind at eight hits and one candidate a cycle (J5). We changed the
model first, had the new sections reviewed (rows J7 to J10), and then the
RTL: seeds that age only while no waiting hit can join them, a lane
register that releases as many hits as entries are free, and a history of
``W`` + 16 = 48 entries.

Model
-----

``gen_cases.py --requirements`` judges each review scenario by the
requirements. On the model of commit 482c906 it lists no miss:

.. code-block:: text

   J1 kaon split by a train                      PASS  1 candidate of 21 hits (case judge)
   J2 window of 32 hits over three batches       PASS  1 candidate of 32 hits (case judge)
   J5 eight hits a cycle, sustained              PASS  delay to the history 22 cycles in the first period, 22 in the last (case full_rate)
   J7 kaons of 32 hits at eight hits a cycle     PASS  40 candidates of 32 each hits (case full_rate)
   requirements: 0 of 16 scenarios missed

With the history set back to 40 entries the same check fails, as the review
found:

.. code-block:: text

   J7 kaons of 32 hits at eight hits a cycle     MISS  36 candidates of 32 each hits; the requirement gives 40 candidates of 32 hits (case full_rate)

Two model settings came from the RTL. The order unit counts a released hit
at the upper stores' heads while it passes them, which the model now
follows (``store_passes``), with a variant without it. The cut at ``W`` hits
makes a candidate depend on the release order of equal times, so a variant
releases equal times with the higher octants first, and the J8 scenarios
keep their equal times away from the cut. With all variants the cases
review, judge and full_rate and the other random cases generate as before.
Dense and kaons do not (see Not run).

The RTL of f9cd7bd on the new cases
-----------------------------------

The judge and full_rate cases are chained after the split and burst runs.
On the RTL of f9cd7bd (with the new cases and ``design.json``, build
``/var/cache/btag-old``) three runs fail, the full-rate one from its first
burst of 32-hit kaons on:

.. code-block:: text

   FAIL  bench        13 of 16 items passed, 72 s
         fail run/test=random,case=split,next=judge: BENCH FAIL 8 errors
         fail run/test=random,case=burst,next=full_rate: BENCH FAIL 595 errors, after: ERROR at 72706.7 ns, core cycle 7561: missing candidate 0000000038c5fb5d due in cycle 7560 (first hit in cycle 7466)
         fail run/test=random,case=gaps,next=review: BENCH FAIL 3 errors

The review case fails there because its expectations moved to the new
judge (the J1 trains now give their candidates).

The new RTL
-----------

The RTL at commit 0f6e7d1 (the order unit's waiting time and the track
input register of 195ed23 and 1ee61fa, the clusterer of ca4d82b and
0f6e7d1) passes the locked bench, ``signoff run signoff/btag.toml --only
lock,design,bench`` (four jobs, build ``/var/cache/btag-s17``):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 61 s
   figures: bench_hits_per_kcycle=8000 bench_tracks_per_kcycle=1000 bench_candidates_per_kcycle=1000 bench_max_latency_cycles=93 bench_cycles=39680 bench_random_hits_per_kcycle=6997 bench_kaon_hits_per_kcycle=6161

Coverage passed on the same commit (``--only coverage,mutants``, six
jobs). Its one new unreached branch is the full-ring case of the free count
(``free = (|live) ? 4'd0 : 4'd8``): with more than 31 live entries the
oldest seed is always complete and is judged in that cycle, so the ring
never ends a cycle with all 48 entries live.

Synthesis at commit 0f6e7d1, by unit (``scripts/unit_cells.py``):

=================  ===================  ===================
unit               f9cd7bd (cells)      0f6e7d1 (cells)
=================  ===================  ===================
clusterer          31,733               53,924
order unit         31,967               33,497
matcher            26,438               26,568
block              102,735              126,976
cell area          1.048 mm2            1.235 mm2
estimated slack    +0.01 ns             +0.10 ns
=================  ===================  ===================

Run 20: run 19's floorplan
--------------------------

``make THREADS=8 global_route`` on that netlist with the flow of commit
0f6e7d1 (run 19's floorplan of 3,099.94 x 1,936.64 um). Placement gives
51.3% utilization by the floorplan check (1.578 mm2 of cells). After the
clock tree setup misses by 0.459 ns (75.9 ns in all), on the judge's path
from an entry's mask through the vote, the choice and the window end to the
live bits (``u_cluster.g_entry[30].mask_q[5]`` to ``u_cluster.live[33]``,
about 60 gates). Global routing fails:

.. code-block:: text

   15% of the die asks for more than detailed routing can fill, up to 368% near (1738.8, 1007.4) um
   4306 nets must cross the edge of the area from (1297.2, 0.0) to (1738.8, 1304.1) um, but at these settings the router counts 3833 tracks across it

.. image:: img/run_20_congestion.png
   :width: 600

The map (``scripts/congestion_map.py`` on the congestion report and the
placed DEF, 100 um squares) puts the overflow over the east part of the
band and the strip east of it, where the placer put the 54,000 cells of the
clusterer. The band and strip held the clusterer of 32 entries. The two
causes are worked on separately: the judge's path by registering each
entry's state with the last batch applied, so that the choice starts from
registers, and the congestion by placing the clusterer as a planned column
in the strip.

Mutants
-------

On the retimed RTL of 9fe0795 the sign-off command's mutant check
(``--only lock,design,bench,coverage,mutants``, six jobs) passes with 26 of
30 general and 19 of 20 control mutants caught, 99.4% of lines and 98.4%
of branches covered. Three survivors are the recorded ones of the order
unit, the track input and the matcher (``runs/order_unit.rst``, Judge and
survivor cases), under new numbers:

.. code-block:: text

   note: survivor 4 (all): rtl/btag_order.sv:380: u_order.g_queue[5].own_next_known stuck at 0 in '!own_next_known', in the logic of u_order.queue_bound
   note: survivor 15 (all): rtl/btag_trk_in.sv:51: u_trk_in.step[14] stuck at 1 in 'step < 0', in the logic of u_trk_in.earlier (Yosys's $lt, pin A, bit 14 of 16)
   note: survivor 24 (all): rtl/btag_cluster.sv:51: bit 0 of a constant inverted in 'index = index | IW'(s);', in the logic of u_cluster.head_next (Yosys's $mux, pin B, bit 0 of 2)
   note: survivor 25 (all): rtl/btag_match.sv:257: u_match.below0[8] stuck at 0 (Yosys's $sub, pin Y, bit 8 of 16)
   note: survivor 101 (control): rtl/btag_cluster.sv:418: bit 1 of 'age_q + 4'd1' stuck at 0, in the logic of u_cluster.g_entry[7].age_next (Yosys's $add, pin Y, bit 1 of 4)

The two survivors of the earlier judge's update gating (93 and 106 of that
record) are gone with the update registers.

- Survivor 101 keeps entry 7's age below 8, so a seed there completes only
  when a later hit enters. In the bench every such seed was followed soon
  enough for its candidate to leave on time. The judge case now ends with
  48 kaons of five hits, 100 cycles apart, whose seeds fall once in every
  entry and complete only by age. A copy of the RTL with this change by
  hand fails the split and judge run (``missing candidate ... due in cycle
  33526``). The mutant check of commit 8384320 (in the CI run of a clean
  clone) catches it, with 20 of 20 control mutants and 26 of 30 general
  ones caught, and 33.4 s of simulation for the twelve runs.
- Survivor 24 is in the slot number of entry 17 in the head's encoder, so
  when no candidate is chosen and the oldest waiting seed is in entry 17,
  the head points at entry 16, which is free. That lowers the free count
  by one while the head waits there and changes nothing else, since entry
  16 cannot be written before the head moves on. One entry fewer is taken
  only where more than 40 entries are live behind such a head, and an
  output changes only if that held hit then misses a seed's window. We
  reasoned this and did not prove it, and no case was added.

Not run
-------

- ``gen_cases.py --check`` for the dense and kaons cases fails: their
  stimulus and expectations come out unchanged, but under the variant with
  a release wait of 9 cycles the deepest octant queue reaches 13 hits, over
  the model's margin of 12, so the full count is not predicted. The model of
  f9cd7bd gives the same 13 for dense. The committed files, whose counts
  are zero, pass in the RTL.
- The netlist runs of the bench, equivalence, the four-state and scan
  simulations, and every layout stage after global routing were not run
  for this record; run 23's sign-off and the project's checks ran them
  later on the same RTL (``clock_gates.rst``).

Setup of the retimed RTL
------------------------

Run 23 (``clock_gates.rst``) meets setup on this RTL after the clock tree
(worst +0.192 ns at the slow corner by the flow, in the order unit's last
node; the ten worst endpoints are listed there) and on the routed layout by
the sign-off command (+0.008 ns). Its outline is run 19's scaled by 1.06,
more than the one step that the retimed cells were allowed
(``clusterer_placement.rst``).
