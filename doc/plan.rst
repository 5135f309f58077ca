Ylivieska-BTAG specification
============================

Ylivieska-BTAG tags beam kaons in the trigger chip of a fixed-target kaon
beam line. Eight octant hit streams from the differential Cherenkov counter
are calibrated, put in time order and clustered. A cluster with hits in five
or more of the eight octants inside a programmable window of 1 to 3 ns
becomes a candidate. The candidate waits for late tracks and is then tagged
with the nearest pixel-tracker track, or split between two tracks that
overlap. The block is one flat level, ``btag``, on sky130hd at 104 MHz, with
twelve SRAM macros. Its ports and registers are in the interface
description, and the review of this plan is in the design review table.

Release 1.0 froze the RTL at commit 4725eae. Release 1.1 reopens it for the
order unit at eight hits a cycle (Order unit), because release 1.0's order
unit releases only about 3.2 hits a cycle once its queues back up and its
sustained bench run fails, and for a clusterer that keeps up with it
(Clusterer): seeds that age only while no waiting hit can join them, a
release of as many hits as entries are free, and a history of at least 48
entries.

The RTL of release 1.1 was frozen at commit cba1ebf and is reopened for
four faults that failing tests showed: hits dropped at eight hits a cycle
when the hits of consecutive cycles are not in step (Order unit), a history
too short at ``W`` = 16 (Clusterer), no link-lost record for a stream
locked when ``run`` falls (Status log), and a jam of ``K`` after a long
train (Order unit). It is reopened once more for the clusterer's free
count, which is now a register loaded a cycle ahead, because the loop from
the judge through the free count to the entries missed setup at the slow
corner on every layout (Clusterer), and the history grows by eight entries
for it. Changes to the RTL need a reason from a report, a review or a
failing test.

We keep one sizing parameter, ``W``: the most hits that a candidate counts
and the number of tracks in the matcher's window. It was chosen from 16 to
48 in steps of 8 at the first synthesis and is ``W`` = 32, whose cell count
came nearest 90,000. The clusterer's history holds ``W`` + 24 entries and at
least 56, a size derived from ``W`` (Clusterer). With the order unit with
spare lanes and this clusterer the block synthesizes to 154,850 cells (1.465
mm2), 72% over that estimate, and synthesis estimates 0.14 ns of setup slack
at the slow corner. Splitting the gates by the registers that they feed
(``scripts/unit_cells.py``), the order unit takes 60,985 cells (0.590 mm2),
the clusterer 54,505 (0.442 mm2) and the matcher 26,320 (0.279 mm2). The
order unit's spare lanes added about 26,500 cells, mostly in the
multiplexers of its stores and queue heads (Order unit, Size). At placement
the cells take 1.856 mm2, 3.37 mm2 at 55% density, where the die-area goal
of 5.4 mm2 was set from 1.35 mm2.

Time format
-----------

Every time in the block is a 16-bit count of 1/64 of a core cycle
(150.24 ps), so bits 15:6 count core cycles modulo 1024. Times are compared
through their difference modulo 2^16, read as a signed number. This is right
for two times less than 512 cycles apart, and every stored time is retired
well before that age (see `Validity by age`_).

The block has no port that carries the detector's time base. Each hit and
track is also stamped with the core cycle in which it was sampled at the
pins (its arrival cycle, 8 bits), and all ages and the output latency count
in these cycles.

Input contract
--------------

We state the contract in terms of the data, and check what can be checked.

- Each octant stream and the track stream arrive in non-decreasing time
  order (corrected time for hits, see `Calibration`_).
- No hit is earlier than a hit that arrived more than ``D`` = 4 cycles
  before the start of its train, the run of consecutive cycles in which its
  octant delivers a hit. A lone hit is a train of its own, so it may arrive
  up to ``D`` cycles after a hit with a later corrected time, and an octant
  that delivers a hit in every cycle extends this bound for its own hits.
  The order unit releases a hit only once no hit that can still arrive
  within this bound can be earlier, so every such hit still finds its place.
- No hit is earlier than a hit that arrived 128 to 255 cycles before it.
  A train can therefore hold back the hits of other octants for a bounded
  time only.
- At most 13 hits of one octant wait in the order unit in any cycle. A hit
  waits from the cycle in which it is checked (`Queues and late checks`_)
  for as long as it was checked fewer than 8 cycles before, ``K`` of the
  cycle before is unknown or earlier than its time, or an accepted hit with
  an earlier time was checked fewer than 8 cycles before. A hit that has
  stopped waiting is not counted, in its queue or in the merge tree. The
  limit admits kaons of ``W`` hits at eight hits a cycle at every ``W`` up
  to 48 while their octants are in step, but a kaon whose octants start up
  to k cycles apart adds k waiting hits, so such kaons are admitted only
  while ``W``/8 + k is at most 6.
- The hits of one kaon reach the pins within ``D`` cycles of its earliest
  hit, apart from the later hits of a train that had begun by then. A hit
  that comes later is still released, but joins its kaon only while the
  kaon's seeds are incomplete (`Clusterer`_), since the block cannot tell
  it from noise.
- A track arrives at most 64 cycles after, and at most 16 cycles before,
  the earliest hit of its kaon.
- Hits and tracks are only accepted while the control bit ``run`` is set.

The checks below drop and count what they find outside the contract, and
nothing that they drop is processed:

============================================  ==================================
case                                          action
============================================  ==================================
hit earlier than the last accepted hit of     dropped, ``LATE_COUNT`` + 1
its octant
hit earlier than the order unit's release     dropped, ``LATE_COUNT`` + 1
bound ``K`` (`Order unit`_)
hit into a full octant queue (16 hits)        dropped, ``FULL_COUNT`` + 1
track earlier than the last accepted track    dropped, ``TRACK_DROP_COUNT`` + 1
track into a full track buffer (512)          dropped, ``TRACK_DROP_COUNT`` + 1
candidate with no free output slot            dropped, ``CAND_DROP_COUNT`` + 1
candidate compared before its tracks are      dropped, ``CAND_DROP_COUNT`` + 1
examined
============================================  ==================================

Each order reference has a valid bit. It is cleared by reset, by ``run``
going low, and after 256 cycles in which the reference was not updated.
While it is clear, the next hit (or track) is accepted and loads it. The
release bound ``K``, the latest accepted time from which the octant bounds
are formed, and the trains' times are cleared by reset and by ``run`` going
low, and become unknown as soon as the last of the eight hit references
lapses. While any hit reference is valid they are kept. A beam gap of any
length therefore costs no hits (case ``gaps``, with silences of 600 and
1,100 cycles), and the first hit after reset has nothing to be compared
with.

The bound of 128 cycles on a trailing hit follows from the 8-bit arrival
stamp. An octant bounds its next hit by its last accepted time
(`Queues and late checks`_), which the contract keeps no earlier than any
time accepted 128 cycles before. ``K`` therefore reaches the time of an
accepted hit at most 132 cycles after the hit was checked, and a candidate
is written about 160 cycles after its first hit, plus any cycles in which
the release is held. That is well inside the 256 cycles of the stamp, so a
candidate that misses its write deadline is always seen as late, dropped
and counted in ``CAND_DROP_COUNT``, and never leaves 256 cycles late as if
it were on time. The bound ends at 255 cycles because a reference lapses
after 256 idle cycles, and a spill after such a gap may read as earlier
than the hits before it.

Pipeline
--------

The data flow runs west to east. Cycle counts are from the register at the
input of a unit to the register at its output.

=================  ====  =====================================================
unit               cyc.  function
=================  ====  =====================================================
btag_hit_in (x8)   1     input register at the west pins, arrival stamp
btag_calib (x8)    4     CAL read, corrected time
transport          1     register between the CAL rows and the order unit
btag_order         16    per-octant queues, late checks, merge tree that
                         releases in time order, invalid lanes last
btag_cluster       3+    lane register, history of ``H`` hits, window
                         sums, candidate choice
btag_cand_buf            256-slot delay buffer (CB0, CB1) addressed by output
                         cycle
btag_trk_in        1     track input register at the west pins, order check
btag_trk_buf             512-entry ring of tracks (TB0 to TB3)
btag_match         5     track window, nearest track, overlap split, output
                         register at the east pins
=================  ====  =====================================================

The latency is fixed so that the trigger can align on it. A candidate is
presented on ``cand_valid``/``cand_data`` exactly 93 cycles after the
earliest-arriving of its hits was sampled at the pins, or up to 3 cycles
later when that output cycle was already taken (`Candidate buffer`_). The
bound is therefore 96 cycles, the requirement's maximum.

Nominally a hit reaches the clusterer's lane register 22 cycles after it
was sampled and enters the history in the next cycle: 1 + 4 + 1 in front
of the order unit and 16 in the order unit, of which 8 are spent waiting
for the release bound (`Order unit`_). A candidate closes
at most ``S`` = 8 cycles after its earliest hit entered the history and is
written to the candidate buffer a few cycles later, about 35 cycles after
its first hit (the model chooses a lone kaon 32 cycles after its first
hit). It is read back at
the fixed cycle 88 and matched in the last 5 cycles. Because the read cycle
is fixed, a candidate that was delayed in the order unit or in the clusterer
still leaves on time, as long as it is written before cycle 86. The matcher
learns of a candidate only when it is written and then needs up to 15 cycles
to examine the tracks that can reach it (`Track buffer and matcher`_). A
candidate written by cycle 73 after its first hit, plus its spare slot, is
therefore always matched. One written later is matched if the matcher is
ready in time, and is otherwise dropped and counted. It never leaves with the
wrong match code. With the traffic of the late bench run, the model chooses
the first kaon behind one octant's burst of B cycles B + 23 cycles after
its first hit, and each later kaon about two cycles sooner. Written about three
cycles after its choice, every kaon behind a burst of 44 cycles is written
by cycle 73 and always matched. Behind 48 cycles the first is written at
about cycle 74 and leaves only if the matcher is ready. Behind 64 cycles
the first three are written after cycle 85 and dropped, and the next six
leave only if the matcher is ready. The late bench run checks that every
kaon leaves behind bursts of up to 44 cycles, and that behind longer ones
each kaon leaves or is counted.

Tracks reach the buffer 3 cycles after the pins. A track that arrives 64
cycles after its kaon's first hit is in the buffer by cycle 67, well before
the matcher needs it at cycle 88.

Calibration
-----------

Each octant has a table of 256 words in the CAL memories, one per channel.
The word holds a 16-bit signed offset (bits 15:0) and a 16-bit signed slew
coefficient (bits 31:16) in units of 1/256 time unit per time-over-threshold
count. The corrected time is

    t = lead - offset - ((slew * tot) >>> 8)    (modulo 2^16)

where ``lead`` is the hit's 16-bit leading time, ``tot`` its unsigned 8-bit
time over threshold, and ``>>>`` an arithmetic shift of the 24-bit signed
product. Octants 2m and 2m+1 share CAL m, which holds octant 2m in words 0
to 255 and octant 2m+1 in words 256 to 511. Octant 2m reads port 0, octant
2m+1 reads port 1, so the address is {octant parity, channel}.

Port 0 also serves the table access from the bus. The tables can be read
and written only while ``run`` is low. An access while ``run`` is high ends
with an ERROR response and changes nothing.

Order unit
----------

The clusterer needs its hits in time order, so that the hits of one window
are consecutive in its history. The order unit makes that order exact across
cycles and passes up to eight hits a cycle from any mix of octants. It is a
tree of merge nodes over the eight octant queues.

Queues and late checks
~~~~~~~~~~~~~~~~~~~~~~

Each octant has a queue of 16 hits, read up to four at a time from its
head. A calibrated hit is checked against the octant's last accepted time
and against the unit's release bound ``K``, and is dropped as late if it is
earlier than either (while that reference is valid). Otherwise it joins its
queue, unless 16 hits of its octant are already there, in which case it is
dropped as full. Cycles below count from the cycle in which a hit is
checked, which is 6 cycles after it was sampled.

The contract's limit of 13 waiting hits admits kaons of ``W`` hits at eight
hits a cycle, each kaon taking ``W``/8 cycles with one hit on every octant
in every cycle and its hits drawn anywhere in the window. In that traffic
the model gives at most 7 + ``W``/8 waiting hits of one octant in 12 draws
each: 9 at ``W`` = 16, 11 at ``W`` = 32 and 13 at ``W`` = 48, the largest
size that the design offers.

The depth follows from that limit and from the pair nodes (`Merge tree`_).
A hit that has stopped waiting is never held in its queue by the other
queue of its pair, because a head of that queue that goes before it has
stopped waiting too. It stays only while its pair node has no free lane or
is held. Hits of the other queue fill all four lanes only while that queue
has four hits that have stopped waiting and go first. Those are at most its
13 waiting hits, since the hits that it gains meanwhile wait 8 cycles, so
such a run lasts at most three cycles. The queue then holds at most its 13
waiting hits and the three that arrived meanwhile, 16 counting the hit of
that cycle, which is its depth. This count holds only while the pair node
is not held. A pair node is held while the upper store above it holds more
than 12 hits (`Merge tree`_), and at full rate every held cycle leaves a
queue a hit fuller, so the depth rests on the stores above keeping the pair
nodes free. The model and the bench show that for the traffic that they
run, but no bound proves it.

``K`` is a time that no hit still to come within the contract can undercut.
A train is a run of consecutive cycles in which an octant delivers a hit, so
by the contract every hit of a train is at least as late as every hit
accepted five or more cycles before the train began. Each octant therefore
bounds its next hit by the later of:

- its last accepted time;
- the latest time accepted five or more cycles before its current train
  began, if it delivered a hit in the cycle before, or else the latest time
  accepted five or more cycles before the next cycle.

The base of a train is dropped once the octant's own last accepted time has
reached it, because that time is the later of the two from then on. A train
can therefore run longer than 512 cycles without its base reading as the
later time.

In cycle c the unit forms a candidate bound, the earliest of the eight
octant bounds taken from the state after cycle c - 3 (last times accepted up
to cycle c - 3, trains that ran through cycle c - 3, and the latest time
accepted up to cycle c - 7 or up to five cycles before the train began).
``K`` in cycle c is the latest candidate bound formed up to and including
cycle c, so it never falls, and the late check of cycle c uses it. An
octant that has never delivered, or whose reference has lapsed, bounds its
next hit by the latest time alone. ``K`` is unknown until the first
candidate bound is known, and becomes unknown again when the references of
all eight octants have lapsed.

An octant that keeps delivering holds ``K`` at its own last time, so that
its train is never cut off by a later hit of another octant. A delay in
forming ``K`` only makes it earlier, which can hold releases back but can
never drop a hit that keeps the contract.

Merge tree
~~~~~~~~~~

The eight queues feed seven merge nodes. Four pair nodes each merge two
octant queues (octants 2m and 2m+1) into up to four hits a cycle, two upper
nodes each merge two pairs into up to eight, and the last node merges those
two into the eight lanes of the clusterer.

===========  =====  =====================  ==========  ======================
node         lanes  inputs at full rate    store       input taken while
===========  =====  =====================  ==========  ======================
pair (x4)    4      2 hits a cycle         the queues  always
upper (x2)   8      4 hits a cycle         16 banks    12 or fewer hold a hit
last         8      8 hits a cycle         32 banks    24 or fewer hold a hit
===========  =====  =====================  ==========  ======================

A node moves in a cycle only while every store above it that it feeds held
no more hits than its take limit at the start of that cycle. The count is
read from the store's occupied bits, which are registers, so it leaves out
the hits that the node above takes and the hits that arrive in that cycle.
When a node does not move, every register of its selection and sort stages
holds, it selects nothing, and nothing is popped from its inputs (queues or
stores). Its output register keeps its batch until the store above takes
it, and a store is written only in a cycle in which the node below it
moves, so a store never holds more than its take limit and one batch:
12 + 4 = 16 and 24 + 8 = 32 banks. The last node moves only while the
clusterer takes every presented hit (`Lane register and history depth`_).

Every input of a node is a stream in time order that carries a bound: a
time no later than any hit that can still come on that input. For an octant
queue the bound is its next hit, or when the queue is empty the later of its
last accepted time and ``K`` of the cycle before. A waiting hit takes part in
its pair node only once it was checked 8 or more cycles before and ``K`` of
the cycle before has reached its time. Until then its time is the bound of
its queue, in its own position and in every position behind it. A node with
w output lanes takes the first w hits of each input, in time order, and
fills the positions beyond them with that input's bound. It compares
position i of one input with position w - 1 - i of the other and releases
the earlier of each pair, which gives the w earliest of the two. Pairs in
which the bound wins release nothing. A hit released is therefore never
later than the next hit or bound of the other input, so no hit can later
overtake it. The node sorts its released hits, and the bound of its output
stream is the earliest hit or bound that it did not release. When all w
compared hits of one input are released, the last of them stands for its
next hit.

At equal times a hit goes before a bound, and the input with the lower
octants goes first. Equal times may otherwise leave in any order, also
within one octant, which the clusterer does not see, since a candidate
depends only on the hits in its window, unless the window is cut at ``W``
hits among them (`Clusterer`_).

The pair and upper nodes have twice the lanes that their inputs bring when
every octant delivers in every cycle. Time order can take more hits from
one input in a cycle than that input has brought, and the node then
releases fewer than its lanes. A node without spare lanes can never make
this up while every octant keeps delivering, so each such cycle leaves a
hit more in the queues until one is full. With twice the lanes, the hits
left behind leave in the next cycles at the spare rate, two a cycle for a
pair node and four for an upper node.

The last node is limited to eight lanes by the clusterer's lane register,
which is what the octants bring at full rate. It releases eight in a cycle
only while its two stores hold eight hits ahead of the earlier input bound.
A cycle in which it releases fewer leaves a backlog that stays while every
octant keeps delivering, since no node below has lanes to spare for it.
That backlog is not bounded by the count of waiting hits. A shortfall comes
when one side of the last node lacks its earliest hits. This happens when a
last store holds more than its take limit: the upper node above it is held,
its registers keep the next hits of that side, and the last node can pass
hits of the other side only up to that side's bound. Holds that recur
therefore build the backlog up, until the upper stores pass their limit,
the pair nodes are held and a queue is full.

The last stores are sized so that this does not start. With 24 banks taken
at 16 or fewer, the model held pair nodes and dropped hits as full under
full-rate kaons of 48 hits whose pairs of octants come in a different time
order from one kaon to the next. With 32 banks taken at 24 or fewer it
dropped none in those cases and held no pair node, though a last store
still reached 26 hits and held its upper node now and then. This rests on
the model, not on a bound, and the bench's cases are what check it in the
RTL.

The stores do not add up to one reserve for that backlog. A pair node is
held as soon as its own upper store holds more than 12 hits, whatever the
other stores hold, and its upper node as soon as the last store that it
feeds holds more than 24. A pair node can therefore be held with as few as
25 + 13 hits in the stores of its side. The upper node's two registers
(up to 16 hits) and the pair node's two (up to 8) add to that only while
they keep their batches, that is while those nodes are held.

While the clusterer's lane register still keeps hits that found no free
entry (`Clusterer`_), the last node holds its output, and the stores and
queues take the wait. At full rate every held cycle leaves eight hits more
in the unit for as long as every octant keeps delivering, so they absorb
only a limited number of held cycles in such a period.

The hits that arrive on an input are written behind the hits that the store
still holds. When the input gave more positions than it held hits, the
positions past its hits held its bound, and the arrivals go behind the last
position taken, which is the input's new head. Every bank without a hit is
written in a cycle in which hits arrive, with the lane that lines up with
it, and only its occupied bit says whether it holds a hit. The clock gate of
a bank therefore depends on registers alone.

Store depth and stamp width
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Store depth. A node compares position p of one input with position
  w - 1 - p of the other on fixed wires, so position p must lie in a bank
  whose index is (head + p) modulo w. That holds only while the heads of the
  two inputs add up to a multiple of w and every store has a multiple of w
  banks. An input of n lanes is taken while the store holds no more than its
  banks less n hits. The upper nodes take 4 lanes into 2w = 16 banks. The
  last node takes 8 lanes into 4w = 32 banks. Its stores are one multiple
  of w deeper than an input of 8 lanes needs to be written, because a last
  store that passes its take limit holds the upper node below it, and that
  delays the earliest hits of its side (`Merge tree`_). With 3w = 24 banks
  this happened under legal full-rate traffic, and the shortfalls that it
  left built up until queues were full.
- Stamp width. The clusterer finds a candidate's earliest arrival from the
  difference of 8-bit stamps, and the candidate buffer places the candidate
  by that stamp modulo 256, so a hit must reach the clusterer with all 8
  bits. A narrower stamp could be widened again at the last node from the
  cycle counter only if a hit's age there were bounded below the narrower
  range. The input contract bounds it only at about 150 cycles, plus the
  cycles in which the release is held, which no narrower stamp can count.
  A waiting hit leaves its queue only once ``K``
  has reached it. An octant that delivers a hit in every cycle holds ``K``
  at its own last time, but by the contract's bound on a trailing hit
  ``K`` still reaches every accepted hit within 132 cycles of its check
  (`Input contract`_). The late bench run holds kaons for bursts of up
  to 64 cycles. The stamps keep 8 bits through the tree.

Timing
~~~~~~

The selection in a node needs one comparison a lane inside its loop, and
everything else is kept off it:

- A queue keeps its first four hits in registers of their own. Its entries
  lie in four banks (entry index modulo 4), and positions 4 to 7 behind the
  head lie in four different banks, whose reads depend on the head alone. A
  head register then picks its next hit by the pop, from five positions, or
  the arrival.
- A pair node compares ``K`` with the four head times of each queue
  (8 comparisons) and, beside that, every two times that opposite positions
  can stand for: head time a of one queue with head time b of the other for
  a + b up to 3 (10), each head time with the other queue's bound (8) and
  the two bounds (1). The ready tests then only pick among those 19 results,
  and the pops of its queues follow one 16-bit comparison.
- Every node registers the released lanes as selected and sorts them in the
  next cycle. The upper and last nodes decide their first sort level beside
  the selection, from the four time orders that the two lanes of each
  exchange can have, and register only the decision, so that their second
  cycle holds two of the three levels.
- A new head is the slot of the first position not taken, selected by the
  taken bits, with no count or sum. The arrivals begin at the first bank
  that neither holds a hit nor was taken, found from the occupied and taken
  bits, and a lane multiplexer of 4 or 8 lanes for each bank phase follows,
  so the write path runs from the heads through the selection to the banks.
- A node with an output bound registers the keys that it did not take. The
  keys not taken of an input run on from its first one, so an upper node
  registers only that key of each input (or its last compared key, when it
  gave all), and in the next cycle takes the earliest of those two and the
  input bounds in two levels. A pair node registers its four keys not taken
  and takes their earliest in two levels.
- The hold of a node comes from the store above it as it stood at the start
  of the cycle: a count of its 16 or 32 occupied bits against 12 or 24. That
  path runs from the occupied bits through the count and the threshold to
  the enables of every selection and sort register of the node below and to
  its pops, and for a pair node on into the head registers and counts of its
  queues. No selection of the same cycle lies on it.

Each node works in two cycles, with one cycle between levels in which its
output is written to the store above, so that a hit reaches the clusterer 8
cycles after it leaves its queue. The latest time accepted in cycle e reaches
``K`` in cycle e + 7 and the empty queues' bounds in cycle e + 8. A hit that
arrives on its own therefore leaves its queue 8 cycles after it was checked
and reaches the clusterer 16 cycles after it was checked, 22 cycles after it
was sampled. The octant bounds are registered before their earliest is
taken, which costs the cycle c - 3 above but keeps the comparisons of a
cycle to three.

``K`` often passes a hit sooner, when the other octants have already
delivered later hits. The hit still waits the full 8 cycles, so that the
hits of one cycle leave together and a kaon reaches the clusterer over no
more cycles than it took to arrive, which the settle time ``S`` assumes.
That does not hold behind another octant's train, which keeps ``K`` at its
own time and so holds back every later hit of the kaon (`Clusterer`_).
Without the wait, one hit of a kaon whose eighth octant sent a train of
five hits reached the history four cycles before the rest, and the seed
closed by age before the train's last hit arrived. The wait is taken from
the 8-bit arrival stamp, so a hit that is still in its queue 256 cycles
after it was sampled is held for 14 more cycles. The queue makes this test
a cycle ahead. It compares the stamp of every hit that can be at its head in
the next cycle with the counter value of that cycle, taken from a copy of
the counter kept one cycle ahead in the order unit, and registers the result
with the hit. The counter then stays off the pair node's selection.

Up to four hits of one octant leave its queue in a cycle, and the unit
passes up to eight a cycle. How many the clusterer takes depends on the
traffic (`Clusterer`_).

``run`` low or a core reset empties the queues and the tree and clears the
references and ``K``.

Size
~~~~

Synthesis of commit 352f0de (``make synth`` at ``W`` = 32) gives 154,043
cells (1.465 mm2), against 123,520 at commit 9fe0795, and estimates the clock
met at the slow corner with 0.03 ns to spare, on a path from the candidate
buffer to the matcher. That is above the 150,000 synthesized cells that the
sign-off command fits in one level at 130 nm. The order unit takes 61,144
cells (0.591 mm2), against 34,411. By node (``scripts/unit_cells.py --split
u_order``, where a gate counts with every unit whose registers it feeds):

=================================  ==============  ==============
part                               9fe0795, cells  352f0de, cells
=================================  ==============  ==============
queues (x8)                        1,312 to 1,386  1,722 to 1,931
pair nodes (x4)                    419 to 478      1,499 to 1,587
gates shared by a pair node and    not split       7,650
its queues (the pops)
upper nodes (x2)                   3,434, 3,563    6,869, 7,300
last node                          6,410           12,271
references, ``K``, ``E``, counts   not split       4,677
=================================  ==============  ==============

At the 12.6 um2 a synthesized cell that run 23 placed, the growth is about
0.38 mm2 of cell area in the band that holds the order unit.

Earliest waiting time
~~~~~~~~~~~~~~~~~~~~~

The clusterer must know whether a hit that can still join a seed is held
in the order unit. The unit therefore gives it the earliest waiting time
``E``: the earliest hit among the eight queue heads and the heads of the
six stores of the upper and last nodes, with a known bit that is low when
no hit waits. Bounds are not counted, and neither are hits between a node's
selection and its output register. Each pair of queues and each of the
other three nodes registers the earlier of its two heads, and a second register takes the
earliest of those seven. ``E`` in cycle c therefore gives the queues and
stores as they stood at the start of cycle c - 2.

Clusterer
---------

The clusterer keeps the released hits in a history of ``H`` entries, 56 at
``W`` = 32 (`Lane register and history depth`_). A hit in the history is a seed, whose window holds the seed and every hit after it in the
history with a time of at most seed + ``w``, where ``w`` is the ``WINDOW``
register (7 to 20 units, 1.05 to 3.0 ns). The history is in release order,
which is time order, so a hit with the seed's own time that was released in
an earlier cycle is not in its window. The least setting, 7, accepts every
pair of hits whose true times lie within 1.0 ns, because two such times can
read as 7 units apart once each is counted in 150 ps steps. Each new hit is
compared with all ``H`` history entries and with the other new hits of its
cycle. Every seed
keeps these sums over its window:

- octant mask (8 bits) and hit count;
- offset sum, the sum of (t - seed time) over its hits;
- profile, the hit count in four bins, where a hit falls in bin
  floor(4 d / (w + 1)) with d = t - seed time;
- the arrival cycle of the earliest-arriving hit.

A batch of released hits enters the history at the end of its cycle, and in
every cycle the seeds are judged on the history as it stood at the start of
that cycle. A seed is complete once a hit later than seed + ``w`` has entered
the history (nothing can join it after that, as such a hit was released in
time order), once its window holds ``W`` hits, or once its age has reached
``S`` = 8 cycles. Its
window is fixed when it completes, so a hit that enters later never joins it,
even where the seed is judged a cycle or more after it completed. A seed that
a hit of cycle c completes can therefore be judged in cycle c + 1, and one
that entered in cycle c completes by age in cycle c + 9 at the earliest. Complete seeds are
judged in time order:

- a seed with five or more octants in its mask becomes a candidate, and
  every hit in its window is used: those hits are removed as seeds and
  count for nothing else;
- any other seed is removed.

At most one candidate is chosen in a cycle. Complete seeds behind it wait
for the next cycle. Because seeds are judged in time order and a candidate
takes its whole window, no earlier seed can later claim the same hits. A
candidate that straddles the wrap of the 16-bit time is summed from signed
offsets, so its mean is exact.

The earliest complete seed with five octants wins, even where a later seed
would hold more of the cluster. A stray hit up to ``w`` before a kaon can
therefore seed the candidate, take the kaon's hits within ``w`` of itself and
leave the kaon's later hits to be removed. A noise hit 10 units before an
eight-octant kaon of 15 units gives a candidate of 7 hits, one of them the
noise, with a mean 5 units early.

Seeds age only while nothing that waits can join them. At the end of every
cycle the age of each live entry advances by one when no hit waits in the
order unit, when ``E`` is later than seed + ``w``, or when the cycle is held
(see below), and it stops at ``S``. A seed completes by age once its age has
reached ``S``. Behind another octant's train, which keeps ``K`` at the
train's own time, the kaon's later hits wait in their queues with times
inside the seed's window, so the seed does not age until they have left. A
kaon behind a train of 10 or 14 equal times is found whole, and a kaon
whose other octants add hits one unit later gives one candidate of 21
hits. A seed that a very long train holds back is written late, and when
it misses the write deadline it is dropped and counted in
``CAND_DROP_COUNT`` (`Pipeline`_), never lost unseen. The held cycles
advance every age, so that a history full of seeds whose hits wait still
drains. ``E`` is two cycles old and leaves out hits between node registers,
which only makes a seed complete a little early, and ``S`` covers that as
it covers the contract's lateness.

A seed counts at most ``W`` = 32 hits. A batch that brings its window to 32
hits or more completes it with its first 32, and the hits after them stay in
the history as seeds of their own. Each hit is thus compared with the last
``W`` hits, as the requirements put it, and a kaon whose fifth octant comes
after 32 hits of its window is not a candidate. A kaon of three octants at
t and a fifth at t + 2, behind a train of 29 hits at t + 1 on a fourth,
gives none, and behind a train of 28 it gives one candidate of 32 hits. The
cut also makes the candidate depend on the release order of equal times
where they meet the 32nd hit, which the merge tree leaves free.

Lane register and history depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The eight lanes of the last merge node are registered at the clusterer's
input, so that the node's wires end there and not at the window compares.
The hits in this lane register are presented to the history as one run of
lanes in time order. The history is a ring of ``H`` entries, and in every
cycle the clusterer takes as many presented hits as the free count allows,
up to eight, and writes them behind the newest entry.
Only the hits taken are compared with the entries and with each other.

The free count is a register. At the end of every cycle it is loaded with
the entries outside the run from the head, as it stood at the start of
that cycle, to the tail after that cycle's insertion, up to eight. The live
entries always form one run from the head to the tail, and the judge frees
them from the head, so the count is never more than the entries free. An
entry that the judge frees in cycle c is counted free from cycle c + 2 and
can take a hit then. The register is there for timing. With the count taken
from the head and tail at the start of the cycle, the judge's path to the
head and the path from the head through the free count, the taken lanes
and the broadcast to every entry's registers form a loop of two cycles,
and on run 30's layout that loop missed the slow corner by up to 0.64 ns
at 38 of the 48 entries (``runs/clusterer_lane_count.rst``). With the
register the loop has three cycles, and the entries' update starts from
registers of the lane register and the free count.

Hits that find no free entry stay in the lane register and are presented
alone in the next cycle. The lane register takes the last node's next
output, and the node moves on, only in a cycle in which every presented
hit is taken. A cycle that leaves a presented hit behind is a held cycle.

A window of up to 32 hits is one candidate, whatever its batches. A cluster
of 32 hits in batches of 8, 8, 8, 2 and 6 gives one candidate of 32 hits.

The depth follows from the largest candidate at the full rate. Kaons of
``W`` = 32 hits, one every four cycles, fill the release at eight hits a
cycle. A kaon's last hits can come in one batch with seven hits of the next
kaon, and the kaon's seed, complete at 32 hits, is judged in the following
cycle and freed at its end, and its entries are counted free a cycle later.
The batches of those two cycles need sixteen more entries, so the history
must hold ``W`` + 7 + 16 = 55 hits, and the ring of banks of eight makes it
``W`` + 24 = 56. With the free count of this section, a history of 48
entries held the release in the model: from the 27th of 40 such kaons on,
the candidates came out with 24 to 31 hits. With 56 entries all 40 have 32
hits and the delay from the pins to the history stays at 23 cycles (case
``full_rate``).

Smaller candidates at a higher rate need 56 entries at any ``W``. At one
candidate a cycle an entry lives five cycles: a kaon whose hits fill the
batches of cycles c and c + 1 is completed by the next kaon's first hit in
cycle c + 2, judged in cycle c + 3, counted free in cycle c + 5, and its
entries take the batch of that cycle. Three candidates that complete in two
cycles put the judge a cycle behind and keep eight more entries, so the
history must hold 40 + 8 = 48 hits. With a hit on every octant in every
cycle a hold is never made up. In the pattern of twelve candidates in
twelve cycles at ``W`` = 16 (case ``twelve_w16``, 600 cycles), the model
with 40 entries gives a delay from the pins to the history that grows from
23 to 48 cycles, the queues drop 160 hits as full and 579 of the 600
candidates are found. With 48 entries the delay stays at 23 cycles and all
600 are found.

A mix of both needs eight more. At ``W`` = 24 a pattern of sixteen kaons
in sixteen cycles at eight hits a cycle, of 6, 5, 5, 6, 7, 6, 7, 6, 13, 24,
8, 5, 5, 13, 6 and 6 hits (``WINDOW`` 13), holds a history of 48 entries
once in about 17 cycles in the model. Over 60 periods the delay to the
history grows from 23 to 44 cycles, the queues drop 28 hits as full, and
952 of the 960 candidates are found. With 56 entries nothing is held and
all 960 are found. With the free count taken from the head and tail at the
start of the cycle, 48 entries held nothing there.

``H`` is therefore the larger of ``W`` + 24 and 56:

==========  ==========  ===========
``W``       ``W`` + 24  ``H``
==========  ==========  ===========
16          40          56
24          48          56
32          56          56
40          64          64
48          72          72
==========  ==========  ===========

The bench runs both small-candidate patterns at ``W`` = 16 (``make
bench_w16``, cases ``twelve_w16`` and ``full_rate_w16``,
``runs/history_w16.rst``) and the kaons of ``W`` hits at ``W`` = 32 and 48.
No bench runs ``W`` = 24, so its pattern rests on the model alone. The
totals tree adds ``H`` / 8 groups of eight entries, 7 to 9. It is three
levels deep for eight groups, and a group past the eighth (``W`` = 48)
joins the group eight below it.

A judge that settles two seeds a cycle would keep up with the second
pattern but not with the first, which is limited by the entries that one
kaon of ``W`` hits takes, and it doubles the choice logic on the
clusterer's longest path (design review, M9). The history depth is a
derived size, not a second parameter.

``run`` low or a core reset clears the lane register's valid bits, the
ring's head and tail, every entry's live bit and age, and the order unit's
registers of ``E``.

The candidate's mean time is seed time + floor(offset sum / count), modulo
2^16. Its hit count is the sum of the profile.

Candidate buffer
----------------

CB0 and CB1 form a 256 x 64 buffer addressed by output cycle modulo 256. A
candidate whose earliest hit arrived in cycle ``a`` is due out in cycle
``a`` + 93. It is written to that cycle's slot, or, if the slot is taken, to
the first free slot of the next three. If all four are taken, or the
candidate comes too late for its slot, it is dropped and ``CAND_DROP_COUNT``
counts it. Candidates are written in the order in which the clusterer chose
them. The slot valid bits are flip-flops cleared by reset and by ``run``
going low, so candidates still waiting are discarded without a count and a
reset never replays an old candidate.

A buffer word holds the mean time (15:0), the seed offset floor(offset
sum / count) (20:16), the octant mask (28:21) and the four 6-bit profile
counts (52:29). Bits 63:53 are written as zero.

Track buffer and matcher
------------------------

Accepted tracks go in arrival order into a 512-entry ring built from TB0 to
TB3: TB0 and TB1 hold the even entries, TB2 and TB3 the odd ones, so the
matcher can read two consecutive tracks in one cycle. An entry holds the
track time, the 13-bit track identifier (``trk_data[28:16]``) and the 16-bit
arrival cycle. Bits 63:29 of a track word are not used by the block.

The matcher keeps a window of up to ``W`` tracks in time order. It learns
of each candidate when the candidate is written to the candidate buffer,
about 60 cycles before the candidate is due, and keeps these times in a
schedule queue. Let T_next be the time of the oldest scheduled candidate
that is not yet matched. The matcher then:

- takes tracks from the buffer in order, up to two a cycle, while there is
  room in the window and the next track's time is at most the newest
  scheduled time plus ``MATCH_DIST``;
- discards buffered tracks, and evicts window tracks, whose time is earlier
  than T_next - ``MATCH_DIST``, since no later candidate can use them;
- discards every track, buffered or in the window, that arrived 128 cycles
  or more before the current cycle. Such a track is older than any
  candidate still to be matched can use, given the track contract below.

The track contract is that a track arrives at most 64 cycles after, and at
most 16 cycles before, the earliest hit of its kaon. Under it, and with at
most ``W`` tracks within 2 ``MATCH_DIST`` plus 32 cycles of one another,
the window holds every track that a candidate can be matched to when the
candidate is compared.

For each candidate of mean time T:

- the nearest track A is the window entry with the least ``|t - T|`` among
  those with ``|t - T| <= MATCH_DIST``; ties go to the earlier track, and
  between tracks of equal time to the one that arrived first;
- the second track B is the nearest of the others under the same rule;
- the candidate is split when B exists and
  ``|t_B - T| - |t_A - T| <= SPLIT_MARGIN``. Each profile bin b has the
  centre ``c_b = seed time + floor((2b + 1)(w + 1) / 8)``. A bin goes to B
  when ``|c_b - t_B| < |c_b - t_A|``, else to A. The hits of the bins that go to B are counted.

The output word is:

===========  ================================================================
bits         field
===========  ================================================================
15:0         mean time
21:16        hit count
29:22        octant mask
31:30        match code: 00 no track, 01 track A, 10 split between A and B
44:32        track A identifier (zero with code 00)
57:45        track B identifier (zero unless code 10)
63:58        hits that go to B (zero unless code 10)
===========  ================================================================

The code is 10 only when the split leaves at least one hit on each track;
otherwise the candidate goes to A alone with code 01.

A candidate is compared with the window in its read cycle. It goes on only
if the fetch has examined every track written to the track buffer four cycles
earlier, or if the next track still to be examined lies more than
``MATCH_DIST`` after the candidate's mean time. Otherwise a track that can
reach it may still be on its way to the window, so the candidate is dropped
and ``CAND_DROP_COUNT`` counts it. From a candidate's write the matcher needs
2 cycles to load its bounds, one to skip ahead, 4 to refill the fetch path
and up to 8 to discard the tracks that a skip mark leaves in front of the
first useful one, 15 cycles in all. A track is written to the buffer three
cycles after it is sampled, so the check covers every track sampled seven or
more cycles before the read, which includes every track that the track
contract lets a candidate use.

Validity by age
---------------

Every stored time carries a valid bit that clears by age in core cycles:
history entries close within ``S`` cycles, order references after 256 idle
cycles (``K`` and the latest accepted time with the last of them), buffered
and window tracks 128 cycles after their arrival. No time lives long enough
to alias across the 16-bit wrap (1,024 cycles), and ``run`` going low clears
them all.

Status log
----------

The status log follows the record layout of the error FIFO in "Design and
verification of an FPGA-based bit error rate tester" (section 3, table 1). A
record is 64 bits:

=======  ================================================================
bits     field
=======  ================================================================
47:0     core cycle counter when the event was seen
56:48    source mask: bits 0 to 7 the octant streams, bit 8 the track
         stream, zero in buffer-full and buffer-ready records
59:57    event code: 010 link locked, 011 link lost, 100 buffer full,
         101 buffer ready
63:60    zero
=======  ================================================================

SL0 holds the low words and SL1 the high words of a 256-record ring.

Each of the nine input streams is locked once a valid word arrives while
``run`` is high, and lost once ``LINK_TIMEOUT`` cycles pass without one. A
lock or loss is an event. Only a core reset clears the link state. A stream
that is locked when ``run`` falls stays locked and is lost ``LINK_TIMEOUT``
cycles after its last word, which may be the word sampled in the cycle of
the ``CTRL`` write. Events of one code in one cycle share one record,
whose mask names every stream. The two codes can fall in one cycle, so a
three-entry queue holds records waiting for the single write port. A record
that finds the queue full is dropped.

The cycle counter counts the rising edges of ``core_clk`` after the second
one that follows the rise of ``core_rst_n``. A lock record carries its count
up to and including the edge that sampled the word, and a loss record that
count for the stream's last word plus ``LINK_TIMEOUT``, or plus 1 where
``LINK_TIMEOUT`` is 0.

The log keeps its last free slot for the buffer-full record. When a record
fills all but that slot, the buffer-full record follows and the log stops
recording. It starts again, with a buffer-ready record, once a quarter of the
ring (64 records) is free. The fabric side reads the oldest record through
``LOG_LO`` and ``LOG_HI``.

The core side writes through SL port 0 on ``core_clk``, the fabric side
reads through SL port 1 on ``fab_clk``. The write pointer crosses to the
fabric side and the read pointer to the core side as 9-bit Gray codes through
three-stage synchronizers. Both pointers are held at zero while either side
is in reset, so neither side can see records that the other has lost.

Registers and the bus
---------------------

The AHB-Lite slave runs on ``fab_clk``. Its outputs are registered. Every
OKAY transfer has at least one wait state. Core registers and the CAL tables
are reached through a toggle handshake: the fabric side holds the address,
write flag and write data and toggles a request; the core side performs the
access, holds the read data and error flag and toggles an acknowledge. The
held address, write data, write flag and read data have no reset. They
change only when a new transfer starts, so that a reset of the other side
cannot tear a word that is already in flight. The register map and the
outcome of every colliding request are in the interface description.

Clocks, resets and modes
------------------------

============  ===================  ===============================  ==========
clock         port                 func                             shift
============  ===================  ===============================  ==========
core_clk      core_clk             9.615 ns, setup uncertainty      40 ns
                                   0.3 ns
fab_clk       fab_clk (HCLK)       20 ns, asynchronous to           40 ns
                                   core_clk, uncertainty 0.6 ns
============  ===================  ===============================  ==========

Hold uncertainty is 50 ps everywhere. The modes are ``func`` (``scan_en`` =
0, ``test_mode`` = 0) and ``shift`` (``scan_en`` = 1, ``test_mode`` = 1).

Resets are active low and asserted asynchronously.

- ``fab_rst_n`` is the bus's HRESETn. It is released in step with HCLK, so it
  drives the fabric flip-flops directly, with timed recovery and removal. A
  synchronizer there would let the first transfer after reset end OKAY while
  the slave still ignores it.
- ``core_rst_n`` is released through btag_reset_sync, two core_clk stages.
  ``test_mode`` bypasses it.
- Each side learns of the other's reset through a flag in a two-stage
  synchronizer, while the request and acknowledge toggles and the Gray
  pointers cross through three stages. The flag overrides every toggle that
  its reset causes.

Each reset alone returns its own domain to idle:

- ``core_rst_n`` clears ``run``, every queue, history, buffer valid bit and
  counter of the core side. A bus transfer to a core resource during the
  reset ends with ERROR. One that was waiting for the core when the reset
  began ends with ERROR, or with OKAY where the core had acknowledged it
  before the reset fell. Hits and tracks are ignored until software sets ``run`` again.
- ``fab_rst_n`` returns the slave to idle and empties the log. A core access
  that the core had already taken completes with its held address and data;
  one whose request was still in the synchronizer is dropped, since it cannot
  be told from the toggle that the reset itself causes. The core has taken
  every request whose data was sampled 2 fab_clk cycles before the reset.
  Nobody sees the acknowledge.

Each reset must stay low for at least 4 cycles of each clock (80 ns at the
functional clocks), so that both synchronizer chains have seen it. A bus
transfer may start in the first cycle after ``fab_rst_n`` rises. A transfer
to a core resource started within 5 fab_clk cycles after ``core_rst_n``
rises may end with ERROR, because the fabric side still sees the core in
reset.

Crossings: the register handshake, the log's Gray pointers and the two reset
flags. Nothing else crosses.

Clock tree
~~~~~~~~~~

``core_clk`` enters at the middle of the south edge and reaches about 19,400
register clock pins, 11 memory clock pins and the clock gates of the
history, the track window and the candidate buffer. ``fab_clk`` reaches
about 230 registers and the log's read port near the bus pins.

- The trees use clkbuf_4 and clkbuf_8, with a clkbuf_8 at the root. The kit
  update bans every 16 drive, so the trees hold none, and clkbuf_2 is too
  weak for the branches of a 3,100 um die.
- Every pin of a tree is held to the constraints' 0.5 ns slew at the slow
  corner. The builder aims at 0.4 ns, which leaves 0.1 ns for what routing
  adds to the trunk.
- A leaf drives at most 32 clock pins within 100 um. The clock-pin slew
  must stay under 150 ps at the typical corner, which is about 0.2 ns at
  the slow one, so the leaves aim at 0.18 ns there.
- Every clock gate is copied before the tree is built, once for every group
  of at most 20 of its registers within 60 um, and each copy stands at its
  group's centre with the gate's clock, enable and test enable
  (``flow/gate_split.tcl``). A copy then has a small tree below it, so its
  clock comes about 1 ns before its registers' clock (951 ps on run 23 by
  the builder), and its enable path loses that much rather than the 2.5 ns
  that a gate with its registers spread over the clusterer lost on run 21. The copies compute
  the gated clock of their gate; the equivalence check of a routed netlist
  first checks each copy's inputs against its gate's and joins it back
  (``scripts/merge_gate_copies.py``).
- Skew over all register and memory clock pins of one clock must stay under
  0.5 ns, at every corner and in both modes. Within that bound the builder
  may spend up to 0.3 ns on paths that need it for setup.

The skew bound follows from the setup and hold budgets. Setup leaves
9.615 - 0.3 - 0.5 = 8.8 ns for a register-to-register path at the slow
corner, and the longest paths were built for that. At the fast corner the
tree's cells take about a third of their slow-corner delay, so 0.5 ns
becomes about 0.17 ns there. A flip-flop's clock-to-output at the fast
corner is also about 0.17 ns (sdfxtp_1, light load), so the shortest path
(a scan shift from Q to the next scan input) between the earliest and the
latest leaf needs at most about 0.05 ns of hold padding for the 50 ps
uncertainty, one delay cell. A memory's read data arrives after the falling
edge, and the same bound keeps its capture register within half a cycle.
The project's clock-tree check measures the skew on the routed layout and
fails above the bound.

The tree of run 23 is the builder's single tree with the options above
and the gate copies. Its registers' centre lies at about (1,300, 975) um,
while ``core_clk`` enters at (1,520, 0) um in the gap east of CAL3 and the
root stands beside the pin. The builder joined far cells in twos to fours
and made 10 to 15 levels, 4.67 to 5.40 ns of latency and 731 ps of skew
in its own model at the slow corner, and its gates lead their registers by
951 ps (clock gate record). With leaves of 20 within 60 um, on the same
placement, it made 23 to 28 levels and 7.5 to 8.0 ns, as on run 21 (20 to
27 levels, 7.6 to 8.3 ns); which of the two kinds it makes is its own
choice, and the tree stage's report shows it. On the routed layout the
registers see the clock 5.31 to 5.89 ns after the pin at the slow corner,
the skew is 0.572 ns there, 0.350 ns at the typical corner and 0.223 ns at
the fast one, and the clock-pin slew is 133 ps at the typical corner (run
23, the project's check in func mode). The tree stage's hold repair uses
no dlygate4sd1_1, which the kit update bans, nor do the later ones, and
the stage writes a DEF so that the project's clock-tree check can time the
tree before routing.

The planned root at the registers' centre was built twice and is not in
the flow (trial 19c in the full-rate floorplan record, trial P1 in the
clock plan record):

- The gated branches balance when the builder first builds them, and
  groups of up to 32 ungated pins under a clkbuf_8, and then the root's
  tree, which counts each one's delay to its registers. Given all nets in
  one call (trial 19c), it builds each tree apart.
- The root at the centre does not shorten the longest path. The farthest
  registers lie 3,173 um from the pin, and 3,610 um by way of the centre.
- The builder joins far cells in twos, at about 0.35 ns a level at the
  slow corner, so the latency follows its number of levels. By the check's
  placement estimate, trial P1 had 21 to 26 levels, 5.8 to 6.6 ns and
  0.79 ns of skew at the slow corner, and run 19's tree (run B) 12 to 17
  levels, 3.7 to 4.4 ns and 0.70 ns. That estimate reads the latency about
  1 ns under the routed layout's.

The bounds stand:

- Latency at most 4.0 ns at the slow corner. With 5% OCV on the part of
  the tree that launch and capture do not share, each nanosecond of
  latency costs up to 0.05 ns of setup, and the clusterer's paths are the
  longest of the block.
- Skew at most 0.5 ns at every corner, as derived above, measured by the
  project's check with the memories in.
- Leaves of 32 sinks within 100 um, aimed at 0.18 ns at the slow corner,
  which gives 133 ps of clock-pin slew at the typical corner against
  150 ps (run 23).
- Hold at the fast corner kept at least 0.05 ns above the 50 ps
  uncertainty after routing (run 19: +0.053 ns), by the hold margin of the
  tree stage's repair.

No tree built so far meets the first two: not run 19's, the planned
root's, nor run 23's (4.67 to 5.40 ns and 731 ps in the builder's model).
Run 19's tree meets the skew bound in the builder's own wire model
(0.36 ns, run B), but its branches mix long wires with up to seven
single-load buffers of padding, so other wire values, or routing, show 0.6
to 0.7 ns. The next step is a top built by hand with the
same number of levels and about the same wire on every path to a few dozen
taps, and the builder only below the taps.

Reset distribution
~~~~~~~~~~~~~~~~~~

The synchronized core reset reaches 1,956 asynchronous reset and set pins
all over the die. Its release must reach every one of them within a cycle,
so that recovery is met at the slow corner and the release stays synchronous.

- It runs through a placed buffer tree, built after global placement. The
  pins are split at the median of the longer side until each group has at
  most 32 pins within 200 um, and one buf_6 drives each group.
- The leaf buffers are joined by the same split in groups of at most eight,
  with buf_8 cells, until the test-mode mux behind the synchronizer drives a
  few trunk buffers. Design repair adds repeaters on the long trunk wires.
- The tree's buffers are kept from removal by timing repair, so that a
  repair cannot turn it back into a chain across the die.

Floorplan
---------

The twelve memories set the outline. Their LEFs block met1 to met4 over the
whole macro, and each has pins on its bottom edge (port 0 data), top edge
(port 1 data and clock) and sides (control), so every macro needs a channel
on both data edges and a gap beside its control pins.

==========================  ============================================
item                        size
==========================  ============================================
CAL (512x32)                683.1 x 416.5 um, four
TB, CB, SL (256x32)         479.8 x 397.5 um, eight
buffer column height        4 x 397.5 + 559 um of channels = 2,149 um
die                         3,539.48 x 2,154.24 um (7.62 mm2, 1.64:1)
core less memories, halos   4.70 mm2
cells at placement          1.85 mm2, 39.5% of that (target 55%)
==========================  ============================================

- CAL0 and CAL1 sit in a row along the north edge (R0, port 0 facing
  south), CAL2 and CAL3 along the south edge (MX, port 0 facing north). The
  band between them, 1,516 x 1,226 um, holds the hit inputs at the west
  pins, the calibration pipelines beside their CAL ports, the order unit
  and the clusterer.
- East of the band a strip of the core's height, 657 um wide, opens the
  band to the north and south, so that the clusterer can spread out of the
  band without crossing a memory column. Routing out of the band through
  the channels of the column beside it overflowed with the order unit at
  eight hits a cycle (runs O2, O3a, O3b).
- The clusterer is one region between the order unit and the candidate
  buffer column, from about x = 1,396 um to the column's halo, over the
  band's height less the halos and capture rows of the calibration
  memories. Its width follows from its cells' area at 50% density, since
  its wires rather than its cells fill it. Hits
  enter it from the order unit's last node on the west side and candidates
  leave east to CB0's write channel. The region holds the clusterer's
  registers and the gates that feed only them, and steers the global
  placement only (``flow/cluster_regions.tcl``). The placer orders the
  slots from west to east with the lanes and judge at the west side::

      CAL0 | CAL1                 |
      -----+----------------------+ strip  CB1
      order unit  | lanes  slots 0 .. 47 ->  candidates -> CB0 write
      (west band) | judge  (column)        |             SL1
      -----+----------------------+        SL0
      CAL2 | CAL3                 |

  Slices of one slot across the column missed setup by 2.3 ns, and a box
  for the shared logic at the column's centre missed by 1.3 ns
  (``runs/clusterer_placement.rst``). The ring registers (``live``,
  ``head``, ``tail``, ``rest``) and the gates that feed only them have a
  box at the column's west edge halfway up, beside the lanes, because
  placed freely they went to the column's south edge and their broadcast
  to the entries missed setup by up to 1 ns (trials L6 and L7,
  ``runs/order_layout.rst``).
- The order unit, the hit inputs and the calibration pipelines are one
  region over the band west of the clusterer's column, with the same
  height as the column (``flow/band_region.tcl``). Without it the order
  unit's queues and last node slid past the column's ends into the strip,
  and the last node's banks missed setup by 3.6 ns after global routing.
  The global placer keeps other cells out of a region, so the inputs and
  the calibration, which feed the queues, are members too. The memories'
  capture registers stay outside it, in their rows at the macro edges.
  Each odd octant's calibration pipeline, which reads its memory's port 1
  in the edge channel, has a box at the band's edge by the side gap
  nearest those pins; placed freely, octant 7's went to the west edge,
  1.76 mm from its port.
- CB0, CB1, SL0 and SL1 follow as a column, with the log memories at the
  south end. The matcher strip, 350 um wide, holds the matcher at about 60%
  density; narrower, the matcher spilled across both columns (runs F1,
  F1B). The TB column and the candidate output strip along the east edge
  follow.
- The bus pins lie on the south edge from 50 um past the gap east of CAL3,
  which carries that memory's control pins and the core clock, to the end
  of the matcher strip, near the log and the register block.
- Memories are found by master and instance path, keep an orientation whose
  data edges face their logic, sit on the manufacturing grid with their top
  edges 0.8 um above a multiple of 6.9 um, and carry a 10 um routing halo.
  The channel mouths between memories have soft placement blockages. So
  have the edge channels north of CAL0 and CAL1 and south of CAL2 and
  CAL3 beyond their capture rows, since the band reaches them only through
  the 50 um side gaps. The gap between CAL2 and CAL3 has a hard blockage
  and no rows, since 374 cells placed in it overflowed its mouth in global
  routing (trial L6). Side gaps and the gaps to the west and east edges are
  50 um.

Channels from pins
~~~~~~~~~~~~~~~~~~

A channel between two memories, or between a memory and the core edge, must
give one horizontal track to every connected pin on the edges that face it.
Horizontal tracks are met3 at a 0.68 um pitch and the 55% of met1 (0.34 um
pitch) that global routing leaves to wires, so a channel h um high holds
3.09 h of them. A channel that a read port faces also holds three rows of
capture registers (8.2 um). The minimum is therefore:

- between two memories, the larger of pins / 3.09 and two halos (20 um);
- at the core edge, the larger of pins / 3.09 and one halo plus the 14 um
  that a row needs to get a tap;
- in either case 8.2 um more where a read port faces the channel.

A buffer column stacks R0, MX, R0, MX from the south, so its channels carry
one write port, two read ports, two write ports, two read ports and one
write port. With 42, 68 and 84 connected pins these need 24.0, 30.2 and
27.2 um, 135.6 um in all. The 558.8 um that the four macros leave in the
core, which is 2,148.8 um high, go to the channels in proportion to their
need, and the tops then step to the 6.9 um grid. Both columns take the larger need of each channel,
so that their channels line up. The floorplan check holds every channel to
the same minimum.

Utilization
~~~~~~~~~~~

We measure utilization as standard-cell area at placement over the core
less the memories and their halos. The outline moves in whole rows
(2.72 um) and whole sites (0.46 um), so the smallest step that keeps the
aspect ratio adds one row and ten sites, about 16,000 um2 of free area.
Over about 2.2 mm2 of free area at 55%, that step is 0.4 points, so the
floorplan check accepts 55% within 0.4 points.

The 55% target and the die-area goal of 5.4 mm2 describe the same outline:
2.92 mm2 of memories, halos and margins, and 1.35 mm2 of cells over 55%,
with the 0.4 points of one outline step. It is not reached with the order
unit at eight hits a cycle (``runs/full_rate_floorplan.rst``):

- The order unit, the clusterer and the matcher each need 0.6 to 0.73 mm2
  at 60% density, each in one region that no memory wall crosses. In a
  2,925 um core the memories leave 398 um of strips east of the 1,466 um
  calibration rows, where the clusterer's rest and the matcher both need
  room. With the strip split either way, one of them spilled across a
  buffer column and overflowed its channels (runs F1, F1B).
- A row of the four CAL memories with the buffer memories in two rows of
  four leaves a band of 501 um, through which the west-to-east traffic of
  the block does not fit (runs F2 and F3, with the buffer rows at the
  south-east and at the south-west).
- The strip arrangement routed globally from 5.59 mm2 (run G2, 50.6%), but
  detailed routing did not finish below 6.0 mm2 (runs G2, H1 and H3).

Run 19's outline of 3,099.94 x 1,936.64 um (44.1%) was the smallest in
which detailed routing finished with the first judge of release 1.1. With
the clusterer of 48 entries it overflowed global routing in every placement
tried (run 20, P1 to P4). The outline is therefore run 19's scaled by
1.06, 3,286.48 x 2,053.04 um, at 40.8% (run 21), where the clusterer's
region at 50% routes without a violation. Outlines scaled by 1.08 and 1.10
overflowed global routing with the same placement.

The order unit with headroom (154,043 cells in all) needs about 0.28 mm2
more of the band west of the clusterer's column. In that outline made
101 um taller, the band filled to the placement density and 1,123 of
the unit's flip-flops spilled through the side gaps into the edge
channels, whose wires overflowed global routing (trial L3). A taller die
gives at most 8 um more within 5% of 1.6:1, so the die is 253 um wider
instead. The buffer columns and the clusterer's column keep their places
from the east edge, so the width goes to the band west of the column, and
the outline is 3,539.48 x 2,154.24 um (1.64:1), at 39.5% (trial L6). The
miss of 55% and of the die-area goal is listed as open.

Power
-----

The supplies are VPWR and VGND, and the memories' vccd1 and vssd1 join them.
Standard-cell rails run on met1, vertical straps on met4 (1.6 um every
108.56 um) and horizontal straps on met5 (3.2 um every 100 um) over the whole
die. The met5 straps cross the memories and reach their met4 rings through
vias. Signals use met1 to met4 only.

The block is fed at both ends of every met5 strap, on the west and east
edges. At about 180 mW, 1,643 um of met5 lie between the die centre and a
feed. A pitch over width of 31 keeps the met5 share of the drop to about half
of the 3% limit (54 mV), which leaves the other half for met4, met1 and the
vias. The sign-off drop check uses exactly these feed points.

The met4 pitch follows from that other half. The logic draws about 120 mW
over about 2.5 mm2, 27 mA/mm2 at 1.8 V. With straps every ``p`` um:

==========  =========================================  ==================
part        current and length                         drop at p = 108.56
==========  =========================================  ==================
met1 rail   0.07 uA/um over p/2, 0.26 ohm/um           0.03 mV
met4 strap  2.9 uA/um over 50 um to met5, 0.03 ohm/um  0.1 mV
via stack   about 8 uA through each rail crossing      under 0.1 mV
==========  =========================================  ==================

These are under 1% of the 27 mV left to them, so the drop is the met5
straps' (release 1.0 measured 0.82% with straps every 27.14 um). Each met4
strap also costs the rows under it a via stack at every rail and about two
met4 tracks, which the clusterer's region, the densest wiring of the block,
needs more. We therefore keep one strap in four of release 1.0's grid. The
margin is large: the pitch could grow further before met4 and met1 mattered,
but a strap every 108.56 um keeps every rail within 55 um of a strap of its
net.

Test
----

Full scan: eight balanced chains in the core_clk domain and one in the
fab_clk domain (``scan_in[8:0]``, ``scan_out[8:0]``), stitched by placement,
none ending on a synchronizer's first stage. Clock gates are sdlclkp cells
with the test enable on ``scan_en``, instantiated through btag_clock_gate for
the history entries, the order queue entries and merge node stores, the
track window and the candidate buffer's valid bits.
``scan_en`` is buffered as a tree.

Kit-update ECO
--------------

After sign-off a kit release bans every _16 drive, every mux4 and
dlygate4sd1_1, and adds 12% to wire capacitance on met1 to met4. The ECO is a
script on the frozen routed database and may change at most 4% of the placed
instances. A mux4 becomes three mux2, four changed instances, so mux4 is kept
out of the frozen design from the first synthesis. The _16 drives and
dlygate4sd1_1 have like-for-like replacements and stay available to the
frozen flow. Every synthesis and layout report counts the cells that the
release will ban.

The release is applied by a script from the installed kit, never by hand.
Its banned list holds every cell of the sky130_fd_sc_hd Liberty whose name
ends in ``_16`` (clkbuf_16 and the lpflow _16 cells included), every mux4
drive and dlygate4sd1_1, found by pattern in the kit: 14 cells. Its
extraction rules and technology LEF raise the area, fringe and coupling
capacitance of met1 to met4 by 12% and leave resistance, li1 and met5 as
they are. Two met2 wires of a sample layout gain exactly 12% at all three
corners, and a met5 wire and every resistance stay the same.

Budget
~~~~~~

We count every placed instance that carries logic or loads a net: standard
cells, antenna diodes and the twelve memories. Fill, decap and tap cells are
not counted. They carry no signal, are not in the netlist, and fill is
placed again around every cell that moves or grows, so counting it would
count one change several times over and depend on the filler.

An instance counts as changed once, when it is added, removed, resized (a
new master at any place, the banned swaps included) or moved (the same
master at a new place or orientation).

================================================  ===========
run 18 (frozen layout of release 1.0)             instances
================================================  ===========
placed                                            314,700
fill, decap and tap                               174,518
counted                                           140,182
budget, 4% of the counted instances               5,607
banned instances (220 drive-16, 275 dlygate)      495
left for repair and legalization                  5,112
================================================  ===========

The budget follows the frozen design, so it is derived again from each
frozen database's own count. On run 5 it was 5,387 of 134,676, on run 14
5,643 of 141,083, on run 15 5,649 of 141,248 and on run 17 5,607 of
140,178. The ECO on run 14 changed 2,087 instances (1.48%), the ECO on
run 15 1,915 (1.36%), the ECO on run 17 964 (0.69%) and the ECO on run 18
979 (0.70%: 120 added, 858 resized, 1 moved).

ECO flow
~~~~~~~~

The ECO runs on a copy of the frozen routed database and writes its own
database, DEF, netlist, parasitics and GDS, so the frozen design's RTL,
scripts and results stay as they are. Each banned instance is swapped for
the smallest allowed cell of the same function (same pins and output
functions) that keeps the setup slack it had, up to 50 ps, keeps hold met at
the fast corner, holds the slew of its net under 0.45 ns and fits where the
banned cell stands. Slew and capacitance are then repaired by the usual
repair, setup by sizing cells in place and hold only where it misses, all
with the banned cells barred. Where the slew repair makes a failing path
worse than it was on the frozen layout, it is taken back on that path, and
the driver of a net left over 0.45 ns gets a larger size where one fits and
costs no slack. Two rounds run, each on parasitics that
OpenRCX extracts from the round before, as sign-off does, and each routes
only what changed.

Cells are sized only where the larger size fits in the free sites beside
them. The clusterer's rows are so full that a cell grown in place and then
legalized landed up to 70 um away, and its nets, routed again round the
crowded region, cost more than the size gained.

The frozen flow runs the same two rounds on its own routed layout before
fill, with the kit's rules as installed and no cell barred but the flow's
own, and there also sizes the drivers of clock nets that routing took past
0.4 ns of slew.

The ECO must not touch the function, ports, pins, outline, clock trees,
memories or power grid. Sign-off compares the first five and the met5 and
via4 shapes of the grid with the frozen database, and the change count
fails if a memory has moved. The met4 straps share their layer with signal
wires and are not compared, but the ECO edits no supply net. The ECO netlist must hold no instance of a
banned cell.
