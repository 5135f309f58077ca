Kit-update ECO on run 5
=======================

The ECO ran on the routed database of run 5 (commit 2d5aec7), copied into
its own build folder, with the scripts of commit 41bdf6b and the make
include and hook of 8ed8d4a (``make eco``, then ``make eco_checks``). The frozen
database stayed as the flow built it. Timing figures below are the
router's timer on parasitics that OpenRCX extracted with the release's
rules, with the flow's constraints (both modes at once, ``scan_en`` free),
setup at the slow corner and hold at the fast one. The sign-off figures are
from ``signoff run signoff/btag_eco.toml --only timing,frozen``.

Release files
-------------

The release script found 14 banned cells in the installed Liberty: buf_16,
bufbuf_16, bufinv_16, clkbuf_16, clkinv_16, inv_16, four lpflow _16 cells,
mux4_1, mux4_2, mux4_4 and dlygate4sd1_1. It scaled 658 capacitance rows
in each of the three rule sets. The sample check (``make rules_sample``)
gave::

    rules_sample: max  low_a      kit 0.0135061  release 0.0151269  ratio 1.1200  expected 1.12  ok
    rules_sample: max  top        kit 0.0106116  release 0.0106116  ratio 1.0000  expected 1.00  ok
    rules_sample: max  resistance kit 336.109  release 336.109  ratio 1.0000  expected 1.00  ok

and the same ratios at the nominal and minimum rules. Given the kit's own
rules as the release's, it failed with ``ratio 1.0000 expected 1.12 WRONG``
on both met2 wires.

Results
-------

==========================================  ==================  ==================
figure                                      frozen, release     ECO
==========================================  ==================  ==================
banned instances                            600 (460 drive-16,  0
                                            140 dlygate4sd1_1)
changed instances (budget 5,387)            n/a                 1,425 (1.06%)
worst setup or recovery slack               -0.399 ns           -0.205 ns
worst core_clk setup slack                  -0.277 ns           -0.144 ns
setup TNS                                   -6.858 ns           -2.174 ns
failing setup and recovery endpoints        69                  30
worst hold slack (fast corner)              +0.033 ns           +0.028 ns
slew violations (pins)                      166 (73 clock)      79 (73 clock)
capacitance violations                      0                   0
router violations                           0                   0
design area                                 4,051,426 um2       4,048,471 um2
==========================================  ==================  ==================

The changes are 1,346 resized instances (the 600 swaps among them), 63
added (54 slew buffers of the first round, 4 of the second, 5 antenna
diodes) and 16 moved; none removed, no memory moved. The swaps went to 19
different cells, from buf_1 (115 of the 140 delay cells, whose hold slack
allowed it) to inv_12 and buf_12 on the heaviest loads. The two rounds took
77 s and 22 s in the router, and each extraction about a minute.

The worst paths left are the frozen design's own:

- recovery from the core reset synchronizer through a chain of 40 buffers
  to ``u_match.win_valid[1]`` (-0.205 ns), and 20 more reset pins of the
  matcher and the merge network. Every buffer on the chain is already a
  buf_12 or buf_8, so sizing cannot help.
- the clock-gate enable from ``u_merge.stage3`` into the clusterer's
  static gates (-0.144 ns), which was -0.277 ns before the ECO.
- clusterer and order paths through four full adders, down to -0.09 ns.

Of the slew violations, 73 are the clock trunk that is already open on the
frozen design (0.653 ns under the kit's rules), which the ECO must leave as
it is. The rest are one antenna load, two clock-gate clock pins and three
antenna diodes, 0.01 to 0.16 ns over.

Sign-off
--------

``signoff run signoff/btag_eco.toml --only timing,frozen`` on the ECO
layout:

===========  ======  =========================================================
check        result  figure or first failing item
===========  ======  =========================================================
frozen       pass    8 of 8 items: logic, ports, pins, pin order, outline,
                     clock trees, met5 and via4 unchanged
parasitics   pass    3 of 3 corners, extracted with the release's rules
corners      pass    15 of 15 items
slack        fail    recovery -0.203 ns (21 of 2,065 endpoints), setup
                     -0.144 ns (9 of 42,466), hold met at every corner
electrical   fail    81 slew pins over 0.5 ns (clock trunk at 0.726 ns); 34
                     ports without a buffer, as in the frozen design
clocks       fail    clock-pin slew 180 ps at the typical corner (10 of
                     16,742 pins, 164 ps on the frozen design); port skew
                     0.523 ns at the core reset synchronizer (1 of 375)
sdc          pass    23 of 23 items
constrained  pass    19 of 19 items
exceptions   pass    3 of 3 items
===========  ======  =========================================================

::

    fail recovery/func/ss_100C_1v60: -0.20275 ns (at least 0), u_core_reset.stage[1]$_DFF_PN0_/Q
        to u_match.win_valid[1]$_DFF_PP0_/RESET_B; 21 of 2065 endpoints miss, by 1.616 ns in all
    fail setup/func/ss_100C_1v60: -0.14359 ns (at least 0), u_merge.stage3[4][27]$_DFFE_PP0P_/Q
        to u_cluster.g_entry[22].u_static_gate.u_cell/GATE; 9 of 42466 endpoints miss, by 0.5046 ns in all

The verdict was ``SIGNOFF FAIL btag_eco (not signed off): 6 passed; failed:
slack, clocks, electrical``, with the other groups not run. The misses
stand in ``signoff/pending`` with these figures. The clock tree is as
frozen (the frozen check passed it); its slew and the reset synchronizer's
late clock are the frozen tree's, grown with the capacitance.

The frozen check's own figures were 58 cells added (the antenna diodes
aside), 1,346 resized, 656 moved and 6,366 nets routed again. It counts a
resized cell that also shifted as moved too; the project's count takes each
instance once and finds 16 cells that only moved. The first
in-place run, timed on the router's extraction, had read -0.149 ns setup
and -0.319 ns recovery here.

Own checks
----------

============================================  ===========================  ===========================
check                                         on the ECO                   on a bad input
============================================  ===========================  ===========================
no release-banned instance                    0 in DEF and netlist         run-5 DEF: 600, fails
(``banned_cells.py --banned``)
changed instances within 4%                   1,425 of 5,387, passes       run-5 placement as the ECO:
(``eco_changes.py``)                                                       139,227, fails
memories unmoved (``eco_changes.py``)         0 moved, passes              run-5 DEF with CB0 moved by
                                                                           10 um: fails
release rules on sample nets                  12.00% on met2, 0 on met5    kit rules as the release:
(``rules_sample.tcl``)                                                     1.00 on met2, fails
============================================  ===========================  ===========================

What did not work
-----------------

The first versions used the router's own repair and its incremental global
route, then routed again. In every round the routed slack came out far
below the repair's estimate, and a third round made it worse:

================================================  =================  ==============  =========
version                                           estimate after     routed          changed
                                                  repair (ns)        (ns, fails)
================================================  =================  ==============  =========
router's repair, incremental global route         -0.173             -0.943, 892     1,550
router's repair, three rounds, no global route    -0.193             -1.230, 2,809   over 7,000
router's repair, sizing only, area priced low     -0.144             -0.715, 798     n/a
sizing in place where the cell fits               -0.283             -0.288, 45      2,700
same, neighbours pushed aside (4 at most)         -0.283             -0.301, 29      5,725
================================================  =================  ==============  =========

The estimates of these rows came from the router's own extraction. Two
causes were found. The incremental global route took the wires off every
net that a repair touched, and in the clusterer's full rows the new routes
detoured: one net of a clkinv_8 grew from 929 to 1,023 um for a load 250 um
away. And every upsized cell that did not fit was legalized wherever room
was, up to 70 um from its place (``remap108850`` moved 37 um when it became
a21boi_4), so its nets detoured too. Sizing in place fixed both. Pushing
neighbours aside cut the failing endpoints but moved 2,047 cells and broke
the budget, so it was dropped.

The router's extraction then turned out to differ from sign-off's: the
first in-place run read -0.288 ns in the router but -0.149 ns setup and
-0.319 ns recovery in sign-off, since single nets read up to 12% apart
either way (0.211 against 0.239 pF on the core clock root). The final
version times and repairs on OpenRCX's parasitics, which equal sign-off's
net for net. On those parasitics the router's timer read the first
in-place layout at -0.321 ns with 21 failing endpoints, against sign-off's
-0.319 ns and 21.

Not done
--------

- The whole sign-off of btag_eco was not run, only the timing and frozen
  groups. DRC, LVS, antenna, IR drop, equivalence and the bench on the ECO
  netlist are unchecked.
- The recovery and setup misses above are open. The reset chain would need
  a new reset tree, which the frozen clock-tree and routing rules leave to
  a layout round of the frozen design rather than to the ECO.
- The ECO was run on run 5 only. On the database that closure signs off,
  the figures and the budget are derived again.

Release 1.1: the ECO on run 23 (ECO23)
--------------------------------------

The ECO stage of commit adfe160 (``make eco``, six threads) ran on run
23's final database (clock gate record, ``/var/cache/btag-r23``). The
sign-off figures are from ``signoff run signoff/btag_eco.toml --only
slack,electrical,clocks,frozen``; the others are the flow's timer on the
release's extraction, setup at the slow corner and hold at the fast one.

**Banned cells found.** The release script found the same 14 banned cells
in the installed Liberty as on run 5 (buf_16, bufbuf_16, bufinv_16,
clkbuf_16, clkinv_16, inv_16, four lpflow _16 cells, mux4_1, mux4_2,
mux4_4 and dlygate4sd1_1). Run 23 held 343 of them: 197 inv_16, 60
bufinv_16, 41 bufbuf_16, 29 clkbuf_16, 12 clkinv_16 and 4 buf_16; no mux4
(kept out of the frozen design) and no dlygate4sd1_1 (kept out of its hold
repair). The most frequent replacements were inv_16 to inv_12 (146),
inv_16 to inv_8 or clkinv_8 (19 each), bufbuf_16 to buf_6 (19) and
bufinv_16 to inv_4 (17). Each swap took the smallest cell of the same
function that fits where the banned cell stands and keeps its setup and
hold slack at their frozen values or 0.05 ns, whichever is less, and its
slew under 0.45 ns, or else the one that missed least (``swap_banned`` in
``eco/changes.tcl``); the build's ``eco/swaps.txt`` lists them instance
by instance.

**Changes.** 2,667 of 201,705 counted instances changed (1.32%, against
4%): 2,625 resized, 39 added and 3 moved; the ECO's banned-cell count
after it is 0.

**Timing and slew**, before and after:

==========================================  ==============  ==============  ==============
figure                                      frozen, kit     frozen,         after the ECO
                                                            release
==========================================  ==============  ==============  ==============
setup, slow corner                          +0.008 ns       -0.236 ns,      -0.293 ns,
                                            (sign-off)      181 endpoints   62 endpoints
                                                                            (sign-off)
setup after the swaps alone                                 -0.329 ns,
                                                            250 endpoints
hold, fast corner                           +0.080 ns       +0.077 ns       +0.077 ns
                                            (sign-off)                      (sign-off)
slew pins over 0.5 ns                       0 (sign-off)    41              3, worst
                                                                            0.525 ns
                                                                            (sign-off)
capacitance pins over the limit             0 (sign-off)    1               0
==========================================  ==============  ==============  ==============

**The ECO's loss** against the frozen layout is about 0.3 ns of setup at
the slow corner: 0.244 ns from the release's capacitance alone, 0.093 ns
more from the swaps, of which the ECO's in-place sizing won back 0.036 ns
at the worst endpoint and most of the total. The endpoints that still
miss, and the clock's part in them, are in the wait register record: the
worst path loses 0.51 ns to the 5% derate on the 5.6 ns of clock path that
its two registers do not share. The clock tree, ports and grid are frozen
and the ECO keeps them, so the margin has to come from the frozen design.

Not run on ECO23: the whole sign-off of ``btag_eco`` (DRC, LVS, antenna,
IR drop, equivalence and the bench on the ECO netlist).
