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

The RTL is frozen at commit b3ac4fa, after the first whole sign-off run
found no fault in it that needs an RTL change; later changes to it go
through an ECO.

We keep one sizing parameter, ``W``: the number of hits in the clusterer's
history and the number of tracks in the matcher's window. It was chosen from
16 to 48 in steps of 8 at the first synthesis and is ``W`` = 32, whose cell
count came nearest 90,000.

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
- No hit arrives more than ``D`` = 4 cycles after a hit with a later
  corrected time. Hits of one octant that arrive in consecutive cycles form
  a train, and for a hit in a train this bound counts from the arrival of
  the train's first hit, because each hit of the train joins its queue
  before the one ahead of it can leave and so holds the later hits back.
  No hit arrives more than 7 cycles after a hit with a later corrected
  time, counted from its own arrival. A kaon with 7 hits in one octant
  needs 6 of these.
- A track arrives at most 64 cycles after, and at most 16 cycles before,
  the earliest hit of its kaon.
- Hits and tracks are only accepted while the control bit ``run`` is set.

What falls outside the contract is dropped and counted, never processed:

============================================  ==================================
case                                          action
============================================  ==================================
hit earlier than the last accepted hit of     dropped, ``LATE_COUNT`` + 1
its octant
hit earlier than the newest hit already       dropped, ``LATE_COUNT`` + 1
released to the clusterer
hit into a full octant queue (16 waiting)     dropped, ``FULL_COUNT`` + 1
track earlier than the last accepted track    dropped, ``TRACK_DROP_COUNT`` + 1
track into a full track buffer (512)          dropped, ``TRACK_DROP_COUNT`` + 1
candidate with no free output slot            dropped, ``CAND_DROP_COUNT`` + 1
============================================  ==================================

Each order reference has a valid bit. It is cleared by reset, by ``run``
going low, and after 256 cycles in which the reference was not updated.
While it is clear, the check against it passes. Each accepted hit loads its
octant's reference and each accepted track the track reference, while only
a release loads the newest released time (`Order unit`_). A beam
gap of any length therefore costs no hits, and the first hit after reset has
nothing to be compared with.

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
btag_order         3+D   per-octant queues, late checks, release of up to
                         eight hits in time order on lanes 0 upward
btag_cluster       2+    history of ``W`` hits, window sums, candidate choice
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

Nominally a hit reaches the clusterer 13 cycles after it was sampled:
1 + 4 + 1 in front of the order unit and 3 + ``D`` in it. A candidate closes at most ``S`` = 8 cycles after
its earliest hit entered the history and is written to the candidate buffer
a few cycles later, about 30 cycles after its first hit. It is read back at
the fixed cycle 88 and matched in the last 5 cycles. Because the read cycle
is fixed, a candidate that was delayed in the order unit or in the clusterer
still leaves on time, as long as it is written before cycle 86. The matcher
learns of a candidate only when it is written, so a candidate written very
late may leave without its track: a bench probe with a candidate written 80
cycles after its first hit, held back by one octant's burst of 52 cycles,
gave match code 00, while the same probe with a 40-cycle burst, which the
bench keeps, matched every candidate.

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
cycles and releases up to eight hits a cycle, from any octants, with up to
four from one octant.

Each octant has a queue of 16 hits in arrival order. A calibrated hit that
is earlier than the last accepted time of its octant is dropped as late when
it arrives. Otherwise it joins its queue, and its age there counts the
cycles since it joined (0 in its first cycle in the queue).

In each cycle the unit compares the first five entries of every queue and
the hits that arrive at the queues, and it ranks them in the next cycle.
The compared entries that are still waiting then take part, and so does
an arrived hit whose queue held five entries or fewer when it arrived. Ties
go to the lower octant, and within one octant to the entry nearer the head,
so the ranking is a total order that keeps every queue's own order. An entry is
eligible when it is one of the first four of its queue and its age is at
least ``D``. Each queue has a bound: its first entry taking part that is not
eligible or, when entries that were not compared wait behind the ones that
take part, its last entry taking part. A hit is released when:

- it is eligible;
- no bound of another queue ranks before it;
- fewer than eight entries taking part rank before it.

The released hits are the earliest entries in the unit, because every
entry that does not take part waits behind a bound. Ranking from registered
comparisons keeps the comparators out of the path from one release to the
next.

The released hits pass a pick register and then leave in the output
register, in rank order on lanes 0 upward, with the lanes above them
invalid, so no sorting follows the unit. Nothing that stays can overtake
them, and a hit that arrives later with an earlier time breaks the contract
and is dropped.

The unit keeps the newest released time in a register of its own. It is
loaded from the highest lane of a release as the lanes enter the output
register, and it has the valid bit of the order references
(`Input contract`_). A hold leaves it as it is. By a hit's second cycle in
the queue (age 1) the register holds the newest time released before the
hit joined.

The second check on lateness compares the head of each queue with that
register in every cycle. A head that is earlier, while the register is
valid, is late, and it is dropped in the next cycle. Only a head can be
late, because any entry ahead of a hit that was still waiting held back
every release later than itself. A late hit is found once it is the head
and has age 1. Until it is dropped, a late hit takes part in the ranking as an
entry that is not eligible. It therefore holds back every release later
than itself for up to three cycles, which costs those cycles but never
breaks the order.

Under the input contract every hit earlier than a hit of age ``D`` has
already joined its queue or been released, so ``D`` is the least wait that
keeps the order exact. An entry that waits longer does no harm: it still
comes out in rank order. When the octants' hits come in time order across
cycles, as in the in-step workload, every hit leaves at age ``D``.

The released stream is non-decreasing in time. Equal times leave in rank
order within a cycle and in release order across cycles, and the clusterer
takes equal-time hits in the order of its history.

The clusterer may hold the release for a cycle (`Clusterer`_). No hit is
released, the output register keeps its lanes until the clusterer takes
them, and the queues absorb the wait.

A queue that holds 16 hits accepts a new hit only in a cycle in which it
releases at least one. Otherwise the new hit is dropped and
``FULL_COUNT`` counts it. The late check comes first, so a late hit is
never counted as full. Every dropped hit adds one to its counter.

When ``run`` goes low, the unit empties its queues and output lanes, and
the units in front of it drop the hits they carry. These hits are not
counted. The references are cleared at the same time, so hits that arrive
after ``run`` is set again are checked against nothing older. A core reset
clears the same state, the clusterer's hold included.

We expose four entries per octant because an octant delivers at most one
hit a cycle and a kaon leaves at most four hits in one octant. Hits beyond
the fourth entry of a queue wait for a later cycle.

Throughput
~~~~~~~~~~

The release takes at most eight hits a cycle, which is what the clusterer
takes and also the most that can arrive. Below that rate a backlog drains.
The unit must pass, with no hit dropped, random traffic of 7/8 of a hit per
octant and cycle, and kaon traffic of up to four hits per octant within a
nanosecond at six hits a cycle, both within the input contract. The bench's
sustained run (``test=sustained``) measures both:

- random traffic at 7.00 hits a cycle for 20,000 cycles passes, with no hit
  dropped and every candidate equal to the model's;
- kaon traffic at 6.17 hits a cycle fails. The clusterer holds the release
  in about 28% of the cycles, so about 5.5 hits a cycle leave the unit, the
  queues fill and ``FULL_COUNT`` counts drops. A probe at 5.5 hits a cycle
  failed the same way. Here the clusterer's history, which frees entries
  only once their seeds are judged, is the limit rather than the release.
  This is open.

At a sustained eight hits a cycle there is no headroom. A cycle that
releases fewer than eight, because the clusterer holds or because a hit
that is not yet eligible ranks ahead of one that is, adds a cycle of wait
to every queue, and it is only made up in a cycle in which fewer than eight
hits arrive. The queues take 12 such cycles (16 less ``D``). Beyond that,
hits are dropped and ``FULL_COUNT`` counts them. The in-step workload loses
no release slot and runs at eight hits a cycle without loss. Random traffic
at the full rate, with lateness within ``D``, loses slots now and then and
fills the queues in the end. The cure is a release and clusterer wider
than eight lanes, which would widen the clusterer's insertion and
comparisons, so we do not take it.

Size and timing
~~~~~~~~~~~~~~~

Synthesis of the whole block at the slow corner gives 136,738 cells against
the estimate of 90,000 (89,072 before this change). The order unit alone
synthesizes to about 60,000 cells: its 980 comparison registers, the
comparators behind them, the views into the queues, and the pick and lane
registers. At
placement in the fixed outline the cells fill 82.7% of the free core, the
setup slack at the slow corner is -1.649 ns (total -154 ns) with estimated
wires and ideal clocks, and a trial global route is far from closing. The
worst paths run from the order unit's output register across about 1.3 mm
into the clusterer, and inside the order unit from one queue's pointers to
another's. The run record on the order unit gives the details. This is
open.

Clusterer
---------

The clusterer keeps the last ``W`` released hits as its history. A hit in the
history is a seed, whose window holds the seed and every hit after it in time
order with a time of at most seed + ``w``, where ``w`` is the ``WINDOW``
register (7 to 20 units, 1.05 to 3.0 ns). Each new hit is compared with all
``W`` history entries and with the other new hits of its cycle. Every seed
keeps these sums over its window:

- octant mask (8 bits) and hit count;
- offset sum, the sum of (t - seed time) over its hits;
- profile, the hit count in four bins, where a hit falls in bin
  floor(4 d / (w + 1)) with d = t - seed time;
- the arrival cycle of the earliest-arriving hit.

A seed is complete when a hit later than seed + ``w`` enters the history
(nothing can join it after that, as such a hit was released in time order),
or when it has been in the history for ``S`` = 8 cycles. Complete seeds are
judged in history order, which is time order with equal times in release
order:

- a seed with five or more octants in its mask becomes a candidate, and
  every hit in its window is used: those hits are removed as seeds and
  count for nothing else;
- any other seed is removed.

At most one candidate is chosen in a cycle. Complete seeds behind it wait
for the next cycle. Because seeds are judged in time order and a candidate
takes its whole window, no earlier seed can later claim the same hits. A
candidate that straddles the wrap of the 16-bit time is summed from signed
offsets, so its mean is exact.

The history holds ``W`` hits. When fewer than eight history entries are free,
the clusterer holds the order unit's release for that cycle. A seed whose
window holds more hits than fit therefore closes by age with the hits that
fit, so a candidate counts at most ``W`` hits.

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
them. The slot valid bits are flip-flops cleared by reset, so a reset never
replays an old candidate.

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
  those with ``|t - T| <= MATCH_DIST``; ties go to the earlier track;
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

Validity by age
---------------

Every stored time carries a valid bit that clears by age in core cycles:
history entries close within ``S`` cycles, order references after 256 idle
cycles, buffered and window tracks 128 cycles after their arrival. No time lives long enough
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
56:48    source mask: bits 0 to 7 the octant streams, bit 8 the track stream
59:57    event code: 010 link locked, 011 link lost, 100 buffer full,
         101 buffer ready
63:60    zero
=======  ================================================================

SL0 holds the low words and SL1 the high words of a 256-record ring.

Each of the nine input streams is locked once a valid word arrives while
``run`` is high, and lost once ``LINK_TIMEOUT`` cycles pass without one. A
lock or loss is an event. Events of one code in one cycle share one record,
whose mask names every stream. The two codes can fall in one cycle, so a
three-entry queue holds records waiting for the single write port. A record
that finds the queue full is dropped.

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
  pointers cross through three stages. The flag always arrives first and
  overrides them.

Each reset alone returns its own domain to idle:

- ``core_rst_n`` clears ``run``, every queue, history, buffer valid bit and
  counter of the core side. A bus transfer to a core resource during the
  reset, or one that was waiting for the core when it began, ends with ERROR.
  Hits and tracks are ignored until software sets ``run`` again.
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

Floorplan
---------

The twelve memories set the outline. Their LEFs block met1 to met3 over the
whole macro, and each has pins on its bottom edge (port 0 data), top edge
(port 1 data and clock) and sides (control), so every macro needs placeable
channels on both data edges.

==========================  ============================================
item                        size
==========================  ============================================
CAL (512x32)                683.1 x 416.5 um, four
TB, CB, SL (256x32)         479.8 x 397.5 um, eight
buffer column height        4 x 397.5 + 3 x 51 + 2 x 40 = 1,823 um
die                         2,930 x 1,836 um (5.38 mm2, 1.60:1)
core less memories, halos   2.46 mm2
cells at placement          1.18 mm2, 48.1% of that (target 55%)
==========================  ============================================

- CAL0 and CAL1 sit in a row along the north edge (R0, port 0 facing
  south), CAL2 and CAL3 along the south edge (MX, port 0 facing north). The
  band between them holds the hit inputs at the west pins, the calibration
  pipelines beside their CAL ports, the order unit and the
  clusterer.
- East of the band, CB0, CB1, SL0 and SL1 form a column beside the clusterer
  that writes them, with the log memories at the south end near the bus
  pins. The matcher strip follows, then the TB column, then the candidate
  output strip along the east edge. With the TB column west instead, the
  matcher's output paths missed by 0.9 to 2.2 ns at the first placement.
- Memories are found by master and instance path, keep an orientation whose
  data edges face their logic, sit on the manufacturing grid with their top
  edges 0.8 um above a multiple of 6.9 um, and carry a 10 um routing halo.
  The channel mouths between memories have soft placement blockages.
- The buffer columns set the height. The specification's 55% utilization
  would need about 5.0 mm2, which the columns cannot fit at 1.6:1 with
  channels that route. A 2,870 um width reached 50.5% but missed setup by
  0.48 ns after routing, in the matcher strip, so the width is 2,930 um and
  utilization at placement is 48.1%. This miss is listed as open.

Power
-----

The supplies are VPWR and VGND, and the memories' vccd1 and vssd1 join them.
Standard-cell rails run on met1, vertical straps on met4 (1.6 um every
27.14 um) and horizontal straps on met5 (3.2 um every 100 um) over the whole
die. The met5 straps cross the memories and reach their met4 rings through
vias. Signals use met1 to met4 only.

The block is fed at both ends of every met5 strap, on the west and east
edges. At about 180 mW, 1,465 um of met5 lie between the die centre and a
feed. A pitch over width of 31 keeps the met5 share of the drop to about half
of the 3% limit (54 mV), which leaves the other half for met4, met1 and the
vias. The sign-off drop check uses exactly these feed points.

Test
----

Full scan: eight balanced chains in the core_clk domain and one in the
fab_clk domain (``scan_in[8:0]``, ``scan_out[8:0]``), stitched by placement,
none ending on a synchronizer's first stage. Clock gates are sdlclkp cells
with the test enable on ``scan_en``, instantiated through btag_clock_gate for
the history entries, the track window and the candidate buffer's valid bits.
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
