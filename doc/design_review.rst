Design review
=============

The plan was reviewed twice before the RTL was written, each time by
reviewers who had only the requirements and the plan. Each row gives the
failing case that was shown, its severity, what the specification does about
it, and the bench run or layout run that covers it. Bench runs are named by
their plusargs (``test=...``, ``case=...``), as the sign-off tool names them.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Tracks arrive up to 64 cycles late in arrival order, so a window of 32
       tracks in arrival order has lost the track of a kaon when its
       candidate is matched.
     - high
     - Tracks are buffered in time order (512 entries) and the window follows
       the scheduled candidate times; out-of-order tracks are dropped and
       counted.
     - ``case=tests/cases/random1`` (tracks 0 to 64 cycles late),
       ``test=contract`` (out-of-order track)
   * - R2
     - A kaon with five hits in one octant needs five cycles to arrive; a
       candidate closed earlier loses hits and its remaining hits open a
       second candidate.
     - medium
     - The order unit releases those hits together in time order, a seed
       closes only when a later hit arrives or after ``S`` = 8 cycles, and a
       candidate takes its whole window.
     - ``case=tests/cases/order`` (18-hit kaons, 5 to 7 hits in one octant),
       one candidate per kaon checked against the model
   * - R3
     - Eight streams lock in one cycle at spill start and need eight records
       at once.
     - medium
     - One record per event code per cycle with a source mask, and a
       three-entry queue.
     - ``test=log``
   * - R4
     - With HRESETn through a synchronizer, the first transfer after reset
       ends OKAY while the slave ignores it.
     - high
     - ``fab_rst_n`` drives the fabric flip-flops directly, with timed
       recovery and removal.
     - ``test=resets`` (access in the first cycle after each reset)
   * - R5
     - Stale history or window entries alias across the 16-bit wrap after a
       silence of about 1,000 cycles.
     - high
     - Valid bits cleared by age on every stored time, order references
       included.
     - ``case=tests/cases/gaps`` (600- and 1,100-cycle silences)
   * - R6
     - A mean over hits that straddle the wrap is far off.
     - medium
     - Sums of offsets from the seed, reference added back modulo 2^16.
     - ``case=tests/cases/random2`` (clusters across the wrap)
   * - R7
     - A reset flag races the toggles and pointers that it guards.
     - medium
     - Flags through two stages, toggles and Gray pointers through three; both
       log pointers held while either side is in reset.
     - ``test=resets`` (core reset in each cycle of a transfer and of a log
       read)
   * - R8
     - Queue waits and a late fifth octant push a candidate past 96 cycles.
     - medium
     - The output cycle is fixed from the earliest hit's arrival; a collision
       takes one of three spare cycles or is dropped and counted.
     - latency assertion in every run, ``case=tests/cases/burst``,
       ``FIGURE max_latency_cycles`` in ``test=workload``
   * - R9
     - The east macro column is taller than a 1,750 um die.
     - high
     - First die 3,000 x 1,880 um; column order set at the first placement;
       outline fixed at RTL freeze.
     - first placement run and the floorplan check in CI
   * - R10
     - The band between the CAL rows cannot hold its logic at 55%.
     - medium
     - Taller die; the clusterer may use the middle strip.
     - first placement run, utilization by region
   * - R11
     - mux4 cells of the history would need over 5,000 ECO changes.
     - high
     - mux4 is on the synthesis don't-use list from the first synthesis.
     - banned-cell count in every synthesis and placement report; CI fails
       on a mux4
   * - R12
     - A full log has no slot for its own buffer-full record.
     - low
     - Last slot reserved; buffer ready once a quarter is free.
     - ``test=log``
   * - R13
     - Buffers replay old contents after a core reset.
     - low
     - Validity in flip-flops cleared by reset.
     - ``test=resets``
   * - R14
     - The SRAM address and mask pins' 0.04 ns transition limit cannot be met.
     - low
     - SDC limit on those pins, listed as macro pins with the reason; SRAM
       figures are estimates.
     - sign-off electrical and timing checks
   * - R15
     - Static drop from edge feeds over 1,400 um of met5.
     - low
     - Met5 pitch over strap width under 40; feeds named in the integration
       notes.
     - sign-off drop check with the stated sources
   * - R16
     - A sort within each cycle leaves the merged stream out of order.
     - low
     - Superseded: the order unit releases in exact time order across
       cycles (second review, case 2).
     - ``case=tests/cases/order`` (permuted arrival)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - At eight hits a cycle a history of 32 hits spans four cycles, while a
       candidate closed eight cycles after its first hit; the first hits of a
       kaon are gone before it closes.
     - high
     - Each history entry keeps its own window sums as hits arrive, hits
       arrive in time order, and a seed closes as soon as a hit beyond its
       window arrives; the history frees entries only once they are judged.
     - ``test=workload`` (eight hits every cycle, one candidate every cycle,
       model-checked)
   * - S2
     - Sorting within one cycle lets a late hit vote with hits 14 units apart,
       or miss a real kaon.
     - high
     - The order unit holds each hit ``D`` = 4 cycles and releases in exact
       time order; the clusterer compares only forward in time.
     - ``case=tests/cases/order`` (hits 100, 101, 113, 114 then 107; hits 103
       to 106 then 100)
   * - S3
     - After a gap of more than 512 cycles the late check drops good hits for
       about 420 cycles.
     - high
     - Order references carry a valid bit cleared after 256 idle cycles and
       by reset; the track reference alike.
     - ``case=tests/cases/gaps``
   * - S4
     - A reset of one side tears a register transfer already in flight.
     - medium
     - Held address, data, write flag and read data have no reset and change
       only when a new transfer starts.
     - ``test=resets`` (reset in each cycle of a transfer)

Later findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - One octant's burst of 52 cycles holds a kaon in the order unit until
       its candidate is written 11 cycles before its read. The matcher needs
       12 cycles after that write to bring the kaon's track into its window,
       so the candidate leaves with match code 00.
     - high
     - The matcher compares a candidate only once it has examined every track
       that can reach it, and otherwise drops it and counts it in
       ``CAND_DROP_COUNT``. A candidate written by cycle 73 after its first
       hit is always matched.
     - ``test=late`` (bursts of 40 to 64 cycles)
   * - L2
     - At ``W`` = 16 the history of ``W`` + 16 = 32 entries holds the
       release in J5's kind of traffic: eight hits a cycle in kaons of 5 to
       11 hits, twelve in every twelve cycles. Hits are dropped as full and
       candidates come out wrong, and the bench run at that width fails. The
       requirements accept ``W`` from 16 to 48.
     - high
     - The history held the larger of ``W`` + 16 and 48 entries, and since
       the free count is a register (row F1) it holds the larger of ``W`` +
       24 and 56, 56 at ``W`` = 16 to 32 and 72 at ``W`` = 48 (Clusterer,
       Lane register and history depth). The model derives its depth and
       candidate limit from ``W`` in the same way.
     - ``make bench_w16`` (cases ``twelve_w16`` and ``full_rate_w16``, built
       at ``W`` = 16)
   * - L3
     - A stream is locked when ``CTRL`` is written 0. ``run`` low cleared
       the link state at once, so ``LINK_STATUS`` read 0 and no link-lost
       record was written. After the next start the log showed two locks
       with no loss between. A word sampled with ``run`` high in the cycle
       of the write was also ignored.
     - medium
     - Only a core reset clears the link state. The stream stays locked and
       is lost ``LINK_TIMEOUT`` cycles after its last word (Status log).
     - ``test=log`` (a stream locked across ``run`` low)

Order unit review
-----------------

The release of up to eight hits a cycle was reviewed before its RTL was
written, by a reviewer who had the requirements and the order unit's
section of the specification with its neighbours. To meet the clock, the
RTL then ranks from comparisons made a cycle ahead, and a late head is
dropped a cycle after it is found. Both changes came after the review and
have not been reviewed. The release was not taken into the frozen RTL, whose
order unit and merge network stay as the specification describes them
(Order unit), so the rows below record the review of a design that is not
built.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - At a sustained eight hits a cycle the release has no headroom. Octant
       k sends 64c + 8k every cycle and the clusterer holds in 13 separate
       cycles; every hold leaves one more hit in every queue, and the 13th
       drops all eight arrivals. Random lateness within ``D`` at full rate
       loses slots the same way.
     - high
     - None in the unit: the clusterer takes eight hits a cycle, and a wider
       release needs a wider clusterer. The limit, and a backlog that drains
       below the full rate, were specified with the release, which was not
       taken into the frozen RTL. Open.
     - ``test=workload`` (eight in step, no loss); ``test=sustained`` (7/8
       random, kaons at six a cycle), which fails on the frozen RTL.
       Full-rate random traffic is not run.
   * - O2
     - The contract's extension for busy octants had no figure and its
       16-waiting clause depended on the unit's state. An octant with
       four-hit bursts every kaon grows its lag by 3 cycles a burst and fills
       every queue by the fifth burst.
     - medium
     - Trains of consecutive arrivals are defined, the bound counts from a
       train's first hit and never exceeds 7 cycles from the hit's own
       arrival. The 16-hit depth is the unit's capacity, not a clause. Not
       taken into the frozen RTL's contract.
     - ``case=tests/cases/order`` (trains of 5 to 7 hits);
       ``test=sustained`` (the generator checks the bound)
   * - O3
     - After a gap, whether the first accepted hit loads the release
       reference. If it does, a legal hit 2 cycles later with an earlier
       time is dropped.
     - medium
     - Each accepted hit loads its octant's reference only; only a release
       loads the newest released time, and a clear reference passes. Not
       taken into the frozen RTL.
     - ``case=tests/cases/gaps``
   * - O4
     - A newest released time read from the output register is lost once the
       lanes go invalid, so a hit 6 cycles late passes.
     - medium
     - A register of its own, loaded from the highest valid lane in the cycle
       after a release, left as it is by a hold, with the 256-cycle valid
       bit. Not taken into the frozen RTL.
     - ``test=contract`` (hit 20 cycles behind the newest, quiet octant);
       ``case=tests/cases/random1``
   * - O5
     - ``run`` low or a core reset in traffic: drain or flush, and what is
       counted, gave three different outputs.
     - low
     - Flush: queues, lanes and the hits in front of the unit are dropped
       uncounted and the references cleared; a core reset clears the same
       state and the hold. Not taken into the frozen RTL.
     - ``test=resets`` (core reset in mid-traffic)
   * - O6
     - Equal times across cycles: octant 5 at T leaves alone, octant 2 at T
       leaves later; judging ties by octant instead of history gives a
       5-hit instead of a 6-hit candidate.
     - medium
     - The released stream is non-decreasing with equal times in release
       order, and the clusterer judges seeds in history order. Not taken
       into the frozen RTL.
     - every model case (candidates compared with the model); no dedicated
       case
   * - O7
     - The cycle in which a late head stops holding back releases was open
       (one or two cycles).
     - low
     - A late head is found at age 1 at the latest, ranks as not eligible
       until it is dropped in the cycle after, and so holds back releases
       for up to three cycles. Not taken into the frozen RTL.
     - ``test=contract``, ``case=tests/cases/random1`` (late hits)
   * - O8
     - A full queue cannot drop a late hit, since only a head of age 1 can be
       late, so "or drops" never applies.
     - low
     - Clause removed from the release rule, which was not taken into the
       frozen RTL.
     - none needed
   * - O9
     - The time format points to a section on validity by age that the
       reviewer did not have.
     - none
     - None: the section is in the specification.
     - none needed

Merge tree order unit
---------------------

The order unit was then specified again as octant queues under a release
bound ``K`` and a tree of merge nodes (Order unit). The cases below were
found while its RTL was written and probed in simulation, not by a review of
their own. Its nodes had no spare lanes, and the merge tree with headroom
that replaced them had the review that follows (Review of the merge tree
with headroom). Rows M7 to M9
came with the earlier judge of the clusterer, whose own review follows
(Review of the earlier judge). Rows M10 to M13 came from the layout trials
of the order unit's timing (runs O2 to O4e).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - ``K`` as first specified followed the latest time accepted five
       cycles before, held only behind octants with a hit in the five cycles
       before that. With the other octants quiet, octant 0 sends time 1000 in
       cycle 10 and octant 3 sends 990 in cycles 14 and 15, a train
       that starts four cycles after the later hit and so keeps the
       contract. In cycle 15, ``K`` is 1000 and the second hit is dropped as
       late.
     - high
     - Each octant bounds its next hit by its last accepted time and by the
       latest time accepted five cycles before its current train began, and
       ``K`` is the earliest of the eight bounds.
     - ``test=contract`` (a train of three that starts four cycles after a
       later hit; the run fails with the train bound taken out of ``K``);
       ``test=sustained`` random phase (``LATE_COUNT`` 0)
   * - M2
     - With stores of w hits, taken only at w/2 or fewer, a node input often
       could not be taken, the pair nodes stalled, and random traffic backed
       up at about four hits a cycle (``FULL_COUNT`` 61,713 of 140,129 hits
       at seven a cycle in a probe bench of the unit alone).
     - high
     - The upper nodes keep 2w hits of each input and take an input while it
       holds 2w - w/2 or fewer.
     - ``test=sustained`` random phase (7.00 hits a cycle, no drop)
   * - M3
     - An upper node that releases all w compared hits of one input took the
       earliest unreleased key as its output bound, but the input's next
       hit lies in the store past the compared positions and can be earlier.
       Hits left the unit up to about 40 units out of order in the probe.
     - high
     - The last released hit of that input stands for its next hit in the
       output bound.
     - every model case and ``test=sustained`` (a hit out of order changes a
       candidate)
   * - M4
     - ``K`` passes some hits of a kaon as soon as the other octants have
       delivered later hits. One hit of a kaon whose octant 4 sent a train
       of five reached the history four cycles before the rest, and the seed
       closed by age before the train's last hit arrived, so the candidate
       lost a hit.
     - medium
     - A hit leaves its queue no earlier than 8 cycles after it was checked,
       so the hits of one cycle leave together.
     - ``test=contract``, ``case=tests/cases/order`` and
       ``case=tests/cases/random1`` (each lost a hit before the fix)
   * - M5
     - A waiting hit that has not yet waited its time stands for its queue
       as a bound. With a later bound in the position behind it, the pair
       node released a hit of the other octant that lies between the two.
     - high
     - Behind a position that releases nothing, every position carries the
       same bound.
     - every model case and ``test=sustained``
   * - M6
     - Kaon traffic at 6.16 hits a cycle (kaons of about 16 hits) keeps
       about three batches of eight in the clusterer's history of
       ``W`` = 32 until their seeds are judged, and the history holds the
       release in 28% of the cycles. About 5.7 hits a cycle pass, the queues
       fill and ``FULL_COUNT`` grows by about 500 a thousand cycles.
     - high
     - The RTL judged a seed two cycles after the hit that completed it,
       the model in the same cycle. Seeds are now judged on the history as
       it stood at the start of a cycle, so a cycle after that hit, on their
       sums with the last batch counted (Clusterer). The release is held in
       7% of the cycles and no hit is lost.
     - ``test=sustained`` kaon phase (``FULL_COUNT`` 0, every candidate as
       the model has it)
   * - M7
     - A seed that closes by age while a candidate is chosen ahead of it is
       judged a cycle later. The model let a hit that entered in between
       join its window, the RTL did not, so the two could give different
       candidates.
     - medium
     - A seed's window is fixed when it completes, in the specification
       and the model.
     - every model case (expectations unchanged). At ``W`` = 32 the
       failing case cannot arise, because a seed that closes by age is
       judged in that cycle (nine candidates ahead of it would need 45
       entries), so no case can test the rule (run record "Order unit
       at full rate", Judge and survivor cases)
   * - M8
     - Judging a cycle earlier put the vote, the choice and its window end
       on the path to the hold register, 0.13 ns short in the synthesis
       estimate.
     - medium
     - Window ends never fall from one qualifying seed to the next, so the
       hold comes from the window ends of all qualifying seeds, off the
       choice.
     - every bench run (the hold was checked against the former expression
       in a copy of the RTL); synthesis estimate +0.03 ns
   * - M9
     - At 103,527 cells the band between the calibration rows fills at a
       placement density of 0.6. Over a third of the clusterer's registers
       are placed outside it, and 1,904 nets cross the band's edge, where
       global routing finds about 810 tracks.
     - high
     - A density target of 0.65 keeps more of the clusterer in the band and
       brings the die area over capacity from 21% to 14%. The band's own
       overflow, at the clusterer, stays. Open.
     - runs O3a and O3b
   * - M10
     - The clock gate of a store bank in the last node waited for the
       selection, through the taken count, the new head and the write base.
       After the clock tree it missed setup by 0.827 ns in run O2
       (``u_order.u_final.head[1][2]`` to
       ``g_input[1].g_bank[8].u_gate``), and it was again among the worst
       ends in run O4a.
     - high
     - Every bank without a hit is written while hits arrive, with the lane
       of its phase, and its occupied bit alone says whether it holds one.
       The arrivals start at the first bank that neither holds a hit nor
       was taken. The gate enable comes from registers, and the tail
       pointer is gone.
     - every bench run, above all ``test=sustained`` (inputs drained and
       refilled in most cycles); run O4e
   * - M11
     - The age test of a waiting hit ran from the cycle counter through the
       pair node's selection into the queue's head registers, about
       1.25 ns short after the clock tree in run O3b and 1.376 ns in run
       O4a (``u_status.cycle[3]`` to
       ``u_order.g_queue[1].u_queue.second_time[8]``).
     - high
     - The queue tests every hit that can be at its head in the next cycle
       against the next counter value, from a copy of the counter one cycle
       ahead, and registers the result with the hit.
     - ``test=contract``, ``case=tests/cases/order`` and
       ``case=tests/cases/random1`` (each lost a hit without the wait, M4);
       a release one cycle late is seen by no bench run; run O4e
   * - M12
     - The first of the last node's three sort levels followed the
       selection in its cycle, 0.03 ns to spare in the synthesis estimate
       (``u_order.u_final.head[0][1]`` to ``stage1_data[0][10]``). With all
       three levels after the register, run O4b missed by 1.097 ns from
       ``stage1_data[3][19]`` to ``time_o[0]``.
     - medium
     - The first level is decided beside the selection from the four time
       orders that the lanes of each exchange can have, and only the
       decision is registered.
     - every model case and ``test=sustained`` (hits out of order changed
       candidates, M3); run O4e
   * - M13
     - In run O4b the timing script found ``K`` through the pair node's
       release test and a second 16-bit comparison to the queue pops, the
       upper nodes' output bound behind their selection, and the new head
       through a count of the taken positions and a sum. In run O4d the
       head update was the worst end, 0.036 ns short.
     - medium
     - The pair node compares the times that each position can hold beside
       the test against ``K``. The upper nodes register the keys that they
       did not release and compare them in the next cycle. The new head is
       selected by the taken bits.
     - every bench run; run O4e
   * - M14
     - Run 19 missed setup by 0.941 ns from the track input registers,
       fenced at the east pins, through the order check to
       ``u_regs.track_total`` across the die (``u_trk_in.trk_data_q`` to
       the track count).
     - medium
     - The order check's drop pulse is registered at the track input
       (commit 1ee61fa), so the path crosses the die from a register, and
       ``TRACK_DROP_COUNT`` takes a drop one cycle later; no output of the
       data path moves.
     - every bench run, which compares ``TRACK_DROP_COUNT`` with the
       model's count after the run; runs 21 to 23, where the path meets
       setup
   * - M15
     - Run 20 missed setup after the clock tree by 0.459 ns on the judge's
       path from an entry's mask through the vote, the choice and the window
       end to the live bits (``u_cluster.g_entry[30].mask_q[5]`` to
       ``u_cluster.live[33]``).
     - high
     - Every entry's registers take the seed with the batch of the cycle
       added, so the judge reads only registers (commit 85610e8), and the
       lane register holds the lanes by rank, so no rotation lies in front
       of the window compares (commit cba1ebf). The same seeds are chosen in
       the same cycles, so no latency moves.
     - the twelve bench runs, and a lock-step simulation of the former and
       the new clusterer that agreed on the chosen seed, the released entries
       and the head in every cycle (run once, as the commits say; it is not
       kept in the project); runs 21 to 23, where setup is met after the
       clock tree and, on run 23, on the routed layout

Review of the earlier judge
---------------------------

The earlier judge then had an independent review, given the requirements
and the specification from its start through Candidate buffer. Each finding
came with cases at the pins. We ran every case through the model and the
RTL, so the rows give what both do rather than what the text implies. The
scenarios are named as in the review case and in ``gen_cases.py
--requirements``, which judges each one by the requirements (run record
``runs/judge_review.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - A kaon on octants 0, 1, 2 and 7 at time t and octant 3 at t + 1 arrives
       in one cycle, and octant 7 sends 11 more hits at t. The train keeps
       ``K`` at t, so the hit at t + 1 reaches the history 12 cycles after
       the rest, and every seed at t completes by age with four octants. The
       model and the RTL give no candidate for trains of 10 hits or more.
       When octants 0, 1, 4, 5 and 6 add hits at t + 1 in the next cycle,
       both give two candidates of 13 and 8 hits for one cluster of 21.
     - high
     - Fixed in release 1.1 (commits 195ed23, ca4d82b). A seed's age
       advances only in cycles in which no hit with a time of at most seed +
       ``w`` waits in the order unit, and in held cycles. btag_order gives
       the earliest waiting time of its eight queue heads and six upper
       store heads, registered over two cycles (Order unit, Earliest waiting
       time). The order unit's part took 1,635 cells and the entries' age
       test 2,216. A candidate held past its write deadline is counted in
       ``CAND_DROP_COUNT``. A kaon whose fifth octant comes after ``W``
       hits of its window is not a candidate (J8).
     - ``case=tests/cases/review`` (trains of 8 and 12, a rising train);
       ``case=tests/cases/judge`` (trains of 10 and 14, and the split kaon as
       one candidate of 21 hits, which no timing variant of the model now
       moves); ``gen_cases.py --requirements`` passes them
   * - J2
     - 32 hits within 16 units arrive in batches of 8, 8, 8, 2 and 6. After
       the fourth batch 26 entries are taken, the release is held for the
       whole fifth batch although 6 entries are free, and the seed completes
       by age with 26 hits. The other 6 hits become a second candidate. The
       model and the RTL agree.
     - medium
     - Fixed in release 1.1 (commit ca4d82b). A lane register at the
       clusterer's input presents the last node's hits, and the clusterer
       takes as many as entries are free, counted from the ring's head and
       tail registers. The rest stay presented and the node holds until all
       are taken. The lane register adds a cycle before the history and about
       1,400 cells of lane rotation.
     - ``case=tests/cases/judge`` (one candidate of 32 hits);
       ``gen_cases.py --requirements`` passes it
   * - J3
     - Equal times across batches. Octants 0 and 1 send t, octants 2, 3 and
       4 send t + 5, t + 10 and t + 15, and octant 1 sends 11 more hits at t.
       Reading the window by time would give one candidate here but count
       hits twice in J1's split. The model and the RTL read it in release
       order: no candidate here, and two candidates with no shared hit in
       the split.
     - medium
     - The specification states the release-order rule (Clusterer). The
       loss is that of J1 and goes with its fix.
     - ``case=tests/cases/review`` (J3 scenario); ``gen_cases.py
       --requirements`` (miss)
   * - J4
     - A noise hit at t - 10 before an eight-octant kaon from t to t + 15
       (``w`` = 20). The noise hit is the earliest complete seed, and its
       candidate holds 7 hits, one of them noise, with a mean 5 units
       early. The kaon's hits at t + 13 and t + 15 are removed. The model
       and the RTL agree.
     - low
     - None in the RTL. The requirement asks for one candidate with five
       octants in the window, which this is. The specification states the
       earliest-seed rule and its effect on the mean.
     - ``case=tests/cases/review`` (J4 scenario); the requirement check
       passes
   * - J5
     - Every octant sends a hit in every cycle, in a 12-cycle pattern with
       12 candidates. Three candidates in two cycles put the judge behind,
       the release is held once a period, and the delay from the pins to the
       history grows from 22 to 33 cycles over 12 periods, in the model and
       the RTL alike. Over 16 periods the RTL drops 16 hits as full, where
       the model, whose merge tree stores have no limit, predicts none and
       accepts the case.
     - medium
     - Fixed in release 1.1 (commit 0f6e7d1) by a history of 48 entries at
       ``W`` = 32 with candidates still limited to ``W`` hits, sized for the
       kaon of ``W`` hits at the full rate (J7). The pattern needed 48
       entries at any ``W`` (L2), and 56 with the registered free count
       (F1). The clusterer grew from
       31,733 to 50,178 cells. Run 19's outline overflowed global routing
       over it (run 20), and an outline 1.06 times larger routes (run 21,
       ``runs/clusterer_placement.rst``).
     - ``case=tests/cases/review`` (12 periods);
       ``case=tests/cases/full_rate`` (40 periods, delay 22 cycles
       throughout in the model, no hit dropped in the RTL), which the RTL of
       f9cd7bd fails; ``gen_cases.py --requirements`` passes it
   * - J6
     - ``WINDOW`` cannot be set to 1.0 ns (7 is 1.05 ns), and the
       specification did not say what a write while running does.
     - low
     - None in the RTL. The specification explains why 7 is the least
       setting. The interface description already clamps writes to 7 to 20,
       and now says that ``WINDOW`` is written while ``run`` is low, since
       the clusterer and the matcher read it in every cycle.
     - ``case=tests/cases/review`` (a spread of exactly ``w`` gives a
       candidate and ``w`` + 1 none, with ``WINDOW`` written as 31 and
       stored as 20); ``test=tables`` (clamp). A write while running is not
       tested.

Review of the judge fixes
-------------------------

The fixes of J1, J2 and J5 (a seed ages only while no waiting hit can join
it, a lane register that releases as many hits as entries are free, and a
deeper history) had an independent review before their RTL was written. The
review was given the requirements and the specification's Order unit and
Clusterer sections with the model, and ran its cases at the pins through the
model under every timing variant. It also worked the J1 to J6 scenarios, a
train at the end of a window, ``WINDOW`` at 7 and 20, the queue and store
limits, a candidate of more than ``W`` hits, equal times with a partial
release, the free count and the age of ``E`` without finding a fault. The
history depth of the first row is the one that the specification now gives.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - J7
     - Kaons of 32 hits, a hit on every octant in every cycle, one kaon every
       four cycles. With 40 entries a kaon's 32nd hit enters with seven hits
       of the next kaon, its seed completes at 32 hits and is judged in the
       next cycle, whose batch finds one free entry. The release is held
       once a kaon and never catches up: over 120 kaons the delay from the
       pins to the history grows from 28 to 145 cycles and 84 candidates miss
       their write deadline. Clustered traffic of 5 to 24 hits at 0.53
       candidates a cycle held the release in 77 of 3,000 cycles.
     - high
     - A history of ``W`` + 16 entries, derived from the kaon of ``W``
       hits, and at least 48 for J5 (Clusterer, Lane register and history
       depth). The model then holds no cycle in either pattern.
     - ``case=tests/cases/full_rate`` (40 such kaons after the sustained
       full-rate pattern); ``gen_cases.py --requirements``, which lists the
       scenario as missed with 40 entries
   * - J8
     - A kaon on octants 0, 1, 2 and 7 at t and octant 3 at t + 1, behind a
       train of 29 or more hits at t on octant 7. Octant 3's hit is the 33rd
       of the first seed's window, which completes at 32 hits with four
       octants, and every later seed holds fewer. No candidate is formed and
       nothing is counted, although the specification said that a kaon
       behind a train is never lost unseen. (Which seed wins here depends
       on the release order of the equal times, so the bench case moves the
       train to t + 1 and the fifth octant to t + 2.)
     - medium
     - None in the RTL. No window of the last ``W`` hits, as the
       requirements define the compare, holds five octants here, and a
       count of such seeds would also count every long noise train. The
       specification states the rule with this example.
     - ``case=tests/cases/judge`` (behind a train of 29 no candidate, and
       behind 28 one candidate of 32 hits); the model's variant that
       releases equal times in the other octant order
   * - J9
     - Octants 0 to 3 at t in cycle 0 and octant 4 at t + 1 alone in cycle
       k. The contract as written allowed any k, but from k = 17 the seeds
       complete by age before the fifth hit arrives, and no candidate is
       formed.
     - low
     - The input contract bounds a kaon's hits to ``D`` cycles after its
       earliest hit, apart from the later hits of a train that had begun by
       then. A later hit joins only seeds that are still incomplete.
     - none in the bench, since the case lies outside the contract; model
       runs of the review
   * - J10
     - ``run`` low or a core reset while the lane register holds hits. The
       specification named neither the lane register, the ages nor the
       registers of ``E`` among what is cleared, and a stale hit could enter
       the emptied history once ``run`` rises.
     - low
     - The specification names them (Clusterer), and the RTL clears them.
     - ``test=resets`` and the random runs, which start each case after
       ``run`` low; the four-state reset simulation

Review of the merge tree with headroom
--------------------------------------

The merge tree with spare lanes below the last node (pair nodes of four
lanes, upper nodes of eight) was reviewed before its RTL was written, by two
reviewers who had only the requirements and the specification. One worked
the function through a cycle model of its own written from the
specification, the other the latency, timing, size and floorplan. They
found the out-of-step traffic that the change was made for cured at every
``W``, the waiting-hit count of that traffic exact at 7 + ``W``/8, ``K``,
ties and bounds safe, no deadlock between holds, and the fixed latency of 93
cycles kept with the order unit one cycle longer.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - Kaons of 48 hits at eight hits a cycle, the four octant pairs of each
       kaon in one of the 24 time orders in turn. With last-node stores of
       24 banks a full last store held an upper node, whose own earliest
       hits then stayed in its output register while the other input could
       not go on without them. The last node released 6 hits in a cycle,
       the shortfall was never made up, and a queue dropped a hit as full at
       cycle 936.
     - high
     - Last-node stores of 32 banks, taken while 24 or fewer hold a hit
       (Order unit, Merge tree).
     - ``make bench_w48`` (cases ``lex24_w48`` and ``pair_order_w48``,
       which drop 8 and 41 hits in the model with 24 banks);
       ``case=tests/cases/full_rate`` (80 kaons of 32 hits in random pair
       order)
   * - H2
     - The hold was not defined: whether a store's count is read at the
       start of the cycle, what it counts and which registers stall. One
       reading overflowed an upper store (20 hits in 16 banks), another put
       a selection on the pop path, and the results of the two readings
       differed on the same traffic.
     - medium
     - A node moves only while every store above it held no more than its
       take limit at the start of the cycle, else its registers hold and it
       pops nothing. The model and the RTL follow the same rule, and its
       path is in the Timing list.
     - the model's check of every case; ``runs/order_headroom.rst`` (a
       lex24 case on the RTL matched the model's holds, 24 upper-node
       holds, last store at 26)
   * - H3
     - The waiting-hit limit of 13 rules out a kaon of 48 hits whose
       octants start one cycle apart, which the contract's ``D`` allows,
       and at ``W`` = 48 with octants 4 cycles apart the queues reach 16.
     - medium
     - None to the depth: the testbench fixes the queue at 16 hits, which
       the limit of 13 and three cycles of a full pair node need. The
       contract says what the limit admits (in-step kaons of ``W`` hits at
       every ``W``, and octants k cycles apart while ``W``/8 + k is at most
       6).
     - ``gen_cases.py`` counts the waiting hits of every case (13 at most;
       both cases at ``W`` = 48 reach 13)
   * - H4
     - A train of one time on one octant for about 290 cycles held ``K``,
       so a kaon behind it reached the history 284 cycles late. Its
       candidate was written 319 cycles after its first hit, which the 8-bit
       stamp reads as 63, and it left 349 cycles after that hit, uncounted
       and without tracks. A hold of over 512 cycles also made a quiet
       octant's hit read as late.
     - high
     - The contract bounds how far a hit can trail: no hit is earlier than
       a hit that arrived 128 to 255 cycles before it, so a held candidate
       is written within the stamp's range and one that misses its deadline
       is dropped and counted (Input contract).
     - ``gen_cases.py`` checks the bound on every case (the largest trail
       is 28 cycles); none in the bench, since the case lies outside the
       contract
   * - H5
     - Neither ``K`` nor the latest accepted time was said to clear when
       the last reference lapses. Kept across a gap of 600 cycles, the old
       time would read as later than the new hits, which would be dropped
       as late.
     - low
     - The RTL clears both when no reference is valid, and by reset and
       ``run`` low. The specification now says so.
     - ``case=tests/cases/gaps`` (gaps of 600 and 1,100 cycles)
   * - H6
     - The cells grow to about 142,500, which is 58% over the planned
       90,000 and near the 150,000 that the sign-off command fits in one
       level, and cells at placement reach about 1.8 mm2 against 1.0 mm2.
     - high
     - None in the design: the spare lanes are what the full rate needs.
       Synthesis gives 154,043 cells. The die area and utilization stay
       open (``signoff/pending``).
     - synthesis (``runs/order_headroom.rst``)
   * - H7
     - The floorplan was not redone: at 60% the order unit needs about
       1.12 mm2 where the band west of the clusterer's column gives about
       1.01 mm2, which also holds the inputs and the calibration pipelines.
     - medium
     - The layout runs of the grown design (``runs/order_layout.rst``).
     - the layout runs
   * - H8
     - A history of ``W`` + 16 entries at ``W`` = 16 holds the release for
       small candidates at one a cycle and drops hits as full.
     - medium
     - The history holds at least 48 entries, now 56 (rows L2 and F1).
     - ``make bench_w16``
   * - H9
     - The timing estimates of the new node shapes (0.3 and 0.2 ns) read as
       typical-corner figures, and the pair node was said to need 20
       comparisons where the rule needs 19 and 8 against ``K``.
     - low
     - Synthesis figures replace the estimates, and the count is corrected
       (Order unit, Timing).
     - synthesis (+0.03 ns estimate, ``runs/order_headroom.rst``)
   * - H10
     - Stale figures: the channel height of an earlier outline, two bases
       of the die-area goal, and burst and history delay figures of the
       shorter order unit.
     - low
     - Recomputed from the present outline and the model of the present
       order unit.
     - the model; ``case=tests/cases/burst``

Review of the registered free count
-----------------------------------

The clusterer's free count became a register, loaded a cycle ahead from the
head before the judge and the tail after the insertion, with a history of
eight more entries, because the loop from the judge through the free count
to the entries missed setup on every layout. The change had one independent
review before it was laid out, given the requirements, the specification
and the change. It compared the changed model with the released one on
periodic and random traffic at ``W`` = 16 and 24, and ran the clusterer
alone in about 70 runs of 20,000 cycles at ``W`` = 16, 32 and 48, with
random ``run`` drops and resets, checking every cycle that no live slot is
written, that no more hits are taken than slots are free, and the totals
tree's sums at ``W`` = 48. None of these checks failed. A full ring and a
free count of 0 were never reached there, so that branch rests on the
argument that the head only moves forward inside the live run. The random
comparisons at ``W`` = 32, 40 and 48 did not finish.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - At ``W`` = 24, with a history of 48 entries, sixteen kaons of 6, 5,
       5, 6, 7, 6, 7, 6, 13, 24, 8, 5, 5, 13, 6 and 6 hits in every sixteen
       cycles at eight hits a cycle hold the release once in about 17
       cycles: over 60 periods 28 hits are dropped as full and 952 of 960
       candidates are found, where the released free count held nothing.
     - medium
     - The history holds the larger of ``W`` + 24 and 56 entries (Clusterer,
       Lane register and history depth); with 56 the pattern holds nothing.
     - the model only; no bench runs ``W`` = 24
   * - F2
     - The review case ``isolated kaons, a seed in every entry`` sent 48
       kaons, which seed only 48 of 56 entries.
     - low
     - It sends as many kaons as the history has entries.
     - ``case=tests/cases/judge``
   * - F3
     - Figures and sizes of the 48-entry history were left in the README,
       this table, the case generator and the specification, and the
       specification gave the totals tree a padding that the RTL does not
       have.
     - low
     - The texts give the sizes and figures of the 56-entry history.
     - reading
   * - F4
     - Nothing in the bench checks that the clusterer never writes a live
       slot, so a wrong free count would show only as wrong candidates, and
       only where the ring fills.
     - low
     - An assertion in the clusterer checks that no slot is written while
       live, and the burst case's second burst holds the release, which no
       case did before. A count that ignores the cycle's insertion and one
       that is always eight passed every run of the bench before and fail
       the burst run now.
     - ``case=tests/cases/burst`` (5 held cycles in the model); every bench
       run of the RTL for the assertion
