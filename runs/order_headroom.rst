Order unit with headroom
========================

These are bench and synthesis runs, not layout runs. The order unit of
release 1.1 had pair nodes of two lanes and upper nodes of four, no more
lanes than their inputs bring at full rate, so every cycle in which time
order took more hits from one input than it had brought left a hit more in
the queues. The chained case ``out_of_step`` (100 kaons of 32 hits, four
hits of each on every octant one a cycle) failed the sign-off bench on it:

::

    run/test=random,case=order,next=out_of_step: BENCH FAIL 3 errors,
    candidate 000007ca7fdf72ee, expected 000007ca7fe072ee (first hit in cycle 17106)

The RTL now follows the specification's merge tree: queues that pop up to
four from four head registers, pair nodes of four lanes over two cycles,
upper nodes of eight lanes over stores of 16 banks an input (taken at 12 or
fewer), and the last node over stores of 32 banks an input (taken at 24 or
fewer). A node moves only while the store above it held no more than its
take limit at the start of the cycle, counted from the occupied bits, and
otherwise holds its selection and sort registers and pops nothing. That is
the model's hold (``Node.ready``, ``OrderTree.step``), so the model did not
change.

Bench
-----

``signoff run ... --only lock,design,bench`` on commit e7fd5d5 passed all
twelve runs. The only failure left was the pending row of ``out_of_step``,
which nothing failed under, so it was removed (dd5994c). ``make bench
BENCH_JOBS=4`` on commit 352f0de:

=====================  =====================================================
check                  result
=====================  =====================================================
bench                  16 of 16 items passed, BENCH PASS in all twelve runs
coverage               3 of 3 items passed
mutants                25 of 30 caught (83.3%, bar 85%), control 19 of 20
=====================  =====================================================

Coverage is 99.4% of lines and 98.4% of branches. The mutant bar fails.
The four survivors of the freeze survive again (``own_next_known`` in the
order unit, ``step[14]`` in the track input, the constant of ``encode`` in
the clusterer and ``below0[8]`` in the matcher, now numbers 6, 15, 24 and
26), and the new RTL drew a fifth:

::

    note: survivor 3 (all): rtl/btag_order_queue.sv:115: bit 1 of a constant
    inverted in 'head_stamp[p]', in the logic of u_order.g_queue[3].u_queue.head_ripe_next

It tests the age of head register p against the stamp of register p xor 2,
which moves a hit's release by a few cycles. The order unit is built so
that such a shift changes no candidate in ordinary traffic, and none of the
bench's cases turns it into a different one. It needs a case in which one
cycle of a head hit's wait changes a candidate, such as a kaon behind
another octant's train that ``K`` passes early. The miss is listed in
``signoff/pending``. Control mutant 110 (the arrival's stamp not loaded
into a head register of queue 1) also survived, inside its bar.

``make bench_w16`` and ``make four_state`` pass on commit 352f0de.

The sign-off bench builds the RTL without its assertions. The runs order
with out_of_step, burst with full_rate, the sustained run, late, and gaps
with review also pass in the simulator, which checks the store-head
assertion of every node and the check of ``E``.

A probe of the tree's registers, run beside the testbench in the
simulator, counted holds and the fullest stores:

==========================  ======  ======  ======  ==========  ==========  =====
case                        pair    upper   last    last store  upper       queue
                            held    held    held    at most     store at    at most
                                                                most
==========================  ======  ======  ======  ==========  ==========  =====
order, then out_of_step     0       0       0       15          8           11
lex24 (not in the bench)    0       24      0       26          12          10
==========================  ======  ======  ======  ==========  ==========  =====

The bench's own cases never hold a node, so the hold path is not exercised
by them. The lex24 case was built for this probe from the design review's
failing traffic (kaons of 48 hits at eight hits a cycle, each pair of
octants at a constant offset whose order changes from kaon to kaon, 200
kaons with a track each) and its expected candidates from the model. The
RTL matched all 200 candidates and the counters, and the model run on the
same traffic gives the same 24 upper-node holds, a last store of at most 26
hits and an upper store of at most 12. With the last stores at 24 banks
the model drops 16 hits as full on that traffic in 2,000 cycles.

Synthesis
---------

``make synth THREADS=8`` at ``W`` = 32. The first synthesis of the new RTL
(e7fd5d5) had the upper nodes' output bound as its latest path: four levels
of comparison over eight registered keys not taken and the input bounds.
The keys not taken of each input run on from its first one, so the node
now registers only that key of each input and takes the earliest in two
levels (352f0de). The store heads for ``E`` come from the key of the head's
slot instead of a choice over all banks.

===============================  ==============  ==============  ==============
figure                           9fe0795         e7fd5d5         352f0de
===============================  ==============  ==============  ==============
cells                            123,520         156,863         154,043
cell area (mm2)                  1.211           1.497           1.465
clock estimate (slow corner)     +0.19 ns        -0.46 ns        +0.03 ns
latest path                                      upper bound     candidate
                                                 tree            buffer to
                                                                 matcher
order unit, cells                34,411          65,191          61,144
===============================  ==============  ==============  ==============

::

    Note: [FLOW-040] 154055 cells, 23990 of them registers, area 4129033.2;
    the clock of 9.61 ns is met with 0.03 ns to spare, by an estimate of the layout

The cell count is above the 150,000 synthesized cells that the sign-off
command fits in one level at 130 nm. The split by node is in the
specification (Order unit, Size).

Train base past 512 cycles
--------------------------

An octant in a train bounded its next hit by the later of its last
accepted time and the base that the train took when it began, the latest
time accepted five cycles before. The base was kept for the whole train.
Once the train's own times were 512 cycles (32,768 units) past it, the
16-bit comparison read the base as the later time, the octant bound fell
back to it and ``K`` stopped. The hits then waited and the queues dropped
them as full. The RTL (``train_time``) and the model (``OrderState.train``)
shared the fault.

The base is now dropped once the octant's own last accepted time has
reached it. From then on the octant's times only rise, so its own time is
the later of the two and the bound is the same as the specification's rule
for the rest of the train. The one difference is a train whose own
reference lapses, which takes 256 cycles in which every hit of the train is
dropped. Its bound is then unknown instead of the base, and ``K`` holds.
The other stored times that feed ``K`` are formed again in every cycle from
references that lapse after 256 idle cycles (``quad_latest``, ``latest``,
``settled``, the octant bounds, the candidate bound and ``queue_bound``),
and ``K`` is compared with a fresh candidate bound in every cycle, so none
of them stays valid while it falls 512 cycles behind. Only the base was
kept from one event for as long as the traffic lasted.

The model now records the trains by cycle and takes the base of the state
that it reads, as the RTL does. All 17 committed cases came out of
``gen_cases.py --check`` unchanged by that. The case ``full_rate`` has a
fourth scenario: a kaon of 32 hits, 150 cycles of silence and 110 kaons of
32 hits at eight hits a cycle (111 candidates of 32 by the model, counters
0, queue at most 10).

Model on the fourth scenario, alone:

==================  ============================  ==========================
silence, train      before                        after
==================  ============================  ==========================
150, 400 cycles     218 hits dropped as full,     101 candidates of 32, no
                    90 candidates                 drop, queue at most 10
250, 300 cycles     218 dropped, 65 candidates    76 candidates, no drop
150, 520 cycles     1,178 dropped, 90 candidates  131 candidates, no drop
==================  ============================  ==========================

Bench, burst run with ``full_rate``:

=======================  =====================================================
RTL                      result
=======================  =====================================================
before (352f0de)         BENCH FAIL 23 errors, 741 candidates checked
after                    BENCH PASS, 762 candidates checked
=======================  =====================================================

::

    ERROR at 89515.4 ns, core cycle 9309: missing candidate 000000003fe0b06c due in cycle 9308 (first hit in cycle 9215)

``make bench BENCH_JOBS=6`` on the mended RTL: bench 16 of 16 items, every
run BENCH PASS, coverage 3 of 3 items. ``make bench_w16``, ``make
bench_w48`` (740 candidates checked) and ``make four_state`` pass.

``make synth THREADS=8`` on the mended RTL gives 154,850 cells (1.465
mm2), against 154,043 on commit 352f0de, with eight more 16-bit comparisons
of the last time with the base among the difference. The estimate meets the
clock with 0.14 ns to spare (+0.03 ns before), on the same latest path from
the candidate buffer to the matcher:

::

    Note: [FLOW-040] 154862 cells, 23990 of them registers, area 4128669.1; the clock of 9.61 ns is met with 0.14 ns to spare, by an estimate of the layout

Control mutant 96 inverts the new condition, so that the base is dropped
while the octant's own time reads as earlier. It survived. On the case's
traffic that mutant keeps the base until the 16-bit comparison turns, drops
it then, and loses only the cycles around the turn, so no case tells it
from the mend.

Survivor 3
----------

Survivor 3 reads the stamp of head register 1 where the age of head
register 3 is tested, in queue 3 only (the mutated netlist reads address
``{~m, 1}`` where it read 3). A hit in register 3 then counts as having
waited once the hit two places ahead of it has. It matters only while the
queue holds four hits for a whole cycle and then pops all four, for which
registers 0 to 2 must have waited and ``K`` must pass all four in the same
cycle, with no hit of octant 2 taking a lane.

No case that kills it was found. Trials on the mutated bench (the
mutants' own build, ``+signoff_mutant=3``), each with its expected
candidates from the model and refused where the model's timing variants
disagree:

- a kaon whose octant 3 hit comes up to 4 cycles after the others, with a
  sixth octant 8 to 30 cycles later (60 trials);
- random small scenarios with two to five hits of octant 3, a search that
  was stopped after about four minutes;
- three hits of octant 3 and a fourth 6 to 12 cycles after the first,
  behind a train of another octant of 3 to 11 cycles at an earlier time,
  with a late sixth octant on both sides of the cycle where it stops
  joining (368 trials).

Every trial that the model accepted passed on the mutant. In the last
family the boundary moved with the train's length and not with the fourth
hit, because the hits behind a train wait in the upper and last stores for
the train's last hit, which is released no sooner than the mutant releases
the fourth hit. The mutant bar stays at 25 of 30 (83.3%), and its row in
``signoff/pending`` stays.

Not checked
-----------

- The train base on a train whose own reference lapses, and the inverted
  condition of control mutant 96, are not told apart by any case.
- No layout was run, so the order unit's timing rests on the synthesis
  estimate, which reports only the latest path of the design.
- The lex24 case is not in the bench, so no project check holds the tree
  yet.
- No bound shows that the pair nodes stay free under every traffic that
  keeps the contract; the queue depth of 16 rests on that.
