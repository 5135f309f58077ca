Kit-update ECO on run 14: guarded slew repair
=============================================

The ECO ran on the frozen routed database of run 14 (2,930.2 x 1,836 um),
copied into its own build folder, with ``make THREADS=4 eco`` and
``make eco_checks`` on the scripts of commit 204daf8. The frozen database
was not rebuilt or changed. Timing is the router's timer on OpenRCX
parasitics extracted with the release's rules, setup and recovery at the
slow corner and hold at the fast one, as in ``eco.rst``.

Cause
-----

With the earlier scripts the worst slack after the ECO was -0.737 ns, on
the track input ``trk_data[11]`` into ``u_trk_in.trk_data_q[11]``, which
was -0.181 ns before the ECO. The recovery path from the core reset
synchronizer to ``u_status.cycle[32]`` had in fact improved, from -0.366 to
-0.209 ns, and the clock arrivals at both ends were within 20 ps of the
frozen ones. The clock tree and the reset trunk were not the cause.

The input net was driven by a bufbuf_16 into 0.469 pF. The swap gave it a
buf_12, and the design repair that follows then cut the net for slew with a
chain of five small buffers and sized the driver down to clkbuf_1::

    before  rebuffer33343/X (bufbuf_16)       0.897  17.178
    after   rebuffer33343/X (clkbuf_1)        0.217  16.468
            load_slew123076/X (buf_2)         0.252  16.720
            load_slew123079/X (buf_6)         0.251  16.972
            load_slew123080/X (buf_4)         0.328  17.299
            load_slew123081/X (buf_2)         0.366  17.666
            load_slew123082/X (buf_6)         0.348  18.014

The same repair put a chain of buf_2 and buf_4 on the clock-gate enable
into ``u_cluster.g_entry[6].u_static_gate`` (-0.599 ns after the ECO) and a
buf_2 on ``u_cluster.g_entry[3].time_q[0]`` (-0.319 ns). The design repair
works on slew and load alone and does not look at slack.

Fix
---

The first round now records, on the frozen layout, the slack of every
endpoint under 0.3 ns. After the design repair, each round takes the
repair back on the worst path of every endpoint that misses and ends more
than 5 ps below that slack: the repair's new buffers on the path are removed and the
path's cells get back the size they had before the repair. Up to three
passes are made. In the first round this removed 51 buffers and restored
11 cells, in the second 17 and 4. The nets concerned keep their slew
misses. The detailed router now takes the build's thread count, as every
other step does.

Results
-------

=======================================  ==================  ===============  ==============
figure                                   frozen, release     ECO, 9de337b     ECO, 204daf8
=======================================  ==================  ===============  ==============
worst setup or recovery slack            -0.366 ns           -0.737 ns        -0.184 ns
setup TNS                                -11.197 ns          -7.445 ns        -0.546 ns
failing setup and recovery endpoints     159                 48               5
worst hold slack (fast corner)           +0.080 ns           +0.066 ns        +0.063 ns
slew violations (pins)                   255                 36               48
capacitance violations                   3                   0                0
banned instances                         633                 0                0
changed instances (budget 5,643)         n/a                 2,283 (1.62%)    2,087 (1.48%)
router violations                        n/a                 0                0
=======================================  ==================  ===============  ==============

The changes are 161 added instances, 1,909 resized and 17 moved, none
removed, and no memory changed (``eco_changes.py``). Round one took 108 s
and round two 40 s in the router with four threads.

Every endpoint was compared with its slack before the ECO: none that
misses is worse than it was. The five that miss are all better:

==============================================  =========  =========
endpoint                                        before     ECO
==============================================  =========  =========
``u_status.cycle[32]`` RESET_B (recovery)       -0.366     -0.184
``u_trk_in.run_q`` RESET_B (recovery)           -0.337     -0.155
``u_cluster.window[3]`` RESET_B (recovery)      -0.247     -0.036
``u_cluster.hold`` D                            -0.175     -0.125
``u_cluster.update_later[14]`` D                -0.112     -0.045
==============================================  =========  =========

Open and unchecked
------------------

- The three recovery misses run through the planned reset tree, whose
  buffers the ECO leaves as placed. They remain open.
- Of the 48 slew violations, 31 are on clock-tree pins and three on the
  ``fab_clk`` port net and another clock net, all of which the ECO must
  keep as frozen. The other 14 are data pins from 0.52 to 0.58 ns.
  They were not traced to their nets. Sizing the drivers on the paths that
  the guard took back was tried and resized none, so it was not kept.
- Signoff was not run on this layout, so its timing, frozen, DRC, LVS,
  antenna and IR figures are not known. The endpoint comparison is a
  scratch query, not a project check, and was not seen to fail on a bad
  input.

The ECO was run again in the main build folder with eight threads, from
the committed scripts (commit 976153f), and gave the same figures in every
row of the last column. Its whole sign-off follows.

Sign-off of btag_eco
--------------------

The whole sign-off of btag_eco ran on this layout at commit 976153f (44
minutes on eight cores). It passed lock, design, size, structure, frozen
(8 of 8: function, ports, pins, pin order, outline, clock trees, met5 and
via4), equiv, rtl, crossings, placement, macros, grid, routing, antenna,
power (224 mW), ir, drc (the kit deck is clean), lvs (11 of 11),
parasitics, corners (with the release's rules), sdc, constrained,
exceptions and clocks. Open, each with its row in ``signoff/pending``:

- slack: recovery -0.181 ns (3 of 2,106 endpoints, through the planned
  reset tree), setup -0.124 ns (2 of 42,548, into ``u_cluster.hold``);
  hold +0.063 ns at the fast corner;
- electrical: 48 pins over 0.5 ns of slew at the slow corner, worst
  ``antload119/A`` and ``clkbuf_2_0_0__000830_/A`` at 0.748 ns;
- bench, coverage, mutants and gatesim: the sustained run fails on the
  frozen order unit, as for btag;
- goals: the frozen outline's die area.

The record check failed, since the run had not been given ``--record``
and ``runs/signoff.csv`` had no row for btag_eco. It was run again whole
with ``--record`` at commit e5e00a3, which differs from 976153f in
documents only. That run gave the same results and read SIGNOFF OPEN: 23
checks passed, the record check wrote the 18 figures of btag_eco to
``runs/signoff.csv``, and bench, coverage, mutants, gatesim, slack,
electrical and goals stay open with the rows above.
