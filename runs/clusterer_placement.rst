Planned placement of the clusterer
==================================

Release 1.1's clusterer keeps a history of 48 entries, a lane register and
an age for every entry. The block now synthesizes to 126,976 cells, of which
the clusterer takes 53,924 (0.455 mm2). In run 19's outline (3,099.94 x
1,936.64 um) and arrangement, this netlist does not route globally (run 20).
Every run below took the flow from the floorplan to global routing with
eight threads (``make THREADS=8 ROUTE_THREADS=8 global_route``) on the
synthesized netlist of commit 87741e8, in the build folder
``/var/cache/btag-place``. Setup is the flow's slow-corner figure after the
clock tree.

Cause in run 20
---------------

Run 20 was repeated in this build folder with commit 87741e8's flow. Its
router lines and setup match run 20's, but for the worst gcell (362%
against 368%).

We split the cells by the registers that they feed and counted, on run 20's
placed DEF, the nets whose pins lie on both sides of x = 1,737 um, the west
edge of the candidate buffer column (scripts outside the project):

- 1,239 nets cross that edge, 818 of them the clusterer's. The placer had
  put the clusterer's pointer logic (``head``), part of its sums, its
  divider and its output register east of the column, in the matcher strip,
  and about 2,600 of its cells in the column's channels.
- The worst overflow, 362% near (1,738.8, 1,007.4) um, is the mouth of the
  channel between SL1 and CB0, through which those nets pass.
- Within the band the clusterer's cells spread from x = 960 um to the
  strip, and its 48 slots each reach across most of that width.

The strip east of the band is 218 um wide (x 1,519.2 to 1,737.4 um, from
the floorplan record), not 441 um. The router's area in the GRT-1285 line
starts at x = 1,297 um inside the band. The strip is 0.42 mm2, and the
clusterer needs about 0.9 mm2 at 60% density once scan flip-flops and the
placer's buffers are counted, so the strip alone cannot hold it.

Method
------

``flow/cluster_regions.tcl`` builds the regions before the first placement
of the scan stitch stage, so that the chains follow them. A register
belongs to a slot when it sits in ``g_entry[s]`` or in one of the
clusterer's per-slot arrays, to a group sum by ``group_*[g]``, and otherwise
to the clusterer's shared logic. Each gate is traced back from the
registers' inputs and takes the part of every register that it feeds. A
gate that also feeds registers of another unit stays free (177 gates).

The placer keeps every cell that is not in a region's group out of the
region, whatever its type. The buffers that the placer, the repairs and the
clock tree add belong to no group, so the placement stage removes the
regions after global placement, and legalization starts from the planned
places.

Trials
------

=====  ===================================================  ============  ==============================================
run    regions                                              setup (ns)    global route
=====  ===================================================  ============  ==============================================
20     none (run 19's flow)                                 -0.459 / -76  15% of the die over, up to 362%, fails
P1     48 slot slices across the column, x 897 to 1,727     -2.287 /      33% of the die over, up to 2,375%, fails
       um, shared logic in a band across the middle, group  -2,084
       sums at the east end of their slices
P2     one region for the clusterer, x 897 to 1,727 um      -0.081 /      16% of the die over, up to 297%, fails
       over the band's height                               -0.774
P3     as P2, and the strip north and south of the band     -0.241 /      19% of the die over, up to 451%, fails
       (x 1,519 to 1,727 um, y 42.7 to 1,893.9 um), 49%     -12.807
       of the region's area
=====  ===================================================  ============  ==============================================

**P1.** Each slice was 784 um wide and 15 um high. The worst path ran from
the lane register's rotation (``u_cluster.first[2]``) through a compare of
slot 1 to ``u_cluster.update_later[1]``, over 4.7 mm of wire, because the
compare's gates spread along the slice and back. The tree stage's repair
then removed 63,392 buffers and added 104,525, and the overflow grew over
both halves of the column:

.. code-block:: text

   [WARNING GRT-9012] 33% of the die asks for more than detailed routing can fill, up to 2375% near (1435.2, 427.8) um.
   [WARNING GRT-1285] 9411 nets must cross the edge of the area from (945.3, 0.0) to (1455.9, 1936.6) um, but at these settings the router counts 5292 tracks across it

**P2.** With one region the placer put the slots in order from west to
east, and the shared logic at the west side, by the lane register. Setup
after the tree improved to -0.081 ns, and the worst path moved to the order
unit's last node (``u_order.u_final.head`` to a bank's ``time_q``). Nothing
of the clusterer is left in the buffer column's channels, and the channel
mouth is clear. The overflow stayed about as large as in run 20 but moved
into the column and to the gap between CAL0 and CAL1:

.. code-block:: text

   [WARNING GRT-9012] 16% of the die asks for more than detailed routing can fill, up to 297% near (786.6, 1476.6) um. With 31078 tracks over 115% and 3701 gcell edges short of free tracks
   [WARNING GRT-1285] 3415 nets must cross the edge of the area from (0.0, 455.4) to (1297.2, 1476.6) um, but at these settings the router counts 2906 tracks across it

On P2's placed DEF, 2,400 to 2,700 nets cross each north-south line through
the column (x = 1,000, 1,100, 1,297 and 1,500 um), about half of them between
two clusterer cells, against about 2,850 horizontal tracks over the band's
height at the router's settings. The slots in order along x make every such
line cut the judge's inputs from all slots east of it and the lanes'
broadcast to them. The strip north and south of the band held almost no
cells.

**P3.** The strip north and south of the band joined the column's region,
which lowered its cell area from 60% to 49% of the region. Overflow inside
the band's part of the column fell to a few light squares, but the slots
placed in the south strip talk to the rest through the neck between CAL3's
east side and SL0, which became the worst place:

.. code-block:: text

   [WARNING GRT-9012] 19% of the die asks for more than detailed routing can fill, up to 451% near (1435.2, 427.8) um. With 28868 tracks over 115% and 10917 gcell edges short of free tracks
   [WARNING GRT-1285] 3069 nets must cross the edge of the area from (0.0, 455.4) to (2208.0, 1476.6) um, but at these settings the router counts 2424 tracks across it

Setup after the tree was 0.16 ns worse than P2's, again on the order unit's
last node. P3 was not kept.

==============================  =========  =========  =========  =========
figure                          run 20     P1         P2         P3
==============================  =========  =========  =========  =========
die area over capacity          15%        33%        16%        19%
worst gcell                     362%       2,375%     297%       451%
tracks over 115%                30,676     388,633    31,078     28,868
gcell edges short of tracks     3,977      89,611     3,701      10,917
setup after the tree (ns)       -0.459     -2.287     -0.081     -0.241
utilization (floorplan check)   51.3%      53.5%      51.2%      51.5%
==============================  =========  =========  =========  =========

Result
------

None of the trials routes globally in run 19's outline. The flow keeps P2
(commit of this record), which takes the clusterer out of the buffer
column's channels, keeps its setup within 0.081 ns after the tree and
leaves the overflow about as large as run 20's, in other places:

- inside the column, where about 2,500 nets cross every north-south line
  against about 2,850 tracks, so any uneven part overflows;
- at the gaps between CAL0 and CAL1 and between CAL2 and CAL3, where the
  control pins of the calibration memories and the read data of their
  second ports pass into the band. These gaps were also over capacity in
  run 20, less so.

The slot order and the column's density are not what limits it. The
clusterer's 48 slots each reach the lanes and the judge, and at 0.9 mm2 its
cut across any line exceeds the band's tracks. What is left:

- a larger outline, one step at 1.6:1 (about 2.5% more area) with the same
  arrangement and P2's region, which was not run;
- the shared logic in a box at the centre of the column with the slots
  around it, so that the judge's inputs come from all sides and each line
  cuts about half as many of them. Not run;
- the gaps beside the calibration memories, which need their own look at
  which pins and buses pass there.

Central box and larger outlines
-------------------------------

The next trials ran on the netlist of the judge's retiming (commit 9fe0795,
123,520 cells, clusterer 50,178), through global routing, build
``/var/cache/btag-s17`` and one build folder for each outline.

- **P4** put the clusterer's shared logic and sums in a box at the centre of
  the column (x 1,145 to 1,539 um, y 719 to 1,219 um) and the slots in a
  region of four boxes around it, in run 19's outline. It was worse on both
  counts: setup after the tree -1.256 ns, from the lane register at the
  centre to a slot's vote (``u_cluster.rank_time[4][0]`` to
  ``u_cluster.g_entry[42].voted_q``), and 18% of the die over, up to 406%
  at the mouth of the channel between SL1 and CB0. With the retiming the
  compare and the vote share a cycle, so the lanes cannot reach far slots.
- **Outlines 1.06, 1.08 and 1.10** scaled run 19's outline by those factors
  at 1.6:1 with P2's single region and its cells at 50% of the region's area
  instead of 60%, since the column's wires, not its cells, overflowed.

==========  =====================  ====================================================  ============
outline     die (um)               global route                                          setup after
                                                                                         the tree (ns)
==========  =====================  ====================================================  ============
1.06        3,286.48 x 2,053.04    routes: 10% of the die over 115%, up to 143%, no      met
                                   gcell edge short of tracks
1.08        3,348.12 x 2,092.48    fails: 737 gcell edges short, 3,864 nets across the   n/a
                                   buffer column's middle against 3,595 tracks
1.10        3,409.76 x 2,130.56    fails: 112 gcell edges short, up to 161% at the       -0.234
                                   south end of the buffer column
==========  =====================  ====================================================  ============

.. code-block:: text

   1.06 [WARNING GRT-9012] 10% of the die asks for more than detailed routing can fill, up to 141% near (1656.0, 841.8) um. With 7535 tracks over 115% and 0 gcell edges short of free tracks
   1.08 [WARNING GRT-1285] 3864 nets must cross the edge of the area from (1455.9, 897.0) to (2456.4, 1186.8) um, but at these settings the router counts 3595 tracks across it
   1.10 [WARNING GRT-1285] 3880 nets must cross the edge of the area from (1455.9, 0.0) to (2049.3, 1000.5) um, but at these settings the router counts 3422 tracks across it

The larger outlines failing where 1.06 routes shows that the result rests on
where the placer puts the crossings through the buffer column, not on area
alone; we did not find out why they fall differently. The flow takes the
1.06 outline (6.747 mm2) and P2's region at 50%. The same placement and
global route came out of seven and of eight threads.

Run 21: detailed routing of the 1.06 outline
--------------------------------------------

``make THREADS=8 ROUTE_THREADS=8 route`` on commit d4fcea2's flow (the 1.06
outline and the region at 50%; the netlist of 9fe0795, build
``/var/cache/btag-fd``) routes without a violation and without an antenna
net. The route stage took 1,060 s, most of it in the router's repair rounds
on extracted wires, against 243 s in run 19. A run of the same stages with
seven threads up to global routing and eight for the route gave the same
figures.

.. code-block:: text

   route: round 1, 0 antenna nets
   route: 0 routing violations
   route: wns max -2.534
   route: tns max -367.365

Setup misses by 2.534 ns after routing, against a met slack after the
clock tree. The worst path runs from the ring's head register
(``u_cluster.head[1]``) through the free count and the insertion span to
the enable of history entry 8's static clock gate, and then over four
slew repeaters of about 0.5 ns each to the gate. Its launch clock arrives
8.66 ns after the edge, at the end of a 21-level branch, and the gate's own
clock 5.88 ns, so 2.8 ns of the path is the tree's imbalance between a
register and a clock gate. The floorplan check reads 40.8% utilization.

The ten worst core_clk endpoints, read by a script outside the project
(``report_checks -group_path_count 10 -endpoint_path_count 1`` at the slow
corner) on run 21's databases: after the clock tree on placement estimates,
and after routing on the route stage's extracted wires.

.. code-block:: text

   after the clock tree
   u_match.stage1_leaf[18][2]$_DFFE_PP_/D     -0.146
   u_match.stage1_leaf[18][20]$_DFFE_PP_/D    -0.076
   u_match.stage1_leaf[0][9]$_DFFE_PP_/D      -0.064
   u_match.stage1_leaf[17][5]$_DFFE_PP_/D     -0.051
   u_match.stage1_leaf[16][14]$_DFFE_PP_/D    -0.049
   u_match.stage1_leaf[17][9]$_DFFE_PP_/D     -0.047
   u_match.stage1_leaf[17][1]$_DFFE_PP_/D     -0.045
   u_match.stage1_leaf[17][6]$_DFFE_PP_/D     -0.040
   u_match.stage1_leaf[17][23]$_DFFE_PP_/D    -0.036
   u_match.stage1_leaf[17][2]$_DFFE_PP_/D     -0.027

   after routing
   u_cluster.g_entry[8].u_static_gate.u_cell/GATE    -2.534
   u_cand_buf.g_valid[1].valid_q[16]$_DFF_PP0_/D     -1.094
   u_cand_buf.g_valid[5].u_gate.u_cell/GATE          -1.094
   u_cand_buf.g_valid[0].valid_q[24]$_DFF_PP0_/D     -1.089
   u_cand_buf.g_valid[7].u_gate.u_cell/GATE          -1.088
   u_cand_buf.g_valid[3].u_gate.u_cell/GATE          -1.086
   u_cand_buf.g_valid[0].valid_q[20]$_DFF_PP0_/D     -1.084
   u_cand_buf.g_valid[0].valid_q[0]$_DFF_PP0_/D      -1.082
   u_cand_buf.g_valid[1].u_gate.u_cell/GATE          -1.076
   u_cand_buf.g_valid[0].valid_q[25]$_DFF_PP0_/D     -1.074

After the clock tree the misses are within 0.15 ns, all in the matcher's
first stage. The stage's own report, with its repair's estimates, read
them as met. After routing the clock gates of the clusterer's entries and
of the candidate buffer's slot valid bits lead, each a gate whose own clock
comes early in the tree. The routed figures are the flow's, not the
sign-off command's.

The repair stage on run 21 (``make THREADS=8 ROUTE_THREADS=8 gds``)
first stopped in its first round with six routing violations, shorts where
more nets than tracks meet at about (1,630, 890) um inside the clusterer's
region. Among its changes the round had put a second driver of the clock
net ``clknet_2_1__f__000811_`` at (1,645.4, 905.8) um, beside that spot,
and resized 496 cells there and elsewhere for setup. The router reported
that its call had not closed the route, as the route stage's own calls
sometimes do before a later call clears them. The repair stage now calls
the router again while violations are left, three times at most (commit
be3986a). With that, the second call of the first round left no violation,
the final round's first call none, and the stage, fill and GDS finished
(2,209 s for the repair stage, the final stage and the GDS together). The
router's lines of the first attempt are in
``tools/logs/run21_repair_stage.txt``.

The sign-off command's slack, electrical and clock checks on run 21's final
layout (``--only slack,electrical,clocks``, eight jobs, build
``/var/cache/btag-fd``):

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 874 s
         fail slew/func/ss_100C_1v60: 12 pins over; worst clkbuf_2_2_0__000840_/A 0.574 ns (at most 0.5), clkbuf_2_0_0__000840_/A 0.5717 ns (at most 0.5)
   OPEN  slack        47 of 48 items passed, 876 s
         fail setup/func/ss_100C_1v60: -1.912 ns (at least 0), u_cluster.live[29]$_DFF_PP0_/Q to u_cluster.g_entry[8].u_static_gate.u_cell/GATE; 503 of 48951 endpoints miss, by 307.4 ns in all

   PASS  clocks       16 of 16 items passed, 2047 s
   figures: period_ns=9.615 setup_slack_ns=-1.912 hold_slack_ns=0.02362

Hold is met at every corner and mode, +0.024 ns at the fast corner. The
clock check passes, with a clock-pin slew of 109.9 ps at the typical
corner and a port skew of 0.293 ns; the command's figures give a core_clk
skew of 0.998 ns and a mean latency of 8.33 ns at the slow corner. The
repair stage took the worst setup from -2.534 ns at the route stage to
-1.912 ns.

Not run: the other sign-off checks on run 21, and
the floorplan check's own figures for run 20 and P2 come from the placed
DEFs kept in the build folder (``scripts/fpcheck.py`` on each). The
utilization stays short of the 55% target, which is listed as open.

Congestion maps: ``runs/img/run_20_congestion.png``,
``runs/img/run_P1_congestion.png``, ``runs/img/run_P2_congestion.png``,
``runs/img/run_P3_congestion.png`` (``scripts/congestion_map.py``, from the
router's report and the tree stage's DEF). The congestion report lists at most 20,000
gcell edges, so the map's sums are lower bounds in all three runs. The
router's own lines are in ``tools/logs/clusterer_placement.txt``.
