Layout of the order unit with headroom (runs L3 to L6)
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
calibration memories to the pipelines of octants 4, 6, 7  5
register block's match distance to the matcher            6
========================================================  =========

The worst path, from slot 35's live bit to slot 5's end time, has a chain
of slew buffers on a detoured net in the column.

Stage times in L6: floorplan to scan stitch 8 s, placement 39 s, clock
tree 153 s, global route 190 s, route 222 s, repair 14 minutes with its
three extractions, slack check 6 minutes.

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
