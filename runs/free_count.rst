Run 34: the clusterer's free count as a register
================================================

Every layout of release 1.1 missed setup at the slow corner on the loop
between the clusterer's judge and its entries. The judge reads the entries
and moves the ring's head, and in the next cycle the free count, taken from
the head and tail, decided the taken lanes that every entry's update reads.
On run 30's repaired layout the two paths of that loop added up to less
than zero at 38 of the 48 entries, down to -0.64 ns
(``runs/clusterer_lane_count.rst``), so no clock skew could close it.

Change
------

The free count is now a register. At the end of each cycle it is loaded
from the head as it stood at the start of the cycle and the tail after the
cycle's insertion, so entries that the judge frees in cycle c are counted
free from cycle c + 2 (specification, Lane register and history depth). The
count never exceeds the entries free, and the entries' update starts from
registers. The later reuse costs eight entries, so the history holds the
larger of ``W`` + 24 and 56, 56 at ``W`` = 32. The change had an
independent review before its layout (design review, rows F1 to F4), which
raised the floor from 48 to 56 for a mix of small kaons and one kaon of 24
hits at ``W`` = 24.

Checks of the RTL, run and not run:

- Synthesis at ``W`` = 32: 160,826 cells against 156,102 on main before,
  with 0.17 ns to spare by the synthesis estimate.
- The sign-off bench (``signoff run --only design,bench``), 16 of 16 runs
  passed, and ``make bench_w16 bench_w48 four_state run_edge`` passed.
  The sign-off command's mutant and coverage checks were not run on this
  RTL; CI runs them.
- The model gives every committed case unchanged but ``burst`` and
  ``judge``, which were regenerated (``gen_cases.py --check``, all 17
  cases).
- A copy with the history at ``W`` + 16 = 48 entries failed the bench in
  two runs::

    fail run/test=random,case=order,next=out_of_step: BENCH FAIL 139 errors
    fail run/test=random,case=burst,next=full_rate: BENCH FAIL 285 errors

- No committed case held the release with the new depth, so a wrong free
  count survived the bench: a copy whose count ignored the cycle's
  insertion passed all 16 runs. The burst case's second burst is now 22
  cycles long and holds the release for 5 cycles in the model, and its
  check requires a hold. On it both that copy and one whose count is always
  eight fail in the burst run, by the new assertion and, with the
  assertion taken out, by wrong candidates::

    %Error: btag_cluster.sv:286: Assertion failed in btag_tb.dut.u_cluster:
        slots 000000000ff000 written while live fffffffffe0fff
    BENCH FAIL 6 errors ... candidate 00000f757e052fa8, expected 00000f757e052f99

Layout
------

Run 34 is the flow of main with eight threads on the new netlist, from a
new placement (seed 1) in the outline of 3,539.48 x 2,154.24 um. Its first
attempt placed with the clusterer's regions still counting 48 slots, so
the eight new entries were left out of the column: global routing
overflowed (11% of the die over its tracks, up to 162% near (1,449, 497)
um) and the stage stopped. With the slots counted from the registers
(2abeac5) the column runs from x 1,274.2 to 2,166.7 um. The repair of the
routed layout then stopped at the reset port step on an antenna load
buffer whose output drives nothing (8efd7ac), and was run again.

===========================  ====================  =====================
stage                        run 30 (main before)  run 34
===========================  ====================  =====================
cells (synthesis)            154,850 (frozen)      160,826
clock tree latency           4.91 to 5.80 ns       5.58 to 6.38 ns
global route, WNS            -1.054 ns             -0.775 ns
global route, over capacity  n/a                   12% of the die, to 145%
detailed routing             0 violations          0 violations, 1,174 s
routing, WNS                 -1.107 ns             -0.269 ns
after the repair, setup      -0.750 ns (295)       -0.366 ns (81)
after the repair, hold       +0.026 ns             +0.018 ns
slew pins over the limit     0                     8 (clock pins)
utilization at placement     39.6%                 41.3%
===========================  ====================  =====================

WNS and endpoint counts after the repair are the CI's slack check
(``make slack CHECK_STAGE=fix/final``) on the repaired layout; the others
are the flow's reports of each stage. The supply check passed, the open
tool's antenna check found 0 violations on 261,868 nets, the equivalence
check ended EQUIVALENT, the scan shift passed through 9 chains, and the
early sign-off run passed on the placed DEF.

No failing endpoint lies in the clusterer any more. By
``scripts/failing_groups.tcl`` the 81 endpoints fall in these groups::

    HIST 30 u_order.g_queue[].u_queue.head_time <- u_order.g_queue[].u_queue.head_time[][]$_DFFE_PP_
    HIST 34 u_order.u_last.g_input[].g_bank <- u_order.u_last.head[][]$_DFFE_PP0P_
    HIST 7 u_order.g_queue[].u_queue.head_stamp <- u_order.g_queue[].u_queue.head_time[][]$_DFFE_PP_
    HIST 4 g_octant[].u_calib.product_base <- g_cal[].u_cal.rdata1[]$_DFFE_PP_

and five single ones, among them two recovery paths from ``test_mode``. By
``scripts/ring_loop.tcl`` the worst slack from the ring registers into an
entry is now +0.059 ns (entry 31) and from an entry back to the ring
+0.056 ns (entry 49), over all 56 entries.

The repair's first round ended at -0.174 ns by its own estimate, and the
last round's slew repair took setup from -0.223 to -0.358 ns while 8 clock
pins stayed over the 0.5 ns limit, by up to 0.076 ns. They are the loads
of ``clknet_3_0_0_core_clk``, ``clknet_10_47_0_core_clk`` and two other
tree nets, whose clkbuf_8 drivers the repair leaves without a second driver
because one costs setup. Detailed routing took 1,174 s against about 300 s
on run 30, since its violations fell slowly from 72,843, over 67 optimization
iterations in all the stage's router calls, so the CI's layout steps take about 20 minutes longer.

The project's clock check on run 34's final layout (``make clock_tree``)
reads a core_clk skew of 1.256 ns at the slow corner, 0.728 ns at the
typical and 0.467 ns at the fast one, in both modes, against 0.763 ns on
run 30's tree.

The CI of a clean clone of f999df4 (``make ci THREADS=8``) ended 18
passed, 0 failed, in 61 min 57 s, beside the ECO below, the clock checks
and an extraction trial. Its routed DEF equals run 34's byte for byte.

Sign-off of run 34
------------------

``make btag_signoff SIGNOFF_FLAGS=--record`` on the CI's build of f999df4
ran every check of the sign-off command in about 135 minutes and ended
SIGNOFF FAIL with 24 checks passed, DRC, LVS, antenna, crossings,
equivalence, IR drop (1.01%) and the gate-level simulation among them
(``runs/signoff_run34.txt``)::

    FAIL  electrical   17 of 19 items passed, 2513 s
            fail slew/func/ss_100C_1v60: 11 pins over; worst load_slew402490/A 0.6161 ns (at most 0.5)
    OPEN  slack        47 of 48 items passed, 2528 s
            fail setup/func/ss_100C_1v60: -0.36494 ns (at least 0), u_order.g_queue[6].u_queue.head_time[0][6]
    FAIL  clocks       15 of 16 items passed, 4516 s
            fail port_skew/func/ss_100C_1v60/core_clk: 0.81054 ns (at most 0.5); 124 of 375 port registers over

The electrical check finds the 8 clock pins of the flow's slack check and
three more pins, two of them at 0.616 ns on repair buffers that the flow's
timer reads under the limit; why the two timers differ there was not
examined. The port skew follows from the tree's skew. Both items got
pending rows after the run, which had read the rows of f999df4.

Kit-update ECO (E34)
--------------------

``make eco`` with four threads on run 34's final layout swapped 566 banned
cells and changed 1,237 instances (0.48%, ``scripts/eco_changes.py``),
with no banned cell left in the DEF. By the flow's timer under the
release's capacitance it starts at -0.606 ns on 2,221 endpoints and ends
at -0.808 ns on 2,662, hold +0.022 ns and 10 pins over the slew limit. On
run 30 the same ECO ended at -0.992 ns on fewer endpoints, since the
clusterer's loop was its worst part there. The sign-off command was not
run on E34.

Open after this run: setup in the order unit (the queue head registers and
the last node's banks), the 8 clock pins over the slew limit, which need a
mend in the tree, and the route time.
