Run 18: the repair stage's clock and reset repeaters, and release 1.0
=====================================================================

Run 17's whole sign-off run left three misses that start in the repair
stage on the routed layout (``track_inputs.rst``):

- the gated branch ``clknet_2_1_0__000815_``, whose clkbuf_4 drives one
  clkbuf_8 267 um away over a route of 1,038 um (3.8 times the pins' half
  perimeter), 1.108 ns of slew and 1 ns of late clock at seven registers;
- long clock nets that a clkbuf_8 drives, which the repair stage cannot
  size further, since it leaves out the drive-16 cells that the kit update
  bans (``clknet_12_4_0_core_clk`` 0.558 ns, ``clknet_4_2__f__000804_``
  0.540 ns);
- the ``core_rst_n`` wire from the south pin to the synchronizer and the
  test-mode mux at the reset tree's centre, which the design repairs after
  placement had turned into 17 buffers strung
  over about 3.5 mm of wire (from the pin north to 248 um, back south to
  19 um, east to x = 2,026 um, north and back west), 4.8 ns from the pin to
  the mux in the ECO. In the shift mode the tree's whole budget starts at
  the pin, and the ECO missed recovery by 0.123 ns there.

Trials
------

Each trial below except 18p ran the repair stage, fill and GDS (``make
finish gds``, eight threads) on a copy of run 17's routed database, so the
placement, the clock tree and the routing are run 17's. The figures are
sign-off's slack and electrical checks alone (``signoff run
signoff/btag.toml --only slack,electrical``) at the slow corner for setup
and slew and the fast one for hold.

======  ============================================  =========  =========  ===========
trial   repair stage                                  setup      hold       slew pins
                                                                            over 0.5 ns
======  ============================================  =========  =========  ===========
17      run 17 (commit 81d3301)                       +0.047     +0.042     12
18a     clock repeater on a net routed over twice     +0.047     +0.042     10
        its pins' half perimeter
18b     18a and the reset port repeaters              +0.047     +0.042     13
18c     18b and second clock drivers                  +0.072     +0.026     10
18e     18c with the repeaters in order, the loads    +0.066     +0.004     4
        split at their widest gap, and each second
        driver kept only within the slack margin
18g     18e and register clock leaves aimed at        +0.091     +0.006     4
        0.24 ns (branch leaf)
======  ============================================  =========  =========  ===========

Setup and hold are in ns. Every trial passed all 48 slack items.

- **18p** put the reset port repeaters into the placement stage instead,
  after the port buffers. From the same scan-stitched database, the clock
  tree came out with 3,243 core_clk buffers against run 17's 4,206, and
  after detailed routing the router's timer read -1.118 ns (TNS -82.6 ns)
  from ``u_trk_in.trk_data_q[6]`` to ``u_regs.track_total[12]``, with the
  launch clock 0.64 ns later than the capture. The run was stopped in the
  repair stage, and the repeaters went into the repair stage, where they
  leave the placement and the clock tree as they are.
- **18a** mends the detoured branch: one clkbuf_8 halfway between the
  driver and its loads, after which the net reads 0.367 ns in the stage's
  own timing. A net whose route is long only because its loads are far
  apart gets no repeater, since run 17t's repeater on such a net added
  0.83 ns of latency to the registers below it and cost 0.092 ns of setup.
  The clock check on 18a (``--only clocks``, 44 min) left the same seven
  register clock pins at 193.25 ps at the typical corner as run 17, on the
  leaf ``clknet_leaf_2113_core_clk``.
- **18b** took out the 17 repair buffers and inserted three buf_8 repeaters
  on the straight path north from the pin's buffer. The script inserted them
  from the loads towards the pin, but each insertion leaves the net on the
  loads' side, so the chain came out in reverse: the repeater meant for
  260 um drove 891 um of wire to the reset pins, which read 0.528 ns, and
  the repair stage buffered the unkept first segment again. The script now
  inserts them from the pin towards the loads and keeps every net and
  repeater of the chain from later repair, and it fails if the chain it
  finds is not the one it built.
- **18c** gave a second driver of the same cell, beside the first and on
  the same input net, to each clock net still over the stage's 0.4 ns aim
  after sizing, for the loads on the far side of their median. 16 nets got
  one. ``clknet_12_4_0_core_clk`` found no free site near its driver, and
  on ``clknet_4_2__f__000804_`` the second round added a repeater to the
  first driver's half, after which its leaves read 0.586 ns. A median split
  would also part the two southern loads of ``clknet_12_4_0_core_clk``,
  which stand about 150 um apart, and join one of them to the northern load
  about 620 um away.
- **18e** splits the loads at the widest gap between them along the longer
  axis, places the second drivers after every resize, and takes each one
  out again where the worst setup or hold slack falls below the stage's
  margin. 15 second drivers stayed in the first round and one in the
  second, and the one of ``clknet_12_5__f_core_clk`` was left out for its
  slack in both. ``clknet_12_4_0_core_clk`` found
  no free site within 46 um of its driver and keeps its four pins at
  0.558 ns. The hold slack of +0.004 ns is a scan path between two gated
  branches (``u_cluster.g_entry[9].stamp_q[4]`` to
  ``u_cluster.g_entry[8].stamp_q[0]/SCD``).
- **18f** held every clock leaf that drives register clock pins to 0.24 ns
  at the slow corner (on run 17 the seven pins read 0.319 ns slow for
  193 ps typical, so 150 ps is about 0.248 ns slow). The stage found no
  larger cell that fits beside ``clkbuf_leaf_2113_core_clk``, and left its
  second driver out for the setup slack it cost; three other leaves got
  second drivers. The trial was stopped after its first round and is not
  in the flow.
- **18g** is 18f with a leaf's second driver allowed to cost up to 0.1 ns
  of setup, which the sizing in place that follows is left to win back
  (branch leaf, commit eff7309). ``clknet_leaf_2113_core_clk`` got a second
  driver for six of its seven loads, and leaves 5, 43 and 56 got one each.
  Sign-off's slack checks pass with setup +0.091 ns and hold +0.006 ns, and
  the same four slew pins remain. The highest register clock-pin slew at
  the typical corner reads 134 ps (``u_cluster.total_mask[5]``), from a
  script that times sign-off's typical parasitics of the trial in the
  router's timer; the same script read 193.9 ps on 18a, where sign-off's
  clock check read 193.25 ps. Sign-off's clock check on the trial
  (``--only clocks``, 93 min at low priority beside the release run)
  passed all its slew, skew and tree items; it ended FAIL only on the
  pending row of the seven pins, which the trial no longer needs. Its ECO
  (``make eco``, then sign-off's slack and electrical checks) misses setup
  by 0.134 ns at four endpoints (``u_cluster.head[4]`` to
  ``u_cluster.select_time[7]``), against 0.075 ns for 18e's ECO, with the
  same 13 slew pins; the same script reads 149.7 ps at the typical corner
  on its clock pins. The trial came after the release run had started, so
  it is not in release 1.0.

The ECO on 18e
--------------

The ECO stage (``make eco``) on 18e's final database, with its checks
(``make eco_checks``) and sign-off's slack and electrical checks on it
(``signoff run signoff/btag_eco.toml --only slack,electrical``):

======================================  ==================  ==================
figure                                  ECO on run 17       ECO on 18e
======================================  ==================  ==================
banned instances swapped                496                 495
changed instances                       964 (0.69%)         979 (0.70%)
stage's own setup WNS, TNS              -0.127, -0.465 ns   -0.068, -0.095 ns
sign-off setup, slow                    -0.038 ns (2)       -0.075 ns (2)
sign-off recovery, shift, slow          -0.123 ns (9)       met
sign-off hold, fast                     +0.034 ns           +0.031 ns
pins over 0.5 ns, slow                  26                  13
pins over 0.5 ns, typical               2                   0
======================================  ==================  ==================

The ECO finds the planned repeaters on ``core_rst_n`` and keeps them, and
the recovery miss in the shift mode is gone. All 13 slew pins are on clock
nets, which the ECO keeps as frozen: the four loads of
``clknet_12_4_0_core_clk`` at 0.626 ns and nine pins of gated branches at
0.507 to 0.533 ns. The setup miss moved to ``u_cluster.head[3]`` to
``u_cluster.select_time[7]`` and was not traced further.

The pending rows were restated from these figures (commit 872954b) before
the release run.

Not done
--------

- The clock check was not run on 18e before the release run; 18a's seven
  register clock pins on ``clknet_leaf_2113_core_clk`` are carried in the
  pending rows of both levels. Trial 18g mends them but is not in the
  frozen flow, and its ECO misses setup by more than 18e's.
- The hold slack of 18e's frozen layout (+0.004 ns) leaves no margin; the
  repair stage's own timing read +0.023 ns there.

The release run
---------------

Release 1.0 is commit 872954b. On a fresh clone of it, with an empty
build folder and HOME, one command built and signed off both levels::

    make -j3 -k signoff eco_views SIGNOFF_FLAGS=--record

It started at 10:48 and rebuilt synthesis, the flow to GDS and views, the
project's own checks, the equivalence proof, the ECO and its views, and
ran the sign-off command on each level, one whole run at a time. The
synthesized netlist, and the frozen and ECO DEFs, are identical to those
of run 17 and trial 18e (same checksums), so the trials above are the
release's layout.

The frozen level (``signoff run signoff/btag.toml --record``, eight jobs,
90 min)::

    PASS  slack        48 of 48 items passed, 1074 s
    OPEN  electrical   17 of 19 items passed, 1057 s
        fail slew/func/ss_100C_1v60: 4 pins over; worst
          clkbuf_13_6_0_core_clk/A 0.5582 ns (at most 0.5)
    OPEN  clocks       14 of 16 items passed, 3546 s
        fail slew/func/tt_025C_1v80: 193.25 ps (at most 150),
          u_cluster.total_mask[5]$_DFF_P_/CLK; 7 of 16783 pins over
    PASS  ir           2 of 2 items passed, 2205 s
        drop/VPWR 0.82283 % (at most 3)
    PASS  lvs          11 of 11 items passed, 3618 s
    PASS  drc          3 of 3 items passed, 5327 s
    OPEN  goals        4 of 5 items passed, 0 s
        fail die_area_um2: 5.3798e+06 (at most 5.065e+06)
    figures: ... setup_slack_ns=0.065748 hold_slack_ns=0.004304 ...
    SIGNOFF OPEN btag (not signed off): 21 passed; open: bench, coverage,
      mutants, gatesim, clocks, electrical, goals; not applicable: lock,
      frozen, rebuilt, levels, faults, record

The lock check is not applicable in the clone, which has no locked copy
beside it; in the project folder ``signoff lock`` passes. The bench,
coverage, mutant and gate-level misses are the sustained run on the frozen
order unit (11,306 errors, as on run 17).

The project's own checks in the same run: scan shift passes through all
nine chains (4,140 cycles), four-state passes on the RTL and the routed
netlist, the routed netlist is proved equal to the RTL, the outline and
grid targets pass, utilization is 48.4% (pending), and the clock-tree
check misses core_clk skew at the slow corner (0.983 ns, registers from
7.449 to 8.432 ns) and the typical one (0.518 ns), and passes at the fast
one (0.337 ns), in both modes. Run 17's late tail behind the detoured
branch (1.408 ns of skew at the slow corner) is gone.

The hand-off views of both levels were written one corner a session. The
clock-to-output arc of ``ahb_hreadyout`` reads 3.70 ns in the slow model,
2.00 ns in the typical one and 1.30 ns in the fast one (ECO: 3.85 and
1.35 ns), so no model carries another corner's delays.

In the shift mode the recovery from ``core_rst_n`` is no longer among the
paths that sign-off's report lists. The router's timer on the run's slow
parasitics reads +3.145 ns to ``u_match.cand_data[4]`` (run 17: +0.122 ns),
with 1.72 ns from the pin to the test-mode mux output (run 17: 4.75 ns).

The ECO level (``signoff run signoff/btag_eco.toml --record``, eight jobs,
89 min), after the ECO's own checks passed (scaled rules 1.1200 on met1 to
met4 and 1.0000 on met5 at all three corners, no banned cell in the DEF or
the netlist, 979 of 140,182 counted instances changed)::

    OPEN  slack        47 of 48 items passed, 1061 s
        fail setup/func/ss_100C_1v60: -0.074666 ns, u_cluster.head[3]$_DFF_PP0_/Q
          to u_cluster.select_time[7]$_DFF_P_/D; 2 of 42548 endpoints miss
    OPEN  electrical   17 of 19 items passed, 1030 s
        fail slew/func/ss_100C_1v60: 13 pins over; worst
          clkbuf_13_6_0_core_clk/A 0.626 ns (at most 0.5)
    OPEN  clocks       14 of 16 items passed, 3011 s
        fail slew/func/tt_025C_1v80: 212.4 ps (at most 150),
          u_cluster.total_mask[5]$_DFF_P_/CLK; 7 of 16783 pins over
    PASS  frozen       8 of 8 items passed, 1526 s
    PASS  ir           2 of 2 items passed, 2273 s
    PASS  lvs          11 of 11 items passed, 3573 s
    PASS  drc          3 of 3 items passed, 5305 s
    SIGNOFF OPEN btag_eco (not signed off): 21 passed; open: bench,
      coverage, mutants, gatesim, slack, clocks, electrical, goals; not
      applicable: lock, rebuilt, levels, faults, record

The frozen-layout items (logic, ports, pins, pin order, outline, clock
tree, met5 and via4) each read 0 changes, and the IR drop is 0.829% on
VPWR. Hold is +0.031 ns at the fast corner, and the shift-mode recovery miss of
run 17's ECO (-0.123 ns) is gone. The whole command took 13,074 s
(3 h 38 min). Make reported the project's skew check at the slow and
typical corners in both modes as its only failed targets, and ``-k`` let
every other target run. Both levels' figures are in ``runs/signoff.csv``,
written by the sign-off command in this run.

No level is signed off, so ``signoff run --release`` was not run.
