Runs 32a to 32c: the clusterer's entry update with the lane count last
========================================================================

Run 30 misses setup by 0.75 ns on paths from the clusterer's ring
registers (``head``, ``tail``, ``rest``, ``live``) and lane registers to
the entries' ``end_q``, ``voted_q``, ``count_q`` and ``complete_q``. On
run 30's repaired layout the worst path spends about 3.8 ns from ``head``
to the lane count (gap, free count, hold and ``taken``), about 2 ns on the
broadcast across the column, and 2.2 ns in the entry: the run length of
the taken members, the count adder, ``window_last`` and the vote. For 38
of the 48 entries, the worst slack from the ring into the entry's
registers and the worst slack from them back to the ring add up to less
than zero, down to -0.64 ns at entry 22 (``scripts/ring_loop.tcl``, the
flow's timer at the slow corner). Moving the clock of a whole entry or of
the whole ring leaves such a sum as it is, so the logic after the lane
count has to shrink.

The form tried
--------------

Each entry forms, from its registers and the lane registers alone, its
count, end pointer and full flag for every possible batch, and the vote
as the lane whose hit brings the mask to five octants. The ring logic
decodes the lane count once as a one-hot, and the entry takes its values
by a one-hot select. A new seed's size is kept one-hot too, so that an
inserted entry's end pointer is a choice of constants, and ``insert`` is
the taken bit at the slot's distance from the tail. Where the lanes that
join a seed are not a run from lane 0 (a state that the ring never
reaches), the form still gives the old result, since the old run length
decodes a thermometer.

The patch is ``clusterer_lane_count.patch`` (against 659c193, with the
layout's netlist taken from the RTL as it stands and without the track
drop mend in the repair). It is not part of the build.

Checks of the form, run and not run:

- The bench (``make bench``): the design, bench and coverage checks
  passed (14, 16 and 3 items). The mutant check was stopped before it
  ended.
- Yosys ``equiv_make``, ``equiv_simple``, ``equiv_induct`` and
  ``equiv_status -assert``, register for register against the RTL of
  main, with intermediate names hidden and without ``-undef``: it ended
  with exit status 0 at ``W`` = 16, 32 and 48 (66, 62 and 84 min, one
  thread each, run quiet, so the counts of proven equivalences were not
  kept; a first run had proven about 3,250 of 4,532, 4,583 and 5,649 with
  none failed when it was stopped). A copy with one wrong step term failed
  122 equivalences in the same check. With ``-undef`` a reduced check
  failed on bit 0 of the seed count, so the form can give X where the old
  one does not; the four-state check was not run.
- The benches at ``W`` = 16 and 48 and the sign-off command were not run.

The equivalence script at ``W`` = 32 follows, run as ``yosys -q -s``.
``old.sv`` and ``new.sv`` hold the module before and after the patch,
renamed ``cluster_old`` and ``cluster_new``, and ``cg.sv`` declares
``btag_clock_gate`` as a black box::

    read_slang cg.sv old.sv new.sv -G W=32 --top cluster_old --top cluster_new
    proc; opt_clean
    setattr -mod -unset top cluster_old cluster_new
    flatten cluster_old cluster_new
    memory -nomap
    opt -fast
    select -set old_keep cluster_old/t:$*dff* %x:+[Q] cluster_old/t:$mem_v2 %x:+[RD_DATA] %u cluster_old/x:* %u cluster_old/w:insert %u cluster_old/w:* %i
    select -set new_keep cluster_new/t:$*dff* %x:+[Q] cluster_new/t:$mem_v2 %x:+[RD_DATA] %u cluster_new/x:* %u cluster_new/w:insert %u cluster_new/w:* %i
    rename -hide cluster_old/w:* @old_keep %d
    rename -hide cluster_new/w:* @new_keep %d
    async2sync
    dffunmap
    equiv_make cluster_old cluster_new equiv
    hierarchy -top equiv
    equiv_simple
    equiv_induct
    equiv_status -assert

Layout
------

Runs 32a and 32b used eight threads from a clean clone with the patch
applied, the flow of main unchanged otherwise, and differ only in the
placement seed.

==========  ===========  ==========================  ============  ==========  ===============  ========
run         cells        clock tree (latency)        global route  routing     after repair     hold
==========  ===========  ==========================  ============  ==========  ===============  ========
31 (main)   154,850      joined, 4.91 to 5.80 ns     -1.054 ns     -1.107 ns   -0.750 ns (295)  +0.026
32a seed 1  179,752      joined, 4.98 to 5.75 ns     -0.807 ns     -0.606 ns   -0.541 ns (606)  +0.075
32b seed 2  179,752      joined, 4.96 to 5.79 ns     -0.928 ns     -0.590 ns   -0.967 (1710)    -0.175
32c         (32b)        (32b)                       (32b)         (32b)       -0.535 ns (209)  +0.074
==========  ===========  ==========================  ============  ==========  ===============  ========

Run 32b's repair ended at -0.967 ns on 1,710 endpoints, with hold missed
by 0.175 ns at the fast corner on 120 endpoints (a hit input's register
the worst) and by 0.379 ns at the slow corner on 32 (scan inputs), and 6
pins over the slew limit. Its rounds lost setup: the first started at
-0.534 ns and ended at -0.740 ns by the flow's estimate, and the second
ended at -0.956 ns. The first round put clkbuf_8 repeaters on two routed clock
nets near the tree's root (``clknet_1_0_0_core_clk`` at 0.665 ns of slew,
routed 2.6 times its span, and ``clknet_6_3_0_core_clk`` at 0.623 ns),
which delay half of the tree against the other half. Run 32c repaired
run 32b's routed layout again with that repeater rule switched off in a
copy of the flow (the detour limit in ``size_slow_drivers`` raised from 2
to 1000; clock nets over the limit then get a second driver where the
slack allows): its first round kept -0.534 ns, now on 172 endpoints,
and the slack check read -0.535 ns on 209 endpoints and hold +0.074 ns,
but 6 clock pins stayed over the slew limit (by up to 0.165 ns), among
them the two root nets. So the repeaters cost the setup, and the root
nets' slew needs a mend in the tree itself. The repair first stopped in
run 32b at the step that moves chain ends off synchronizer stages, since
hold repair had put a delay buffer on ``scan_out[6]``; that step now
follows delay buffers too (8c5681a).

Cells are synthesis's count of the layout's netlist. Global route and
routing give the flow's worst core_clk slack there (LPN-0116 and the
routing stage's report), and the repair column the CI's slack check on
the repaired layout, with the failing endpoints in brackets. Hold is the
same check's at the fast corner. Run 32a's global routing peaked at 140%
near (1,670, 593) um with 13% of the die over its tracks, and detailed
routing ended with no violation in 294 s.

Run 32a gains 0.21 ns of worst slack on run 30 but fails twice as many
endpoints, and its misses no longer lie only in the clusterer. Counted by
endpoint and start register, indices folded, with the flow's timer on the
repaired layout (``scripts/failing_groups.tcl``, the largest groups)::

    HIST 81 u_order.u_last.g_input[].g_bank <- u_order.u_last.head[][]$_DFFE_PP0P_
    HIST 62 u_cluster.g_entry[].mask_q <- u_cluster.live[]$_DFF_PP0_
    HIST 46 u_cluster.live[]$_DFF_PP0_/D <- u_cluster.g_entry[].voted_q$_DFF_P_
    HIST 46 u_cluster.g_entry[].end_q <- u_cluster.rank_time[][]$_DFF_P_
    HIST 45 u_cluster.g_entry[].mask_q <- u_cluster.head[]$_DFF_PP0_
    HIST 39 u_cluster.g_entry[].voted_q$_DFF_P_/D <- u_cluster.rank_time[][]$_DFF_P_

The loop did not gain. By ``scripts/ring_loop.tcl`` the worst slack into
the entries rose by 0.22 ns on average over the 48 entries (worst -0.44
against -0.75 ns), and the worst slack back to the ring fell by 0.34 ns
(worst -0.37 against -0.16 ns), so that 43 entries have a negative sum,
down to -0.57 ns, against 38 on run 30.

The worst path now runs from a lane register through the window compare
and the fifth-octant logic to ``voted_q`` (8.1 ns of data path, launched
at 6.28 ns of clock latency). The form costs 23,650 more cells than
main's RTL synthesizes to (156,102, so 15%), in the column that already
sets the outline.

Result
------

The form was not taken into main. It leaves setup at -0.54 ns on the
installed kit, to which the release's capacitance adds about 0.24 ns, its
equivalence with the RTL holds in two-valued logic only, and it grows the
design by 15%
against a die-area goal that is already 41% over. The lane count arriving
last did shorten the paths into the entries, but the paths from the
entries back to the ring lost as much in the larger layout, and the loop's
margin stayed negative. An exact rewrite of the entry update therefore
does not close the clusterer. Closing it needs a change of the
clusterer's timing (for example the judge working one cycle behind the
entries, or the lanes compared a cycle ahead of their insertion), which
changes its latency or its hazards and goes through review before its
RTL.

Run 32 is the CI of a clean clone of a584629 (main, 18 passed, 0 failed,
32 min 54 s): its slack check read run 30's figures exactly (-0.750 ns,
295 endpoints, hold +0.026 ns).
