Kit-update ECO on run 15
========================

The ECO ran on the frozen routed database of run 15 with ``make THREADS=4
eco`` and ``make eco_checks`` on the scripts of commit d1eb6d6, and left
the frozen database as it was. Its stage differs from that of run 14
(``eco_guard.rst``) in two ways: the slew repair aims 10% under the limit,
and the driver of a data net left over 0.45 ns after the guard gets a
larger size where one fits and costs no slack. Clock nets stay as frozen.
Timing is the router's timer on OpenRCX parasitics extracted with the
release's rules, setup and recovery at the slow corner and hold at the fast
one.

Results
-------

=======================================  ==================  ==============
figure                                   frozen, release     ECO
=======================================  ==================  ==============
worst setup or recovery slack            -0.209 ns           -0.211 ns
failing setup and recovery endpoints     141                 10
worst hold slack (fast corner)           +0.078 ns           +0.078 ns
slew violations (pins)                   40                  31
capacitance violations                   0                   0
banned instances                         628                 0
changed instances (budget 5,649)         n/a                 1,915 (1.36%)
router violations                        n/a                 0
=======================================  ==================  ==============

The 628 banned instances were 233 inv_16, 210 dlygate4sd1_1, 69
clkbuf_16, 36 clkinv_16, 29 bufbuf_16, 28 bufinv_16 and 23 buf_16. The
changes are 92 added instances, 1,811 resized and 12 moved, none removed,
and no memory changed (``eco_changes.py``). Round one took 197 s and round
two 60 s in the router with four threads.

The frozen layout under the release fails on 141 endpoints, worst
``u_cluster.update_later[29]`` at -0.209 ns. After the ECO ten fail, the
worst of them on the core reset's recovery::

    u_status.cycle[32]      RESET_B   recovery   -0.181 before   -0.211 after
    u_trk_in.run_q          RESET_B   recovery   -0.151 before   -0.182 after
    u_cluster.window[3]     RESET_B   recovery   -0.131 before   -0.045 after
    u_cluster.hold          D         setup      -0.187 before   -0.129 after
    u_cluster.update_later[14]  D     setup      -0.119 before   -0.033 after

The two worst recovery endpoints are 30 ps worse than before the ECO. On
the path to ``u_status.cycle[32]`` the swap turned ``load_slew108519`` from
buf_16 into buf_12, and the capture clock arrives a few picoseconds
earlier. The guard takes back the design repair on the worst path of
each endpoint that ends below its slack before the ECO, but it cannot take
back a swap. The estimate after round one read -0.191 ns and after the
final round -0.208 ns at ``u_status.cycle[32]``, where three endpoints were
still below their earlier slack after the guard's last pass.

Cause of the recovery misses
----------------------------

The recovery path runs from the core reset synchronizer through the
test-mode mux and the planned reset tree, and its data part takes 9.3 ns at
the slow corner through 40 buffers. The synchronizer (1,661, 5 um) and the
mux (1,438, 8 um) sit by the reset pin on the south edge, and
``u_status.cycle[32]`` at (1,590, 906 um), 970 um away. The tree takes the
release first to ``reset_l2_2`` at (2,089, 781 um), down to ``reset_l1`` at
(1,791, 473 um) and up again to ``reset_l0`` at (1,583, 906 um), about
2,900 um of wire, which the design repair cut into short buffered pieces.
The tree's buffers stand at the centres of the groups they drive, chosen
from the sinks up, with no regard to where the release comes from. The
synchronizer is also clocked 0.77 ns after the capturing register, since it
sits at the end of a 22-level clock branch.

A reset tree built from the source down, with repeaters planned along its
trunk, or registered copies of the synchronized reset near the far
consumers, would take several nanoseconds off this path. Neither was tried
in this run.

Sign-off
--------

The whole sign-off of the ECO level ran at commit e0cc8e5 (``signoff run
signoff/btag_eco.toml --record``, eight cores, 98 minutes). Its verdict was
SIGNOFF OPEN: 23 checks pass, the frozen database's comparison among them,
and bench, coverage, mutants, gatesim, slack, electrical and goals are open
under their pending rows::

    fail recovery/func/ss_100C_1v60: -0.20791 ns (at least 0), u_core_reset.stage[1]$_DFF_PN0_/Q
         to u_status.cycle[32]$_DFF_PP0_/RESET_B; 8 of 2106 endpoints miss, by 0.4623 ns in all
    fail setup/func/ss_100C_1v60: -0.12794 ns (at least 0), u_cluster.head[1]$_DFF_PP0_/Q
         to u_cluster.hold$_DFF_PP0_/D; 2 of 42548 endpoints miss, by 0.161 ns in all
    fail slew/func/ss_100C_1v60: 31 pins over; worst clkbuf_0_fab_clk/A 0.6388 ns (at most 0.5)

Hold is met at +0.078 ns at the fast corner. Every one of the 31 slew pins
is on a clock net or on the fab_clk port net: the port net (0.639 ns), the
gated branches of ``_000823_`` (0.629 ns), ``_000805_``, ``_000802_``,
``_000831_`` and ``_000829_`` (0.502 to 0.524 ns), and three core_clk
branches (0.514 to 0.563 ns). No data pin is over the limit. The bench,
coverage, mutant, gate-level and die-area misses are those of the frozen
design. The ECO's own checks (``make eco_checks``) pass: no banned
instance, 1.36% changed.
