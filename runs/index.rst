Runs
====

Each layout run started from the synthesized netlist of W = 32 (89,072 cells,
0.925 mm2 of standard cells) and ran the flow's stages with eight threads.
Setup slack is at the slow corner (ss, 1.60 V, 100 C) and hold at the fast
corner (ff, 1.95 V, -40 C), both as the flow's own timer reports them with
5% derates and the specification's uncertainty. Area is the placed area of
cells and memories. A record of each run that decided something follows the
table.

=====  ============  ===============  ==============  =========  =========  ========  =====  ============  ==================
run    commit        outline (um)     stage reached   WNS (ns)   TNS (ns)   hold      DRC    overflow      area (um2)
=====  ============  ===============  ==============  =========  =========  ========  =====  ============  ==================
1      (*)           3000 x 1880      placement       0.000      0.000      n/a       n/a    0             3,854,457
2      (*)           3000 x 1880      final           +0.062     0.000      +0.090    0      0             4,052,515
3      3b5d95c       2870 x 1836      final           -0.484     -0.485     0.000     0      0             4,059,901
4      3b5d95c       3000 x 1836      global route    -0.870     n/a        n/a       n/a    congested     n/a
5      2d5aec7       2930 x 1836      final           +0.078     0.000      0.000     0      0             4,051,426
6      859adb8       2847 x 1779      global route    n/a        n/a        n/a       n/a    congested     4,033,136
7      93cb0ac       2847 x 1779      global route    n/a        n/a        n/a       n/a    congested     n/a
8      818e0ff       2930 x 1779      global route    -1.448     -32.931    0.000     n/a    0             4,050,556
9      a974f62       2930 x 1779      global route    -1.407     -82.587    0.000     n/a    0             4,057,757
10     2b63f79       2930 x 1779      global route    -2.384     -113.186   -0.037    n/a    0             4,041,223
11     b37784c       2847 x 1779      global route    n/a        n/a        n/a       n/a    congested     n/a
12     4720c43       2904 x 1779      global route    n/a        n/a        n/a       n/a    congested     n/a
13     1b20f33 (+)   2930 x 1836      final           +0.116     0.000      +0.057    0      0             4,058,393
14a    c6c2be6       2930 x 1779      global route    n/a        n/a        n/a       n/a    congested     n/a
14c    (++)          2930 x 1836      global route    n/a        n/a        n/a       n/a    congested     n/a
14     af9c9af       2930 x 1836      final           -0.055     n/a        0.000     0      0             4,085,394
15     d1eb6d6       2930 x 1836      final           +0.075     0.000      +0.069    0      0             4,085,394 (***)
ECO    41bdf6b       2930 x 1836      ECO on run 5    -0.205     -2.174     +0.028    0      n/a           4,048,471
ECO2   204daf8       2930 x 1836      ECO on run 14   -0.184     -0.546     +0.063    0      n/a           n/a
16     5024951       2930 x 1836      final           -0.028     n/a        +0.067    0      0             4,069,096 (***)
ECO3   d1eb6d6       2930 x 1836      ECO on run 15   -0.211     -0.644     +0.078    0      n/a           n/a
17a    (+++)         2930 x 1836      global route    n/a        n/a        n/a       n/a    congested     n/a
17b    (+++)         2930 x 1836      global route    -0.494     -1.837     0.000     n/a    0             n/a
17c    4c79866       2930 x 1836      repair stage    -0.266     -1.661     +0.046    0      0             n/a
17     81d3301       2930 x 1836      final           +0.109     0.000      +0.042    0      0             4,027,446 (***)
ECO4   81d3301       2930 x 1836      ECO on run 17   -0.127     -0.465     +0.034    0      n/a           n/a
17t    dba2103       2930 x 1836      final           -0.070     -0.380     +0.029    0      0             n/a
18p    (18)          2930 x 1836      detailed route  -1.118     -82.605    0.000     0      0             n/a
18a    (18)          2930 x 1836      final           +0.109     0.000      +0.043    0      0             n/a
18b    (18)          2930 x 1836      final           +0.108     0.000      +0.042    0      0             n/a
18c    (18)          2930 x 1836      final           +0.075     0.000      +0.026    0      0             n/a
18e    6468a2d       2930 x 1836      final           +0.109     0.000      +0.023    0      0             n/a
18f    (18)          2930 x 1836      repair stage    n/a        n/a        n/a       n/a    0             n/a
18g    eff7309       2930 x 1836      final           +0.088     0.000      +0.023    0      0             n/a
ECO5   6468a2d       2930 x 1836      ECO on 18e      -0.068     -0.095     +0.031    0      n/a           n/a
18     872954b       2930 x 1836      final           +0.109     0.000      +0.023    0      0             4,027,414 (18r)
ECO6   872954b       2930 x 1836      ECO on run 18   -0.068     -0.095     +0.031    0      n/a           n/a
O1     3297540       2930 x 1836      placement       -1.649     -154.178   n/a       n/a    172,441 (**)  4,411,383
O2     857dd01       2930 x 1836      global route    -0.093     -1.234     n/a       n/a    congested     4,014,338
O3a    3d578d4       2930 x 1836      global route    -0.433     -19.738    n/a       n/a    congested     4,028,522
O3b    cd75924       2930 x 1836      global route    -0.044     -0.054     n/a       n/a    congested     4,010,679
O4a    07aee4d       2930 x 1836      clock tree      -1.391     -1891.543  0.000     n/a    n/a           4,307,713
O4e    709c755       2930 x 1836      clock tree      0.000      0.000      0.000     n/a    n/a           4,285,707
F1     (F)           2930 x 1836      global route    -1.246     -657.061   n/a       n/a    congested     n/a
F1B    (F)           2930 x 1836      global route    -1.047     -777.589   n/a       n/a    congested     n/a
F2     (F)           2938 x 1836      global route    -0.700     -459.404   n/a       n/a    congested     n/a
F3     (F)           2938 x 1836      global route    -0.787     -482.472   n/a       n/a    congested     n/a
G0     (F)           2960 x 1850      global route    -0.691     -316.024   n/a       n/a    48 edges      n/a
G2     (F)           2990 x 1869      detailed route  -0.654     -189.799   n/a       905    0             n/a
G1     (F)           3029 x 1893      global route    -1.014     -1195.575  n/a       n/a    0             n/a
H1     (F)           3029 x 1893      detailed route  n/a        n/a        n/a       1,681  0             n/a
H3     (F)           3064 x 1915      route stage     n/a        n/a        n/a       0      0             n/a
H2     (F)           3100 x 1937      route stage     -0.956     -193.167   0.000     0      0             n/a
19     5a8d67c       3100 x 1937      final (19)      -0.941     -67.03     +0.053    0      0             4,258,092
ECO7   5a8d67c       3100 x 1937      ECO on run 19   -1.448     -155.6     +0.034    0      n/a           n/a
ECO8   3b2af23       3100 x 1937      ECO on run 19   -1.438     -153.4     +0.034    0      n/a           n/a
C1B    f9cd7bd       3100 x 1937      clock tree      +0.105     0.000      +0.100    n/a    n/a           4,281,755
C1P    e8de160       3100 x 1937      clock tree      +0.121     0.000      +0.100    n/a    n/a           4,355,928
20     0f6e7d1       3100 x 1937      global route    -0.459     -75.909    0.000     n/a    15% of die    n/a
P1     33f4945       3100 x 1937      global route    -2.287     -2084.479  0.000     n/a    congested     n/a
P2     44692b2       3100 x 1937      global route    -0.081     -0.774     0.000     n/a    congested     n/a
P3     (44692b2+)    3100 x 1937      global route    -0.241     -12.807    0.000     n/a    congested     n/a
P4     (9fe0795+)    3100 x 1937      global route    -1.256     n/a        0.000     n/a    18% of die    n/a
F108   (d4fcea2+)    3348 x 2092      global route    n/a        n/a        n/a       n/a    737 edges     n/a
F110   (d4fcea2+)    3410 x 2131      global route    -0.234     n/a        n/a       n/a    112 edges     n/a
21     be3986a       3286 x 2053      final           -1.912     -307.4     +0.024    0      0             4,589,141
E1     (aa54ccd-)    3286 x 2053      global route    -0.688     -68.505    0.000     n/a    0             n/a
E2     (d4fcea2+)    3286 x 2053      global route    n/a        n/a        n/a       n/a    congested     n/a
T22a   (aa54ccd+)    3286 x 2053      global route    -1.019     -392.1     n/a       n/a    congested     n/a
22     aa54ccd       3286 x 2053      final           -0.356     -5.523     -0.014    0      0             4,611,811
E4     94e130d       3286 x 2053      global route    -0.480     -12.484    0.000     n/a    0             4,546,235
23     94e130d       3286 x 2053      final           +0.008     0.000      +0.080    0      0             4,549,007
ECO23  adfe160       3286 x 2053      ECO on run 23   -0.293     -3.927     +0.077    0      n/a           n/a
F23m   (9d07f73+)    3286 x 2053      repair stage    +0.008     0.000      +0.080    0      0             n/a
R23c   (4000aec+)    3286 x 2053      global route    -0.480     -12.484    0.000     n/a    0             4,546,235
24     (6ff0b58+)    3286 x 2053      clock tree      -0.402     -34.005    0.000     n/a    n/a           n/a
24s3   (6ff0b58+)    3286 x 2053      route stage     -0.484     -78.002    0.000     0      0             4,580,633
24s5   (6ff0b58+)    3286 x 2053      route stage     -0.698     -106.193   0.000     0      0             4,598,983
D24    (bfb3071+)    3286 x 2053      global route    -0.941     -67.015    0.000     n/a    0             n/a
23R    6ff0b58       3286 x 2053      final           +0.008     0.000      +0.080    0      0             4,549,007
E23R   6ff0b58       3286 x 2053      ECO on run 23R  -0.293     -3.927     +0.077    0      n/a           n/a
23C    f435a16       3286 x 2053      repair stage    +0.008     0.000      +0.080    0      0             4,549,007
L3     (L)           3286 x 2154      global route    n/a        n/a        n/a       n/a    congested     n/a
L4     147a296       3539 x 2154      global route    -3.616     -5708.439  0.000     n/a    0             4,919,416
L5     (a833d09-)    3539 x 2154      placement       n/a        n/a        n/a       n/a    n/a           n/a
L6     9d88d91       3539 x 2154      repair stage    -0.999     -21.002    +0.041    0      0             4,938,726
C7     9c3e79a       3539 x 2154      global route    -5.429     -6171.706  0.000     n/a    5 edges       4,917,042
L7     b7d594d       3539 x 2154      repair stage    -0.676     -117.721   +0.032    0      0             4,992,775
25     18f3eb6       3539 x 2154      repair stage    -0.798     -109.400   +0.030    0      0             4,977,282
26     05507ce       3539 x 2154      repair stage    -0.579     -49.079    +0.026    0      0             4,942,018
27     a5dcc23       3539 x 2154      route           n/a        n/a        n/a       7273   0             n/a
28a    (28)          3539 x 2154      global route    -3.001     -4930.993  0.000     n/a    n/a           4,979,617
28b    (28)          3539 x 2154      detailed route  n/a        n/a        n/a       9990   n/a           n/a
28f    (28)          3539 x 2154      detailed route  n/a        n/a        n/a       2275   n/a           n/a
28p    (28)          3539 x 2154      global route    n/a        n/a        n/a       n/a    congested     n/a
28c    (28)          3539 x 2154      repair stage    -1.072     n/a        +0.009    0      0             n/a
28d    (28)          3539 x 2154      repair stage    -0.717     n/a        +0.027    0      0             n/a
28e    cc1da81       3539 x 2154      repair stage    -0.780     n/a        +0.026    0      0             n/a
29     2decf44       3539 x 2154      final (29)      -0.752     -59.05     +0.027    0      0             4,942,018
E29    2decf44       3539 x 2154      ECO on run 29   -0.992     -210       +0.021    0      n/a           n/a
30a    (30)          3539 x 2154      detailed route  n/a        n/a        n/a       9949   n/a           n/a
30b    (30)          3539 x 2154      global route    n/a        n/a        n/a       n/a    congested     n/a
30c    (30)          3539 x 2154      global route    -1.715     n/a        n/a       n/a    congested     n/a
30d    (30)          3539 x 2154      detailed route  -1.696     -984.431   n/a       608    0             4,930,590
30C    ae6ed31       3539 x 2154      repair stage    -0.883     n/a        +0.026    0      0             4,942,018
30e    (30)          3539 x 2154      repair stage    -0.750     n/a        +0.026    0      0             4,942,018
30     d246ddc       3539 x 2154      final (30)      -0.748     -59.16     +0.027    0      0             4,942,018
E30    d246ddc       3539 x 2154      ECO on run 30   -0.986     -209.4     +0.021    0      n/a           n/a
E30b   659c193       3539 x 2154      ECO on run 30   -0.990     -217.4     +0.024    0      n/a           n/a
31     d9c5733       3539 x 2154      repair stage    -0.750     n/a        +0.026    0      0             4,942,018
32a    (32)          3539 x 2154      repair stage    -0.541     n/a        +0.075    0      0             5,148,620
32b    (32)          3539 x 2154      repair stage    -0.967     n/a        -0.175    0      0             5,153,716
32c    (32)          3539 x 2154      repair stage    -0.535     n/a        +0.074    0      0             5,153,716
32     a584629       3539 x 2154      repair stage    -0.750     n/a        +0.026    0      0             4,942,018
33     8c5681a       3539 x 2154      repair stage    -0.750     n/a        +0.026    0      0             4,942,018
34     (34)          3539 x 2154      repair stage    -0.366     n/a        +0.018    0      0             5,014,942
35     c0e7577       3539 x 2154      repair stage    -0.366     n/a        +0.018    0      0             5,014,942
E35b   (35)          3539 x 2154      ECO on run 35   -0.808     -704.703   +0.022    0      n/a           n/a
W1     (W16)         3539 x 2154      global route    n/a        n/a        n/a       n/a    congested     n/a
T1     (W16)         3539 x 2154      global route    n/a        n/a        n/a       n/a    congested     n/a
T2     (W16)         3539 x 2154      global route    -2.461     -558.025   0.000     n/a    0             n/a
V1     (W16)         3539 x 2154      detailed route  -2.005     -1290.694  0.000     1,256  0             n/a
V2     (W16)         3539 x 2154      global route    n/a        n/a        n/a       n/a    congested     n/a
V3     (W16)         3539 x 2154      global route    -4.054     -2026.737  0.000     n/a    0             n/a
V4     (W16)         3539 x 2154      global route    n/a        n/a        n/a       n/a    congested     n/a
V5     (W16)         3539 x 2154      global route    -1.510     n/a        n/a       n/a    0             n/a
V6     (W16)         3539 x 2154      global route    -1.740     n/a        n/a       n/a    0             n/a
V7     (W16)         3539 x 2154      detailed route  n/a        n/a        n/a       2,500  0             n/a
36     06361aa       3539 x 2154      route stage     -0.737     -365.829   0.000     0      0             n/a
36a    (36)          3539 x 2154      repair stage    n/a        n/a        n/a       33     0             n/a
36b    (36)          3539 x 2154      repair stage    n/a        n/a        n/a       5      0             n/a
36c    (36)          3539 x 2154      repair stage    n/a        n/a        n/a       598    0             n/a
36d    (36)          3539 x 2154      repair stage    n/a        n/a        n/a       108    0             n/a
36e    (36)          3539 x 2154      repair stage    n/a        n/a        n/a       0      0             n/a
36f    (36)          3539 x 2154      repair stage    n/a        n/a        n/a       n/a    0             n/a
36g    06361aa       3539 x 2154      repair stage    n/a        n/a        n/a       21     0             n/a
37     (36)          3539 x 2154      route stage     -1.784     -1008.985  0.000     0      0             n/a
=====  ============  ===============  ==============  =========  =========  ========  =====  ============  ==================

Runs 6 to 12 started from the netlist of the RTL at 0b8e10d (89,084 cells),
buffered every port before the design repair, and ran with four threads, so
their figures are not directly comparable with those of runs 1 to 5. Their
area is the design area after global routing, or after the clock tree
where global routing stopped (run 6); those of runs 7, 11 and 12 were not kept.

Run O2 placed the netlist of the merge tree order unit (101,123 cells) with
four threads; its WNS and TNS are those of placement, on estimated wires and
ideal clocks, and its area is the placed design area.

Runs O3a and O3b placed the netlist of the merge tree order unit with the
clusterer's earlier judge (103,527 cells) with four threads in every stage,
the router included, at placement density targets of 0.6 and 0.65. Their
WNS, TNS and area are read as for run O2.

Runs O4a and O4e ran floorplan, scan, power grid, placement and the clock
tree of the current flow (``make cts``) with four threads, on the netlists of
103,527 and 102,735 cells. Their WNS and TNS are those after the tree and
its repair, on estimated wires, and their area is the design area there.

(F) Floorplan trials for the order unit at eight hits a cycle, on variants
of the floorplan script that are described in ``full_rate_floorplan.rst``
and were not kept; run H2's variant is the floorplan of ae639a8. Runs F1 to
F3 and G0 to G2 used the netlist of 07aee4d (103,527 cells), runs H1 to H3
that of 709c755 (102,735 cells). WNS and TNS are after the clock tree (G2:
the same; H2: after the route stage), DRC is the detailed router's count
where it was stopped, and overflow is the global route's count of gcell
edges short of tracks.

(19) Run 19 ran the flow of 5a8d67c from synthesis with eight threads
(``make THREADS=8 gds``). Its figures are the sign-off command's on the
final layout; the area is the cells' and the memories' as the command
records them. ECO7 ran the ECO stage on it with six threads; its figures
are the sign-off command's slack check under the release's capacitance.

ECO8 is the ECO stage of ``eco_slew_repair.rst`` on run 19 with six
threads, read as ECO7. Runs C1B and C1P rebuilt run 19's clock tree with
four threads, C1B with the flow's own options and C1P from a planned root
(``clock_plan.rst``); their figures are after the tree and its repair, on
estimated wires. Run 20 ran the flow of 0f6e7d1 with eight threads on the
netlist of the judge fixes (126,976 cells) through global routing, which
failed; WNS and TNS are after the clock tree (``judge_fix.rst``). Runs P1
to P4, F108 and F110 are the clusterer's placement trials of
``clusterer_placement.rst``, with eight threads (F108 six, F110 seven);
WNS and TNS are after the clock tree, and a variant not kept is marked +.
Run 21 ran the flow of d4fcea2 with the repair stage of be3986a on the
netlist of 9fe0795 (123,520 cells) to GDS with eight threads; its WNS, TNS
and hold are the sign-off command's slack check on the final layout, its
area the design area that the router reported at the route stage.

Runs E1, E2, T22a, 22, E4 and 23 are those of ``clock_gates.rst``, on the
netlist of 9fe0795 with eight threads (E4 three). E1 is the gate copies
alone, without the routing margins of aa54ccd; E2 is run 21's flow with the
candidate buffer's write side in the clusterer's region; T22a is both.
Their WNS and TNS are the flow's at the end of the global route stage
(T22a: its setup repair before the failed second route). Runs 22 and 23
ran to GDS, run 22 from E1's tree stage and run 23 from run 22's
placement; their WNS, TNS and hold are the sign-off command's on the final
layout, their area the design area that the router reported at the route
stage. ECO23 is the ECO stage on run
23 with six threads; its figures are the sign-off command's slack check
under the release's capacitance. F23m is run 23's repair stage with its
sizing aimed at 0.35 ns, a variant not kept; its figures are the repair
stage's own, on extracted wires. R23c is run 23's flow with the router's
register copying set, through global routing, a variant not kept.

Runs 24, 24s3 and 24s5 are those of ``wait_register.rst``: the netlist of
a register on the earliest waiting time (124,198 cells, a variant not
kept), laid out by the flow of 6ff0b58 with the placer's seed 1, 3 and 5,
eight threads. Run 24 stopped after the clock tree, whose WNS and TNS are
given; runs 24s3 and 24s5 stopped after the route stage, whose own timer
gives their WNS and TNS, and their area is the design area that the router
reported there. The other placement draws of that record stopped at the
tree or at global routing and are given there. D24 is run 23's placement
with gate copies of up to 10 registers within 40 um, through global
routing with six threads, a variant not kept.

Run 23C is run 23 rebuilt from synthesis through the repair stage by the
flow of f435a16 with eight threads, for the CI's slack and supply checks;
its WNS, TNS and hold are the slack check's on the repaired layout, its
area the design area that the router reported at the route stage
(``ci_gates.rst``).

Run 23R is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean
clone of 6ff0b58: it rebuilt run 23 from synthesis with the same netlist
and final DEF, and its figures are the sign-off command's run of every
check on it (SIGNOFF OPEN, 27 checks passed, the die-area goal open;
excerpt ``signoff_6ff0b58.txt``). E23R is the ECO level of the same
run (SIGNOFF OPEN, 26 checks passed, slack, electrical and the die-area
goal open under their pending rows).

Runs L3 to L6 are those of ``order_layout.rst``, with eight threads, on
the netlist of the order unit with headroom: L3 on that of e7fd5d5
(156,863 cells), in run 23's flow with the die 101 um taller, a variant not
kept (L); L4 to L6 on that of 352f0de (154,043 cells). L4's WNS and TNS are
the flow's at the end of global routing, and its area the design area
there. L5 is L6's flow with the order unit alone in the band region, a
variant stopped after placement. L6 ran through the repair of the routed
layout (``make fix``): its WNS, TNS and hold are the repair's last round,
DRC the router's count, and its area the design area that the router
reported at the route stage. The slack check on its repaired layout read
-0.996 ns of setup at the slow corner and +0.041 ns of hold at the fast
one.

(30) Runs 30a to 30d are those of ``track_drop_eco.rst``: new placements
of the netlist of f703b38 (the track drop mend), 30d with the ring
compares that were not kept, by flows that were not kept. 30a, 30b and 30d
ran with eight threads; 30c's global route ran with four. Their WNS is the
worst core_clk path after the repair at global routing, 30d's TNS and
area the flow's figures there, and their DRC the router's count where it
stalled (30a) or was stopped (30d). 30C is the CI of a clean clone of
ae6ed31, with the mend in the repair's first round: its WNS and hold are
the CI's slack check, and its area run 29's, whose placement it keeps.
30e (the mend in the last round, from ``run_q``) and 30 (d246ddc, from a
tie cell) repaired that routed layout again on the same build; 30e's WNS
and hold are the same check's (run 30 read -0.750 ns there), and run 30's
row gives the sign-off command's run on its final layout
(``signoff_run30.txt``). E30 is the kit-update ECO on run 30's layout,
with the sign-off command's figures under the release's capacitance
(-0.988 ns by the flow's timer). E30b is the same ECO with its tie-tree
and clock-slew steps (``signoff_run30_eco.txt``; -0.992 ns by the flow's
timer, no pin over the slew limit). Run 31 is
the CI of a clean clone of d9c5733 (18 passed, 0 failed, 26 min 31 s),
whose slack check read run 30's figures exactly.

(32) Runs 32a and 32b are those of ``clusterer_lane_count.rst``: new
placements (seeds 1 and 2) of a trial form of the clusterer's entry update
(179,752 cells), with the flow of 659c193 and the layout's netlist from
the RTL. 32c repaired 32b's routed layout again without the repair's
series clock repeaters, and left 6 clock pins over the slew limit. Their WNS and hold are the CI's slack check on the repaired
layout, and their area the design area after routing. Run 32 is the CI of
a clean clone of a584629 (18 passed, 0 failed, 32 min 54 s), whose slack
check read run 30's figures exactly. Run 33 is the CI of 8c5681a, whose
chain-end step follows delay buffers too (18 passed, 0 failed, 25 min 35
s); its repaired DEF equals run 32's byte for byte.

(34) Run 34 is that of ``free_count.rst``: the clusterer with the
registered free count and 56 entries (160,826 cells), a new placement
(seed 1) by the flow of 2abeac5 and 8efd7ac with eight threads, and the
layout's netlist from the RTL. Its WNS and hold are the CI's slack check on
the repaired layout, and its area the design area after routing.

(35) Run 35 is ``make -j3 signoff`` on c0e7577 (``make_signoff.rst``),
which rebuilt run 34's layout from synthesis with the same figures; its WNS
and hold are the repair stage's, as for run 34. E35b is the kit-update ECO
of that layout with the mended tie split (b2ff696), by the flow's timer
under the release's capacitance.

(28) Runs 28a to 28f are those of ``run25_faults.rst``, with eight threads,
on the netlist of 05507ce (154,850 cells), by flows that were not kept
except 28e's. 28a is the flow with the
chain-end rule at the stitch, its WNS and TNS those after global routing
and its area the design area there. 28b (ring box at the column's centre,
seed 2) and 28f (the same box at 30% density, seed 5) stopped in detailed
routing with the violations given. 28p priced the repairs for speed and
failed global routing. 28c ran the chain-end rule on the legal placement,
through the repair stage. 28d and 28e are repairs of run 26's routed
layout: 28d with the slew repair after the guard in both rounds, 28e the
flow of cc1da81. Their WNS and hold are the slack check's on the repaired
layout, at the slow and the fast corner. Run 29 is the CI of a clean clone
of 2decf44: its WNS, TNS and hold are the sign-off command's run on its
final layout (``signoff_run29.txt``; -0.754 ns by the CI's slack check),
its area the design area that the router reported at the route stage, as
run 26's. E29 is the kit-update ECO on run 29's layout, with the sign-off
command's figures under the release's capacitance
(``signoff_run29_eco.txt``; -0.994 ns by the flow's timer).

Run L7 of ``order_layout.rst`` added boxes for the clusterer's ring
registers and the odd octants' calibration pipelines and a hard blockage
over the gap between CAL2 and CAL3, on the netlist of 0bed1bf (154,850
cells). C7 is L6's flow on that netlist, as its control, and stopped
after global routing. Its WNS and TNS are the flow's there, its area the
design area there, and its overflow the gcell edges short of free tracks
after its second route. L7 ran through the repair of the routed layout,
and its row is given as L6's is. No slack check was run on it.

(**) Run O1 placed the netlist of the full-rate order unit (136,738 cells)
with three threads; its overflow is that of a trial global route in the
placement report, in tracks. That order unit was not taken into the frozen
RTL.

(*) The flow scripts of 3b5d95c before its outline change, on the RTL of
fa4ae2a. Run 1 used ideal clocks and estimated wires; hold was not yet repaired. In
runs 3 and 5 the flow prints hold as its worst negative slack, so 0.000 means
no endpoint misses. The ECO row is timed with the kit release's 12% higher
met1 to met4 capacitance, on parasitics from OpenRCX; its WNS is a recovery
path.

- ``outline.rst``: runs 1 to 12, the outline, the column order and the
  channels.
- ``full_rate_floorplan.rst``: runs F1 to H3, the arrangements and outlines
  for the order unit at eight hits a cycle.
- ``eco_slew_repair.rst``: ECO8, the ECO's slew repair at its cause.
- ``clock_plan.rst``: C1B and C1P, the clock tree's planned root.
- ``wait_register.rst``: runs 24, 24s3 and 24s5, a register on the
  earliest waiting time, placement draws of both netlists, and the clock's
  part of the ECO's misses.
- ``judge_fix.rst``: the judge fixes, their cases and run 20.
- ``ci_gates.rst``: run 23C, the CI's slack and supply checks and why they
  judge the repaired layout.
- ``order_layout.rst``: runs L3 to L7, the outline and the band region for
  the order unit with headroom, and the boxes and gap blockage of L7.
- ``run25_faults.rst``: runs 28a to 28f, the chain ends, antenna and slew
  faults of run 25's sign-off, and the trials on the clock tree's kind.
- ``queue_head_case.rst``: the bench case that catches the queue head
  register's wait, and the other surviving mutants.
- ``track_drop_eco.rst``: runs 30a to 30d, new placements of the track
  drop mend, and run 30, the mend as an ECO on run 29's routed layout.
- ``clusterer_lane_count.rst``: runs 32a to 32c, the clusterer's entry
  update with the lane count last (not taken into main), and run 32.
- ``free_count.rst``: run 34, the clusterer's free count as a register
  loaded a cycle ahead, with 56 entries, laid out from a new placement.
- ``make_signoff.rst``: run 35, ``make signoff`` on run 34's layout, the
  sign-off of both levels, and E35b, the ECO level's two mends.
- ``run_edge.rst``: the case for a track dropped in the cycle in which
  ``run`` falls, on the RTL before and after its mend (simulator runs, no
  layout).
- ``clusterer_placement.rst``: P1 to P4, the outlines and run 21.
- ``port_buffers.rst``: the port buffers of runs 6 to 12.

(+) Run 13 ran with four threads in every stage, the router included
(``make THREADS=4 ROUTE_THREADS=4``). Its WNS and hold are the router's
last repair round on extracted wires. Its final layout holds 334 cells of
drive 16, 266 dlygate4sd1_1 and no mux4, which the kit update bans (run 5:
460, 140 and 0).

- ``clock_tree.rst``: run 13, trunk slew, clock-pin slew and the skew bound.
- ``reset_tree.rst``: run 13, the core reset's buffer tree and recovery.
- ``antenna.rst``: run 13, why the router's antenna check and sign-off's
  disagreed.
- ``npc.rst``: run 13, the cause of the npc.2 markers.

(++) The floorplan script of run 13 on the flow of c6c2be6, tried and not
committed. Runs 14a, 14c and 14 ran from the RTL of 4725eae (89,185 cells)
with eight threads in every stage and the router. Run 14's WNS and hold
are the router's last repair round; sign-off's figures are in
``closure.rst``.

- ``closure.rst``: runs 14a, 14c and 14, the combined closure layout and
  its whole sign-off run.
- ``w_sizing.rst``: the choice of W from trial synthesis.
- ``late_candidate.rst``: the late candidate without its track, and the
  surviving mutants (bench runs).
- ``eco.rst``: the kit-update ECO on run 5.
- ``eco_guard.rst``: the ECO on run 14, where the design repair slowed
  failing paths, and the guard that takes it back there.

(***) Run 15 is run 14 with the repair stage on the routed layout; its WNS
and hold are the stage's last round, and its area is the routed design area
before the stage. Run 16 is run 15 with the core reset synchronizer moved
to the centre of its tree, run from run 15's scan-stitched database and
not taken into the frozen flow (``reset_tree.rst``).

(+++) Runs 17a to 17 ran the flow with run 16's reset change from
synthesis with eight threads. Run 17a fenced the track input registers at
the pins and run 17b left them unfenced, both with the fab_clk repeaters
of commit 81d3301, on flows that were not committed. Run 17c is run 17
without the repeaters, and was stopped before fill. Run 17t is run 17's
repair stage again with clock repeaters (branch clockfix), from run 17's
routed database. The WNS and hold of runs 17c, 17 and 17t are the repair
stage's last round, and run 17's area is sign-off's cell and memory area.

(18) Runs 18a to 18g ran the repair stage again on copies of run 17's
routed database with the changes that commit 6468a2d keeps (18e) and with
earlier forms of them that were not committed; 18p ran from run 17's
scan-stitched database with the reset port repeaters in the placement
stage, and was stopped in the repair stage, so its WNS and hold are the
router's after detailed routing. Run 18f was stopped after its first
round. Run 18g's commit is on branch leaf. The WNS and hold of runs 18a to
18e, 18g and ECO5 are the repair stage's or the ECO's last round.

(18r) Run 18 is the release run of release 1.0: ``make -j3 -k signoff
eco_views`` on a clean clone of commit 872954b, which repeated run 17's
netlist and trial 18e's layout and ECO exactly. Its WNS and hold are the
repair stage's last round, as for 18e, and its area is sign-off's cell
area (1,363,560 um2) and the memories' (2,663,854 um2).

- ``w16_layout.rst``: runs W1 to V7, trial layouts of the netlist at
  ``W`` = 16 (148,626 cells) from commit e485cb0 with changes that were not
  committed (W16); their WNS, TNS and hold are those after the repair at
  global routing, and the DRC counts of V1 and V7 are detailed routing's
  when it was stopped. Runs 36 and 37 at ``W`` = 16 on the flow of 06361aa,
  37 with a clock balancing step that was not committed, and the variants
  36a to 36g of the first repair round on run 36's routed layout, whose DRC
  counts are the router's after its last call; 36e's is that of its first
  round, which closed, and its second round was stopped at 191 after three
  calls. The record also holds the tree
  builder's trials on run 35's placement.
- ``w16_default.rst``: ``W`` = 16 as the default width at 82e85be to
  6c3a0ab, its synthesis, the cases generated again at 16, and the bench,
  coverage and mutants against those at ``W`` = 32 (synthesis, model and
  bench runs, no layout); main is back at 32.
- ``signoff_memory.rst``: the sign-off command's memory on run 35's layout
  in a group limited to 23.5 GiB.
- ``release.rst``: runs 18a to 18g, the repair stage's clock repeaters,
  second clock drivers and reset port repeaters, the ECO on 18e, and the
  release run (run 18 and ECO6).
- ``track_inputs.rst``: runs 17a to 17, the fenced track input registers,
  run 17's whole sign-off run and its ECO.
- ``fix_stage.rst``: run 15, the repair of the routed layout before fill,
  and its whole sign-off run.
- ``eco_run15.rst``: the ECO on run 15, its whole sign-off run and the
  cause of its recovery misses.
- ``order_unit.rst``: run O1, the order unit at full rate (136,738 cells),
  run O2, the merge tree order unit (101,123 cells), runs O3a and O3b, the
  merge tree with the clusterer's earlier judge (103,527 cells), with which
  the sustained run passes, and the sustained bench run on the frozen RTL.
- ``clock_tree.rst`` also holds runs 15a to 15e, copied clock gates and
  clock nets routed first, tried from run 15's placement.
- ``judge_review.rst``: the review of the clusterer's earlier judge, its
  scenarios in the model and the RTL, and the requirement check (bench and
  model runs, no layout).
