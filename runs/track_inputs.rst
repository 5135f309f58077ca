Track inputs and the frozen layout of run 17
============================================

Run 16 moved the core reset synchronizer to the centre of its tree and met
recovery by 1.7 ns, but under the kit release the ECO then missed setup by
0.300 ns on the track inputs (``reset_tree.rst``)::

    Startpoint: trk_data[2] (input port clocked by core_clk)
    Endpoint:   u_trk_in.trk_data_q[2]$_DFF_P_
      10.998  input external delay (5.2 ns from the mean clock arrival)
              ... 12 buffers and inverters, 3.3 ns ...
      14.293  u_trk_in.trk_data_q[2]/D (sdfxtp_2)
      -0.300  slack (VIOLATED)

Cause
-----

The track pins are on the west edge at mid-height, and the registers
behind them stood at x = 1,795 to 2,065 um, in the channel beside the
matcher strip. Every input bit fans out to one register only, while each
register drives the order check, the last-time register and the track
buffer's input entry, all in the east. The timing-driven placer therefore
pulled the registers east, and the input path spent its whole budget of
about 3.6 ns on 2 mm of wire. The register-to-register path behind it has
the full cycle.

Fix
---

The placement stages fence the 30 track input registers (``trk_data_q``
and ``trk_valid_q``) in the rows of the track pins, 960 to 1,000 um from
the core's west edge (``flow/scan_stitch.tcl``, commit a2ecdf7). The fence
is an exclusive region, so both placements and the legalizer keep it, and
the scan chains are stitched with the registers in place. The crossing is
then split between the input path and the path from the registers to the
order check and the track buffer.

The same runs took run 16's reset change into the flow (commit 7235fe0) and
put two clkbuf_8 repeaters on the fab_clk pin wire after the tree is built,
one at the pin and one halfway to the root (``flow/cts.tcl``). On run 15
the root stood about 600 um from the pin, and the pin wire missed the slew
limit by 0.073 ns.

Trials
------

Each trial ran from synthesis with eight threads in every stage and the
router, and was judged after global routing. The track input slack is the
router's timer on placement estimates of the globally routed database at
the slow corner.

=============================  ==============  ==============  ==============  ==============
figure                         17a             17b             17c             17
=============================  ==============  ==============  ==============  ==============
track register fence           at the pins     none            960 um in       960 um in
fab_clk repeaters              2               2               none            2
tracks over 115%, global       4,750 (failed)  1,326           922             1,030
route
WNS, TNS after global route    failed          -0.494, -1.84   -0.792, -51.29  -0.655, -6.39
track input slack              n/a             +0.010          n/a             +0.978
router's repair after routing  n/a             undone          kept, -0.226,   kept, +0.047,
                                               (-0.153)        19 pins         14 pins
=============================  ==============  ==============  ==============  ==============

With the fence at the pins, global routing overflowed in the channel
between the middle memories (up to 210% near (1518, 938) um), where the
registers' outputs crossed beside the clusterer's output bus::

    [WARNING GRT-9012] 11% of the die asks for more than detailed routing can
    fill, up to 210% near (1518.0, 938.4) um. With 4750 tracks over 115% and
    521 gcell edges short of free tracks ...
    [ERROR GRT-0116] Global routing finished with congestion.

In the middle of the band the track bus crosses that channel once, as
before, and global routing was the least crowded of the four. Run 17c
inserted the fab_clk repeaters only beyond 300 um from the pin and so
inserted none, since the root landed 152 um from it. It differs from
run 17 only in these two buffers, and routed 0.27 ns worse, with the
router's repair ending at ``u_regs.table_wait`` to ``u_regs.ack_rdata``
(-0.269 ns after the repair stage). We read that as the spread between
routes of one placement and kept the fixed pair of repeaters. Run 17 was
run twice from its placement and gave the same figures both times.

Run 17
------

Run 17 is the flow at commit 81d3301 on the RTL of 4725eae. Its repair
stage on the routed layout started at +0.043 ns with 20 pins over the slew
target and ended at +0.109 ns, hold +0.042 ns and 12 pins, on its own
extraction at the slow corner.

Sign-off's slack and electrical checks (``signoff run --only
slack,electrical,clocks``) pass every slack item, setup, hold, recovery and
removal in both modes and at every corner. The slew check fails on one gated
branch of core_clk::

    fail slew/func/ss_100C_1v60: 12 pins over; worst clkbuf_3_1__f__000815_/A
      1.108 ns (at most 0.5), clkbuf_2_1_0__000815_/X 1.104 ns (at most 0.5)
    fail slew/func/tt_025C_1v80: 2 pins over; worst clkbuf_3_1__f__000815_/A
      0.6573 ns (at most 0.5)

The clkbuf_4 ``clkbuf_2_1_0__000815_`` at (1059.8, 1088.0) um drives one
clkbuf_8 267 um to the north, but the route leaves west along y = 1,079 um
to x = 706 um and comes back along y = 1,355 um, about 900 um of wire round
the crowded band. The repair stage tries a clkbuf_8 in its place and finds
no free site within 20 sites. The fab_clk pin wire is within the limit.

The whole sign-off run on run 17 (``signoff run signoff/btag.toml
--record``, commit 8d5457c, 90 min with six jobs) ended::

    FAIL  clocks       14 of 16 items passed, 3185 s
        fail slew/func/tt_025C_1v80: 193.25 ps (at most 150),
          u_cluster.total_mask[5]$_DFF_P_/CLK; 7 of 16783 pins over
    PASS  slack        48 of 48 items passed, 1262 s
    PASS  drc          3 of 3 items passed, 5421 s
    SIGNOFF FAIL btag (not signed off): 22 passed; failed: clocks; open:
      bench, coverage, mutants, gatesim, electrical, goals

The clock-pin slew at the typical corner had not been checked before the
run, and its pending row was written while the run went on, so the run
counts it as failed. The clock checks alone, run again with that row
(``signoff run signoff/btag.toml --only clocks``), end ``OPEN clocks 14 of
16 items passed`` and ``SIGNOFF PARTIAL``; the whole run was not repeated. The worst clock pin hangs on the clkbuf_4 leaf
``clknet_leaf_2113_core_clk``, whose seven sinks reach 147 um west along
met3. Everything else that fails is listed in ``signoff/pending``.

=================================  ==================  ==================
figure (sign-off, slow unless      run 15              run 17
stated)
=================================  ==================  ==================
setup                              +0.050 ns           +0.047 ns
                                   (trk_data[10])      (hit_data[138])
track input setup                  +0.050 ns           +0.727 ns
from the track registers           not read            +0.346 ns
recovery, func                     +0.133 ns           +2.904 ns
recovery, shift (core_rst_n)       not read            +0.122 ns
hold, fast                         +0.069 ns           +0.042 ns
pins over 0.5 ns slew              13 (0.573 ns)       12 (1.108 ns)
clock-pin slew, typical            met                 7 pins over 150 ps
clock skew, slow (own check)       0.626 ns            1.408 ns
IR drop                            0.81%               0.82%
cell area                          1,381,370 um2       1,363,592 um2
wire length                        6,524,550 um        6,188,571 um
router DRC, kit DRC, LVS           clean               clean
banned instances for the ECO       628                 496
=================================  ==================  ==================

The skew comes from the same detoured branch. The seven registers that
arrive latest (8.93 to 8.97 ns, against a mean of 7.95 ns) are
``u_cluster.g_entry[14].time_q`` behind entry 14's static clock gate, and
their clock takes 1.149 ns through ``clkbuf_2_1_0__000815_`` and 0.782 ns
through the clkbuf_8 it drives, where the other levels take 0.3 to 0.5 ns.
A repeater on that one net would mend the slew, the skew and the late
launch of the ECO's setup miss below.

The project's own checks on run 17 (``make -k checks``): scan shift passes
through all nine chains (4,140 cycles), four-state passes on the RTL and the
routed netlist, the routed netlist is proved equal to the RTL (``make
eqcheck``), the floorplan check is open only on its pending utilization
row, and the clock-tree check misses skew at the slow (1.408 ns) and
typical (0.744 ns) corners and passes at the fast one (0.433 ns).

The ECO on run 17
-----------------

The ECO stage (``make eco``, commit 81d3301 of the flow) ran on a copy of
run 17's final database with the release's capacitance.

======================================  ==================  ==================
figure (slow corner, OpenRCX)           frozen layout       ECO
                                        under the release
======================================  ==================  ==================
setup WNS, TNS                          -0.285, -6.010 ns   -0.127, -0.465 ns
failing endpoints                       46                  10
hold                                    +0.036 ns           +0.034 ns
pins over the slew limit                35                  35
banned instances                        496                 0
changed instances                       n/a                 964 (0.69%, budget
                                                            5,607)
router violations                       0                   0
======================================  ==================  ==================

The ECO's own checks (``make eco_checks``) pass: the scaled rules give 1.12
times the capacitance on met1 to met4 and the same on met5, the ECO's DEF
and netlist hold no banned cell, and 964 of 140,178 counted instances
changed (115 added, 843 resized, 6 moved, none removed).

Sign-off's slack and electrical checks on the ECO (``signoff run
signoff/btag_eco.toml --only slack,electrical``) found three misses::

    fail recovery/shift/ss_100C_1v60: -0.12347 ns, core_rst_n to
      u_match.cand_data[4]$_DFF_PP0_/RESET_B; 9 of 2106 endpoints miss
    fail setup/func/ss_100C_1v60: -0.03827 ns,
      u_cluster.g_entry[14].time_q[9]$_DFF_P_/Q to
      u_cluster.update_mask[14][3]$_DFF_P_/D; 2 of 42548 endpoints miss
    fail slew/func/ss_100C_1v60: 26 pins over; worst
      clkbuf_3_1__f__000815_/A 1.224 ns

The recovery miss is the asynchronous assertion in the shift mode, where
test_mode selects ``core_rst_n`` at the mux: the port's wire now runs about
1 mm from the south pin to the mux at the tree's centre through small repair
buffers, 4.8 ns to the mux output in the ECO's own timing, and the tree's
buffers are kept as planned. The setup miss starts at entry 14's registers,
which the detoured branch clocks 1 ns late. 25 of the 26 slew pins are on
clock nets, which the ECO keeps as frozen, and one is a data pin
(``rebuffer33357/A``, 0.507 ns). The track inputs, which missed by 0.300 ns
on run 16's ECO, are no longer among the failing paths.

The whole sign-off run on the ECO (``signoff run signoff/btag_eco.toml
--record``, 91 min with six jobs, pending rows of commit 8d5457c) ended::

    OPEN  slack        46 of 48 items passed, 1054 s
    OPEN  clocks       14 of 16 items passed, 2866 s
        fail slew/func/tt_025C_1v80: 210.81 ps (at most 150),
          u_cluster.total_mask[5]$_DFF_P_/CLK; 7 of 16783 pins over
    PASS  frozen       8 of 8 items passed, 1363 s
    PASS  drc          3 of 3 items passed, 5002 s
    SIGNOFF OPEN btag_eco (not signed off): 22 passed; open: bench,
      coverage, mutants, gatesim, slack, clocks, electrical, goals

=================================  ==================  ==================
figure (sign-off, slow unless      ECO on run 15       ECO on run 17
stated)
=================================  ==================  ==================
setup                              -0.128 ns (2)       -0.038 ns (2)
recovery, func                     -0.208 ns (8)       +2.727 ns
recovery, shift (core_rst_n)       not read            -0.123 ns (9)
hold, fast                         +0.078 ns           +0.034 ns
pins over 0.5 ns slew              31                  26 slow, 2 typical
clock-pin slew, typical            met                 7 pins, 211 ps
IR drop                            not read            0.83%
banned instances                   0                   0
changed instances                  1,915 (1.36%)       964 (0.69%)
DRC, LVS, frozen layout            clean               clean
=================================  ==================  ==================

Every miss is listed in ``signoff/pending``.

Run 17t: a clock repeater in the repair stage
---------------------------------------------

After the sign-off runs had started, the repair stage was tried once more
from run 17's routed database with one change (branch clockfix, commit
dba2103): a clock net that stays over the 0.5 ns limit with its driver
sized gets a clkbuf_8 halfway between its driver and its loads. The first
round put repeaters on five clock nets, ``clknet_2_1_0__000815_`` among
them, and the second on one more. Sign-off's slack and electrical checks on
the result (``--only slack,electrical,clocks``, stopped before its clock
check ended):

==================================  ==================  ==================
figure (sign-off, slow)             run 17              run 17t
==================================  ==================  ==================
pins over 0.5 ns, slow              12 (1.108 ns)       4 (0.570 ns)
pins over 0.5 ns, typical           2                   0
setup                               +0.047 ns           -0.092 ns, 17
                                                        endpoints
==================================  ==================  ==================

The detoured branch is mended, and the four pins left are the loads of
``clknet_12_4_0_core_clk``, whose repeater gained nothing (0.562 to
0.555 ns in the stage's own timing). Setup now misses from
``u_regs.match_dist[0]`` to ``u_match.high_bound[9]``, which was not
traced. The trial is not in the frozen flow.

Not done
--------

- The detoured clock branch is not repaired in the frozen layout. Run 17t
  shows that a repeater mends it but costs setup elsewhere; routing the
  clock nets ahead of the signals as in run 15d is the other way.
- The track fence was placed by reasoning about the two path halves, and
  only the one position (960 um) was tried besides the pins.
