Layout of the order unit with headroom (runs L3 to L7)
======================================================

The order unit with headroom (pair nodes of four lanes, upper nodes of
eight, a last node over 32-bank stores) brings synthesis to 154,043 cells
and 1.465 mm2 of standard cells, against 123,520 cells and 1.211 mm2 before.
The order unit alone grew from 34,411 to 61,144 cells. This record finds
why the layout of run 23, even with the die 101 um taller, no longer routes
with it, and gives the floorplan and placement that route it with no
overflow and no routing violation (run L6).

Runs L3 to L6 used eight threads in every stage and in the router. The
router's and the tree builder's lines are in the tools folder's log
excerpt for this record. L3 laid
out the netlist of the first RTL with headroom (e7fd5d5, 156,863 cells),
L4 to L6 that of 352f0de (154,043 cells). Figures marked "flow" are the
flow's slow-corner timer at the end of each stage, "fix" the repair stage's
own timer on extracted parasitics, and "slack check" ``make slack
CHECK_STAGE=fix/final``. None is the sign-off command's.

Cause
-----

L3 placed the new netlist in run 23's outline made 101 um taller
(3,286.48 x 2,154.24 um). With the netlist before the headroom this outline
routed globally with no overflow. With the new one, global routing stopped
with congestion: 16% of the die asked for more than detailed routing can
fill, up to 254% at (786.6, 1,697.4) um by CAL0 and CAL1, 6,135 gcell
edges were short of free tracks, and 669 nets had to cross the edge from
(0, 1,690.5) to (945.3, 2,154.2) um, west of and over CAL0, where the
router counted 373 tracks.

The band west of the clusterer's column (x 2.8 to 1,142 um, y 463 to
1,689 um) was full. Its cells took 51.3% of its area by the placed DEF, against 41.0% with
the old netlist in the same outline, and the placer had reached its target
density there. The column is an exclusive region, and the calibration
memories wall the band north and south, so the rest left through the 50 um
side gaps. 1,123 of the order unit's flip-flops lay outside the band, most
of them queue entries:

=========================================  ===========  ===============================
place (from the placed DEF)                flip-flops   mostly
=========================================  ===========  ===============================
north edge channel over CAL0 and CAL1      313          queue 1
west gaps beside CAL0 and CAL2             131          queue 1
gaps between CAL0 and CAL1, CAL2 and CAL3  148          upper nodes, queues 4 and 5
gaps east of CAL1 and CAL3                 71           queue 4
south edge channel                         55           queue 4
strip south of the column                  362          queue 4
in the column, north strip                 43
=========================================  ===========  ===============================

The queues are fed by the calibration pipelines, and those of the odd
octants read port 1 of their memory, whose capture rows lie in the edge
channels. Every wire from these cells to the band crossed a side gap,
which is what the router counted west of CAL0. The congestion map shows
the gaps between the memories and the edge channels, and the band's east
mouth by CAL3:

.. image:: img/run_L3_congestion.png

The demand is about 0.28 mm2 more cell area in that part of the band than
with the old order unit. Growing the die in height gives at most 8 um more
within 5% of 1.6:1, so the die had to grow in width.

Fix
---

**Outline** (``flow/floorplan.tcl``). The die is 253 um (550 sites) wider,
3,539.48 x 2,154.24 um (1.64:1, 7.62 mm2). The buffer columns are placed
from the east edge and the clusterer's column from the candidate buffer
column, so the whole width goes to the band west of the column, which then
runs to x = 1,396 um. The edge channels beyond the port 1 capture rows get
soft blockages, since the band reaches them only through the side gaps.
With these alone (L4), the band held its cells at 42.5% and the edge
channels at 2 to 3%, and global routing ended with no gcell edge short of
tracks. But 1,572 of the order unit's flip-flops still slid past the
column's ends into the strip: 1,237 south of the column (986 of them in
queues 4 and 5, 214 in the pair nodes) and 295 north of it, nearly all the
last node's bank registers. The last node's banks, split across the
column, set the worst path after global routing, -3.616 ns from the last
node's head register to a bank register.

**Band region** (``flow/band_region.tcl``). The order unit is held to the
band west of the column by a region of the column's height, like the
clusterer's. With the order unit alone in it (L5), the global placer kept
every other cell out of the region, whatever its type, and the hit inputs
and calibration pipelines were pushed into the strip and the edge
channels. They feed the queues, so they are members too (L6): the region
holds the registers of ``u_order`` and ``g_octant`` and the 67,028 cells
in all that feed only them, at 45% of its area. The memories' capture
registers stay outside, in their rows at the macro edges. In L6 every one
of these flip-flops lies in the band, the edge channels hold 1.0 and 1.4%
of their area, and the strip south of the band only the status log, the
register block and the bus interface.

.. image:: img/run_L6_place.png

Results
-------

=====================================  ===================  ===================  ===================
figure                                 L3                   L4                   L6
=====================================  ===================  ===================  ===================
netlist (cells)                        156,863              154,043              154,043
outline (um)                           3,286.48 x 2,154.24  3,539.48 x 2,154.24  3,539.48 x 2,154.24
order flip-flops outside the band      1,123                1,572                0
utilization at placement (fpcheck)     n/a                  n/a                  39.5%
WNS / TNS after the tree (flow)        0.000 / 0.000        -0.197 / -13.652     -0.143 / -1.219
global route, gcell edges short        6,135 (stopped)      0                    0
WNS / TNS after global route (flow)    not reached          -3.616 / -5,708.4    -2.988 / -424.5
route: violations, antenna nets        not reached          not run              0, 0
WNS / TNS after route (flow)           not reached          not run              -1.849 / -387.1
WNS / TNS after repair (fix)           not reached          not run              -0.999 / -21.0
setup slow, hold fast (slack check)    not reached          not run              -0.996, +0.041 ns
=====================================  ===================  ===================  ===================

The congestion map of L6's global routing:

.. image:: img/run_L6_congestion.png

L4's map, with the outline change alone, is
``runs/img/run_L4_congestion.png``. In L6 the most crowded squares
lie in the clusterer's column by CB0's write channel (594 tracks over the
adjusted capacity in a 100 um square), but no gcell edge is short of free
tracks.

After global routing the flow's figure is worse than its own repair left
it (-0.244 ns in L6): the second global route and the antenna repair send
some short nets round the crowded mouth of the gap between CAL2 and CAL3
(0.42 pF on a net whose pins are 52 um apart), and slews there run to
4.6 ns. Detailed
routing ended with no violation and no antenna net, and the repair of the
routed layout took setup from -1.802 to -0.999 ns by its own timer::

    setup slow  -0.996 ns     129 failing  worst at u_cluster.g_entry[5].end_q[5]$_DFF_P_/D
    setup fast  +2.982 ns       0 failing  worst at u_trk_in.trk_data_q[21]$_DFF_P_/D
    hold  slow  +0.251 ns       0 failing  worst at u_ahb.hrdata[20]$_DFF_PN0_/RESET_B
    hold  fast  +0.041 ns       0 failing  worst at u_cluster.g_entry[1].time_q[13]$_DFF_P_/SCD
    PASS: supply connection, VPWR and VGND

The 129 failing endpoints at the slow corner:

========================================================  =========
paths                                                     endpoints
========================================================  =========
clusterer history (live, head, tail, window, entries)     77
clusterer head to its selection and the last node         11
order unit's waiting time to the history entries          3
inside the order unit's upper nodes                       27
calibration memory CAL3 to octant 7's pipeline             5
register block's match distance to the matcher            6
========================================================  =========

The worst path, from slot 35's live bit to slot 5's end time, has a chain
of slew buffers on a detoured net in the column.

Stage times in L6: floorplan to scan stitch 8 s, placement 39 s, clock
tree 153 s, global route 190 s, route 222 s, repair 14 minutes with its
three extractions, slack check 6 minutes.

Setup after the repair
----------------------

We timed L6's repaired layout as ``make slack CHECK_STAGE=fix/final`` does
(the repair stage's database, its extracted slow-corner parasitics and the
flow's constraints, three threads) and read the worst path to each of the
129 failing endpoints: its clock arrivals, its cells and wires, and where
its cells lie. Run 23C's repaired layout, run 23 rebuilt by the same flow,
was timed the same way for comparison.

The timer splits each path's time into logic, buffers, wire and clock.
Every failing path has 7.6 to 9.5 ns of data delay, of which 1.2 to
6.4 ns are logic, 0.7 to 5.8 ns the 2 to 26 buffers that the repairs put
on long nets, and 0.3 to 1.8 ns wire. The late derate is part of these
and adds about 0.4 ns to a path. The launch clock reaches its register 9.1
to 9.3 ns after the pin, and the clock costs a path 0.2 to 1.0 ns (launch
less capture less the reconvergence credit). At most 0.5 ns of that is a
difference of latency, and the rest is the 5% derate on the part of the
tree that the two registers do not share.

In the table, the distance runs from the start register to the end
register, the cell path adds the steps between consecutive cells of the
path, and the other figures are the group's means in ns:

=====================================  ====  ======  ========  =========  =====  =====  =======  ====
paths                                  ends  worst   distance  cell path  clock  logic  buffers  wire
                                                     (um)      (um)
=====================================  ====  ======  ========  =========  =====  =====  =======  ====
ring pointers and live bits to the     48    -0.996  426       2,253      0.53   4.5    2.0      1.2
entries' counts, ends, complete bits
ring pointers to the head, the         11    -0.437  996       1,823      0.68   4.1    2.5      1.0
selection and the last node's banks
ring pointers to the gate copies       6     -0.095  1,224     2,818      1.02   3.5    2.4      1.1
complete bits to the live bits         16    -0.165  445       1,901      0.73   4.7    1.4      1.1
window register to the votes           7     -0.155  831       2,592      0.47   3.9    2.7      1.1
earliest waiting time to the ages      3     -0.117  1,323     1,962      0.78   3.8    3.0      0.5
output bound inside upper node 1       27    -0.398  393       836        0.71   4.0    2.1      0.7
CAL3 port 1 to octant 7's calibration  5     -0.461  1,770     1,873      0.89   4.0    2.5      0.4
``MATCH_DIST`` to the matcher          6     -0.196  1,849     2,251      0.77   6.0    1.1      0.4
=====================================  ====  ======  ========  =========  =====  =====  =======  ====

The causes, group by group:

- **Ring pointers** (the first four rows, 81 endpoints). The placer put the
  ring's registers along the column's south edge: the live bits at y 488 to
  562 um over x 1,531 to 2,020 um, the head and tail beside them. Their
  free count and taken lanes reach all 48 entries, whose registers spread
  over the whole column. On the worst path (``u_cluster.live[35]`` at
  (1,666, 540) um to ``u_cluster.g_entry[5].end_q[5]`` at (1,999, 766)
  um) the OR of the live bits runs 230 um along the south edge, and the
  taken lanes then go through a buffer tree (14 buffers on the path) that
  climbs to y = 1,233 um and comes back down 450 um to the entry. Its ends
  are 559 um apart, its cells 2,312 um, and its buffers take 3.2 ns and
  its wire 1.1 ns. On the paths to the gate copies, the copy's clock
  also leads the launching register's by 0.5 ns.
- **Window register** (7). ``u_cluster.window`` stands at the column's
  north end, about 830 um from the entries it feeds.
- **Earliest waiting time** (3). A long wire from the order unit's ``E``
  register at the column's west edge (1,402, 1,247) um to the far entries,
  (2,130, 651) um. This is the path that run 24 gave its own register.
- **Upper node 1** (27). A deep cone of 15 to 24 gates from its input
  bound registers to its ``left_time`` keys, with those registers spread
  over 690 um of the band's south half. The same cone in upper node 0, with
  its registers within 400 um, meets by 0.048 ns.
- **CAL3 to octant 7** (5). A long wire across the band. Octant 7's
  pipeline lies at the west edge, centred at (109, 599) um, 1,760 um from
  its memory's port 1 capture row, centred at (1,083, 89) um. In run 23C it
  lay at (663, 458) um and the same endpoints met by 0.23 ns.
- **``MATCH_DIST``** (6). A long wire from the register block at the
  strip's south end, (1,952, 470) um, to the matcher's window bounds at
  (2,715, 1,567) um, in a cycle that also holds 6.4 ns of adder and
  compare.

No group fails through a high-fanout net alone or through a detour round a
memory, and the latency differences are small. Every group is a long wire
and its buffers, several on a deep cone, on top of a clock whose derate
costs about 0.5 to 0.7 ns.

Against run 23
~~~~~~~~~~~~~~

============================================  ===========================  ===========================
figure                                        run 23C                      L6
============================================  ===========================  ===========================
clusterer's column, x (um)                    1,082.8 to 1,913.7 (831)     1,395.6 to 2,166.7 (771)
column, y (um)                                481.3 to 1,567.1 (1,086)     481.3 to 1,670.6 (1,189)
column width between the calibration rows     386 um                       74 um
live bits, centre (um)                        (1,118, 1,079), west edge    (1,786, 531), south edge
live bits to the entries' centres             412 um mean, 632 most        584 um mean, 744 most
lane register, centre (um)                    (1,306, 1,277)               (1,433, 1,190)
lane register to the entries' centres         381 um mean, 643 most        545 um mean, 797 most
last node to the lane register (slack)        met                          +4.589 ns
lane register to the entries (slack)          +0.123 ns                    -0.385 ns
tree levels, latency (builder)                10 to 15, 4.67 to 5.40 ns    21 to 25, 7.91 to 8.71 ns
tree kind (builder)                           far cells joined             deep, 901 single-load
                                                                           buffers
============================================  ===========================  ===========================

The column moved 313 um east and grew 103 um taller, and now lies almost
wholly in the strip. The lanes still enter at its west edge, and the last
node's wires to them have 4.6 ns to spare. What changed is where the ring's
registers lie: in run 23C they stood beside the lane register at the
column's west edge, in L6 at its south edge, so that every broadcast from
them crosses more of the column. The tree also changed kind. The builder
made the deep tree that the clock gate record describes (its report has no
line about joining far cells) where run 23 had the shallower one. Of the
91 clusterer endpoints, 43 are also within 0.3 ns of failing in run 23C.
Over those, the slack falls from +0.229 to -0.126 ns on average: the
clock costs 0.18 ns more and the wire 0.27 ns more, while the logic and
buffers cost about the same.

The detour after global routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 0.42 pF net is ``net104686``, from ``rebuffer113941`` at (762.7,
418.9) um inside the gap between CAL2 and CAL3 to ``load_slew374229`` at
the band's edge 52 um north. Its global route ran round CAL2 (guides from x
48 to 766 um and y 7 to 635 um, about 2.6 mm), because the gcells at the
gap's mouth were over their capacity (27 to 29 tracks used of 19 at y 462
to 469 um by both corners of the mouth). The gap holds 374 cells below its
25 um soft blockage: calibration capture registers, the register block's
table read gates and repair buffers. Detailed routing took the net
straight (70 um, 0.020 pF), so it is not among the misses after the
repair. A routing setting would move the overflow at the mouth onto other
nets. A placement blockage mends it: a hard one over the gap from the
band's edge down, which keeps logic out of the gap and leaves it to the
memories' pin wires. That is judged at global routing by the mouth's
usage and by the stage's slack after its second route.

Next steps
~~~~~~~~~~

=====  ===============================================  ==============  ==================================
step   change                                           gain expected   judged at
=====  ===============================================  ==============  ==================================
1      a box for the ring's registers (live, head,      0.4 to 0.7 ns   placement, the registers' place;
       tail, rest) and the gates that feed only them    on 81 ends      the tree stage's and the global
       at the column's west edge beside the lane                        route's slack from
       register, as the placer had them in run 23                       ``u_cluster.live`` and ``head``
2      a box for each odd octant's calibration          0.5 to 0.7 ns   placement, the distance from
       pipeline at its memory's port 1 gap, inside      on 5 ends       ``g_cal[3].u_cal.rdata1`` to
       the band region                                                  ``g_octant[7]``; global route
3      placement draws (the seed) until the builder     0.15 to 0.2 ns  the tree stage's report: levels,
       makes the joined tree                            on every end    latency, the joining line
4      a register stage for ``MATCH_DIST`` beside the   0.5 ns or more  placement and global route, the
       matcher (a write then takes effect a cycle       on 6 ends       path from the copy to the bounds
       later, which the interface description must
       state)
5      a box for each upper node inside the band        0.2 to 0.4 ns   the tree stage's slack inside
       region                                           on 27 ends      ``u_order.g_upper[1]``
6      the hard blockage over the gap between CAL2      none after the  global route, as above
       and CAL3                                         repair
=====  ===============================================  ==============  ==================================

We would try steps 1 and 2 first, together, since both are region changes
in the placement stage and show in a few minutes after the tree stage.
Step 1 differs from trial P4 of the clusterer placement record, which
moved all the shared logic and the lanes to the column's centre: it keeps
the lanes and the selection where the placer puts them and moves only the
ring's registers next to the lanes. If that placement gives the deep tree
again, step 3 draws seeds on it. The earliest waiting time's three
endpoints (-0.117 ns) have no step of their own: they fall within the gain
of steps 1 and 3, and run 24's register remains the fallback. The gains
above are estimates from the path figures, not runs.

Not checked here: the fast corner and hold, which pass; the paths behind
the worst one at each endpoint; the shift mode. The split of the clock's
cost assumes the 5% derate on the whole clock path, with the latency
without derate taken as the launch arrival over 1.05 and the capture
arrival over 0.95.

Not done or left open
---------------------

- Setup misses by 0.996 ns at the slow corner after the repair, so ``make
  slack`` fails: signoff/pending has no ``flow_slack_setup`` row, and none
  was added. The misses lie mostly inside the clusterer's column, which
  this change did not touch.
- The finishing stage, fill, GDS, equivalence, the scan shift and the
  sign-off command were not run on L6.
- The die area is 7.62 mm2 against the goal of 5.4 mm2, and utilization
  39.5% against 55%, both further from their targets than run 23.
- The flow's timer after global routing reads the second route and the
  antenna repair unrepaired, so the figure that decides whether to route
  overstates the miss. The flow was not changed for it.
- Only one placement draw (seed 1) was run for each variant, and no
  outline between 3,286.48 and 3,539.48 um wide was tried.

Trial L7: the ring registers, the port 1 pipelines and the gap
--------------------------------------------------------------

L7 puts steps 1, 2 and 6 of the list above into one run, on the netlist
of 0bed1bf (154,850 cells, the mended train base), which is not L6's. To
tell the changes from the netlist, the flow of L6 was also run on this
netlist through global routing (control C7). Both used eight threads in
every stage.

- **Ring registers** (``flow/cluster_regions.tcl``). The registers of
  ``live``, ``head``, ``tail`` and ``rest`` are found by name, and the
  gates that feed only them are traced as for the column. They get a
  square box of their own at the column's west edge, halfway up, at the
  column's density: 64 registers and 966 gates in x 1,380.5 to 1,501.7 um,
  y 1,015.3 to 1,136.5 um. The column region keeps the rest of its box.
- **Port 1 pipelines** (``flow/band_region.tcl``). Each odd octant's
  calibration pipeline (``g_octant[k].u_calib`` and the gates that feed
  only it, 627 to 652 cells) gets a box at the band's edge facing its
  memory, centred on the side gap that lies nearest the centre of the
  memory's ``dout1`` pins and opens into the band. Octants 3 and 7 sit by
  the gap between the memories (x 696 to 826 um), octants 1 and 5 by the
  west gap (x 2.8 to 132 um). The even octants read port 0, which faces
  the band, and are left as they were.
- **Gap between CAL2 and CAL3** (``flow/floorplan.tcl``). A hard
  placement blockage over the gap, x 736.0 to 786.1 um and y 46.2 to
  465.1 um, whose 154 row pieces and their taps are removed, since a fixed
  tap under a hard blockage fails the placement check. Of the other side
  gaps only the space east of CAL3 was over capacity in L6 (26 gcells, up
  to 10 tracks, at the memory's corner), and it opens into the strip, so
  it was left open. The gaps of the north row were not over capacity.

Placement
~~~~~~~~~

From the placed DEFs, with centres taken over the flip-flops of each
group and distances in straight lines between centres (to each of the 48
entries' centres for the live bits and the lane register). The figures
of L6 therefore differ from those of the path reading above, which
measured other cells and distances:

=========================================  ===================  ===================  ===================
figure                                     L6                   C7                   L7
=========================================  ===================  ===================  ===================
live bits, centre (um)                     (1,780, 530)         (1,748, 524)         (1,445, 1,052)
live bits to the entries, mean, most (um)  478, 556             482, 564             359, 582
lane register, centre (um)                 (1,439, 1,158)       (1,421, 1,187)       (1,421, 1,408)
lane register to the entries (um)          382, 602             407, 660             619, 784
octant 7's pipeline, centre (um)           (103, 598)           (226, 661)           (744, 565)
CAL3 port 1 capture, centre (um)           (1,079, 88)          (1,156, 123)         (1,335, 86)
octant 7 to CAL3's capture (um)            1,101                1,074                761
cells in the gap between CAL2 and CAL3     316                  357                  0
cells east of CAL3, in the north mid gap   147, 116             165, 187             268, 202
=========================================  ===================  ===================  ===================

The ring now lies at the west edge as in run 23C, but the lane register
moved 250 um north of it and now lies further from the entries than in
L6. CAL3's port 1 capture registers moved east, some of them round CAL3's
east side, so octant 7's pipeline gained less distance than its box did.
Of the 357 cells that the gap held in C7, the space east of CAL3 took
about a hundred more in L7. The others were not traced.

Clock tree
~~~~~~~~~~

The tree is again the deep kind, and deeper than L6's. The builder's
report has no line about joining far cells (the lines are in the tools
folder's log excerpt):

=======================================  ====================  ====================  ====================
tree of core_clk (builder)               L6                    C7                    L7
=======================================  ====================  ====================  ====================
levels                                   21 to 25              19 to 22              23 to 32
latency (ns)                             7.91 to 8.71          7.32 to 8.14          8.51 to 9.18
skew (ns)                                0.801                 0.822                 0.671
buffers, single-load buffers             2,474, 901            2,495, 948            3,575, 913
WNS / TNS after the tree (flow, ns)      -0.143 / -1.219       -0.225 / -18.891      -0.157 / -6.648
=======================================  ====================  ====================  ====================

On the same netlist the boxes gave the better slack after the tree
(-0.157 against -0.225 ns) but a tree of 10 more levels and 1,080 more
buffers. We timed the tree stage's databases again at the slow corner
alone, with placement estimates, and grouped the failing endpoints by the
start and end of their worst paths:

=================================================  =================  =================  =================
failing endpoints, worst path (ns)                 L6                 C7                 L7
=================================================  =================  =================  =================
all                                                20, -0.086         335, -0.268        272, -0.186
in the last node and from it to the upper nodes    5, -0.056          169, -0.225        123, -0.133
inside the upper nodes                             0                  66, -0.204         14, -0.116
from the ring registers into the clusterer         5, -0.020          29, -0.207         28, -0.125
into the ring registers                            2, -0.034          14, -0.268         3, -0.059
from the lane register to the entries              4, -0.032          9, -0.065          11, -0.113
from the capture registers to the pipelines        0                  8, -0.135          13, -0.186
into the matcher                                   4, -0.086          11, -0.217         29, -0.137
=================================================  =================  =================  =================

The ring's box took most misses off the ring registers themselves and
made the worst of those that leave them 0.08 ns smaller, but left as many.
The worst ring path of L7, ``u_cluster.live[2]`` to
``g_entry[26].voted_q`` (-0.125 ns), has its launch clock at 9.51 ns
and its capture clock at 8.34 ns, less 0.49 ns of reconvergence credit,
so the tree costs it about 0.7 ns. Octant 7's pipeline fails at one
endpoint in both C7 and L7 (-0.045 and -0.060 ns). Octant 1's, whose box
lies in the band's north-west corner, has L7's worst calibration path
(-0.186 ns, to ``product_corr[14]``), where in C7 octants 5 and 6 had the
worst (-0.135 ns).

Global routing
~~~~~~~~~~~~~~

=========================================  ===================  ===================  ===================
figure (flow)                              L6                   C7                   L7
=========================================  ===================  ===================  ===================
gcell edges short of free tracks           0                    5                    0
die over its fill, most, tracks over 115%  10%, 139%, 1,123     9%, 137%, 1,650      11%, 147%, 8,377
gap mouth between CAL2 and CAL3            107 gcells over,     216 gcells over,     1 gcell over by 1
                                           up to 9 tracks       up to 10 tracks
repair in the stage: WNS start, end        -1.217, -0.244       -8.274, -3.691       -0.857, -0.837
endpoints failing at its end               52                   7,423                1,983
WNS / TNS after the stage                  -2.988 / -424.5      -5.429 / -6,171.7    -1.159 / -824.1
=========================================  ===================  ===================  ===================

The congestion figures are those of the second route, after the repair,
and the share of the die is the share that asks for more than detailed
routing can fill.
On this netlist the flow of L6 no longer routes cleanly: in C7 the gap
held 357 cells, its mouth was over capacity at 216 gcells, 5 gcell edges
were short of free tracks after the second route, and the calibration
pipelines of octants 4 and 6 and the table read paths set the worst slack
(-8.274 ns at the start of the repair, -5.429 ns after the stage, from
``g_cal[0].u_cal.rdata0[8]`` to ``u_regs.ack_rdata[8]``).

In L7 the blockage did what it was for. The gap's mouth is no longer over
capacity, the table read paths are no longer among the worst, and the
fab_clk group's worst path ends at +0.610 ns (-1.688 ns in L6). The repair inside global routing, however, no longer
closes the clusterer. It starts at -0.857 ns on 499 endpoints and ends at
-0.837 ns on 1,983. The worst path after the stage lies inside one entry
(``g_entry[30].time_q[1]`` to ``g_entry[30].voted_q``, -1.159 ns), with
its launch clock 0.89 ns later than its capture clock. The column's
congestion also grew, up to 147% near (1,890.6, 993.6) um, with seven
times as many tracks over 115% as in L6. The next group is a recovery
path from ``test_mode`` to ``u_match.win_valid[10]`` at -0.480 ns, which
met by 2.444 ns after the tree and runs through 20 slew buffers. We did
not find why it grew.

Route and repair
~~~~~~~~~~~~~~~~

Detailed routing and the repair of the routed layout (``make fix
THREADS=8``) were run on L7 afterwards. The slack check was not.

=========================================  ===================  ===================
figure                                     L6                   L7
=========================================  ===================  ===================
route: violations, antenna nets            0, 0                 0, 0
WNS / TNS after route (flow)               -1.849 / -387.1      -0.818 / -660.3
repair (fix): setup WNS start, end         -1.802, -0.999       -0.680, -0.676
repair (fix): TNS, endpoints at its end    -21.0, n/a           -117.7, 829
repair (fix): hold at its end              n/a                  +0.032
=========================================  ===================  ===================

The repair hardly moved the worst path. At its end the worst setup
paths still run from the ring registers to the entries
(``u_cluster.head[0]`` to ``g_entry[25].voted_q`` at -0.676 ns,
``u_cluster.live[18]`` to ``g_entry[16].end_q[4]`` at -0.675 ns), and the
recovery paths from ``test_mode`` to ``u_match.win_valid`` miss by up to
0.395 ns. The worst hold path, inside the clusterer's divider, has
+0.032 ns.

Result
~~~~~~

Against L6's figures L7 is not better. Global routing is clean and the
WNS after the stage is better (-1.159 against -2.988 ns), but the figure
that decides, the repair inside global routing, is worse (-0.837 against
-0.244 ns), and the tree is the deep kind. After the repair of the routed
layout its worst setup path is better than L6's (-0.676 against
-0.999 ns), but by the same timer it fails at 829 endpoints, where L6's
slack check found 129, and has over five times L6's TNS. No placement seed was drawn.

L6's figures came from the netlist of 352f0de, however. On the netlist
that L7 used, the flow of L6 (C7) ends global routing with gcell edges
short of tracks and with far worse slack than L7, and its tree (19 to 22
levels) is the deep kind too. Only the column's congestion is higher in
L7. The three changes together are a gain on this netlist. What remains
is the clusterer's column, with the paths inside the entries and from the ring
and the lane register to the entries, on a tree whose launch and capture
arrivals differ by up to 1.2 ns across the column. The ring's box did not
bring the lane register along, which now lies 250 um north of it.

Not run or checked in L7
~~~~~~~~~~~~~~~~~~~~~~~~

- The slack check (``make slack supply``) was not run on L7's repaired
  layout, so its figures are the repair's own timer.
- Hold was read only from the flow's and the repair's figures.
- The order unit's misses were counted, not read path by path, and the
  cells that left the gap were counted by place only.
- The cause of the deeper tree was not found.
- How much of the gain over C7 each of the three changes gives was not
  separated.
- C7 is a control with the flow of L6 and is not a candidate layout.

Run 25: main's layout
---------------------

The early sign-off's tap check failed in the CI run of 93e20d2, which
carried L7's flow: two repair buffers at (748.65, 43.52) and (746.81,
43.52) um lay over 15 um from a tap. They sat in row pieces between the
halos of CAL2 and CAL3 below the memories, which lie within the halos'
height and so get no taps, and which the gap's blockage had left in place.
Commit 18f3eb6 removes every row piece between the two halos up to the halo
above CAL2 (160 rows and taps, against 154), and the early check passes.

Run 25 is that layout as ``.ci/run`` built it on a clean clone of 18f3eb6
(eight threads, 29 min 31 s for the whole CI, 16 passed, 0 failed). The
netlist is L7's, and the removed rows moved the placement enough to change
the figures:

=============================  ==================  ==================
figure                         L7                  run 25
=============================  ==================  ==================
global route, WNS / TNS        -1.159 / -824.1 ns  -1.229 / -612.9 ns
route, WNS / TNS               -0.818 / -660.3 ns  -1.054 / -448.4 ns
repair, setup WNS / TNS        -0.676 / -117.7 ns  -0.798 / -109.4 ns
repair, failing endpoints      829                 759
slack check, hold (fast)       +0.032 ns           +0.030 ns
tree levels                    23 to 32            27 at most
=============================  ==================  ==================

The worst endpoint is again in the clusterer's entries
(``u_cluster.g_entry[40].end_q[5]``). The sign-off command has not been run
on this layout.

Sign-off of run 25
------------------

The sign-off command ran every check on run 25 (``signoff run
signoff/btag.toml -j 8``, 1 h 32 min, 20.9 GB at its peak; excerpt in
``runs/signoff_run25.txt``). It ended **SIGNOFF FAIL** with 21 checks
passed, DRC (3 of 3), LVS (11 of 11), IR drop (0.98%), equivalence, the
gate-level simulation and the bench among them.

============  =============================================  ==========================
check         finding                                        next
============  =============================================  ==========================
slack         -0.796 ns setup, 758 endpoints, ring and       pending row; timing
              rank registers to the clusterer's entries      closure
electrical    2 pins at 0.564 and 0.560 ns of slew           pending row; not traced
antenna       net8073 on met4 into TB1's din0[0], ratio      pending row; the router's
              3,292.8 against 400                            check saw no antenna net
crossings     chains 5 and 8 ended on the middle stage of    pending row; the mend
              the status log's pointer synchronizers         (27704dd) was reverted
placement     a repair buffer 15.64 um from a tap, in the    mended in 2efad34
              last row piece of the blocked gap
record        the figures of ``runs/signoff.csv`` are run    the next ``--record`` run
              23's (setup, cells, areas, wire length)
============  =============================================  ==========================

Open under their rows: the mutant bar and the die-area goal. The project's
own checks on run 25 passed the scan shift through all nine chains and the
four-state simulation of the routed netlist, and missed the clock skew at the slow corner (0.729
ns, 0.357 ns typical, 0.209 ns fast); the layout targets and the shift
mode's typical and fast corners were not run.

Runs 26 and 27
--------------

The mend of the tap fault (2efad34) moved the placement. Its CI run on a
clean clone of 05507ce (run 26, eight threads, beside the sign-off run)
routed with no violation and repaired to -0.578 ns of setup on 266
endpoints (hold +0.026 ns), so the figure moves by about 0.2 ns between
placements of one netlist (run 25: -0.798 ns). Its equivalence step failed
in the gate copy check: the repair had rebuilt the enable cone of four
matcher gate copies (an a21o under two inverters as two nand2 and an
inverter), which the structural comparison read as other logic. The check
now compares such cones by their truth tables (a5dcc23), and the step rerun
on run 26's build with it ended EQUIVALENT.

The CI of a5dcc23 (run 27) also carried the mend of the chain ends
(27704dd). Its placement differed again, and detailed routing stopped with
7,273 violations and 1,216 antenna nets after four rounds, so that run
failed at the route stage. The chain-end mend was reverted, and main's flow
is run 26's.

=======  =========  ==============================  ==============================
run      commit     route stage                     repair (setup, endpoints)
=======  =========  ==============================  ==============================
25       18f3eb6    -1.054 ns, 0 violations         -0.798 ns, 759
26       05507ce    -1.107 ns, 0 violations         -0.579 ns, 266
27       a5dcc23    7,273 violations                not run
=======  =========  ==============================  ==============================

