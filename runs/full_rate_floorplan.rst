Floorplan for the order unit at eight hits a cycle
==================================================

With the order unit at eight hits a cycle the block synthesizes to 103,527
cells (1.054 mm2, commit 07aee4d), and about 1.35 mm2 at placement. In
release 1.0's outline and arrangement this RTL placed at 54.8 to 55.5% but
failed global routing (runs O3a and O3b, Order unit record): the band
between the calibration rows was full, and the cells that spilled past the
candidate and log column had to cross it through its channels.

We split the placed cells by the register that each gate feeds (a script
outside the project, on the synthesized netlist of 07aee4d):

==================  =========  ===============  ==========================
unit                cells      synthesized      placed, at 60% density
==================  =========  ===============  ==========================
order unit          33,423     0.341 mm2        about 0.73 mm2
clusterer           31,470     0.283 mm2        about 0.60 mm2
matcher             26,138     0.279 mm2        about 0.60 mm2
everything else     12,496     0.151 mm2        about 0.32 mm2
==================  =========  ===============  ==========================

The memories take more than half of the die and block met1 to met4, so each
unit must fit in one region that no macro wall crosses, next to the units
that it talks to. Calibration, order unit and clusterer need about 1.5 mm2
between the calibration memories and the buffer memories, and the matcher
about 0.65 mm2 between the buffer memories and the candidate pins.

Arrangements on paper
---------------------

Every candidate was laid out with all twelve memories, end gaps of the halo
and a tapped row (24.4 um), side gaps of 50 um and the channels from pins of
the specification (Floorplan, Channels from pins), in a core of 2,925 um by
1,831 um.

====  =====================================================  ===========================================
#     arrangement                                            result on paper
====  =====================================================  ===========================================
A     CAL rows north and south at the west, two buffer       fits; the band is 1,466 x 908 um (1.3 mm2),
      columns of four at the east (release 1.0)              the strips east of it 398 um in all
B     as A, with a strip of the core's height between the    fits; the strip and the matcher strip share
      band and the candidate column                          the same 398 um
C     one row of the four CAL along the north edge, the      fits at a core of 2,931.6 um; the band is
      buffer memories in two rows of four at the south-east  501 um high, the field 838 x 868 um
D     as C, with the buffer rows at the south-west           fits; band as C, field at the south-east
E     one west column of the four CAL                        fails: 165 um of channels against 290 um
                                                             for the read ports and 329 pins
F     four CAL in one row and five buffer memories in the    fails: three buffer memories left over, and
      other                                                  the band holds only two
G     two CAL and two buffer memories in each of a north     fails: 3,054 um of core against 2,925
      and a south row, and a track buffer column east
H     the CAL block at the north-west, the buffer rows at    rejected: the two logic regions meet across
      the south-east                                         a 38 um neck
====  =====================================================  ===========================================

Arrangements B, C and D were run. A is release 1.0's, which runs O3a and O3b
judged for this RTL.

Runs
----

Each run took the flow of its branch from the floorplan to global routing
with eight threads (six for runs G0 to G2), on the netlist of commit
07aee4d. The met4 straps were every 108.56 um in all of them (Power).
Setup is the flow's slow-corner figure after the clock tree.

===  ===============  =================  ===========  =============================  ==================
run  arrangement      outline (um)       utilization  global route                   setup after tree
===  ===============  =================  ===========  =============================  ==================
F1   B, strip 248 um  2,930.2 x 1,836    55.8%        10% of the die over, fails     -1.246 / -657 ns
F1B  B, strip 148 um  2,930.2 x 1,836    55.4%        14% of the die over, fails     -1.047 / -778 ns
F2   C                2,937.6 x 1,836    55.0%        15% of the die over, fails     -0.700 / -459 ns
F3   D                2,937.6 x 1,836    54.9%        27% of the die over, fails     -0.787 / -482 ns
G0   B, strip 118 um  2,959.6 x 1,849.6  53.0%        11% over 115%, 48 edges short  -0.691 / -316 ns
G2   B, strip 122 um  2,990.0 x 1,868.6  50.6%        8% over 115%, no edge short    -0.654 / -190 ns
G1   B, strip 166 um  3,029.1 x 1,893.1  48.0%        7% over 115%, no edge short    -1.014 / -1,196 ns
===  ===============  =================  ===========  =============================  ==================

Each congestion map (``runs/img/run_*_congestion.png``, drawn by
``scripts/congestion_map.py`` from the router's congestion report and the
placed DEF) shows the memories dark, the cells in grey by density, and the
overflow of 50 um squares in red.

- **F1 and F1B.** The strip takes the clusterer, but the matcher no longer
  fits between the buffer columns and spills to both sides of them. The
  router then counts 2,143 (F1) and 1,932 (F1B) nets across a column against
  1,275 and 1,239 tracks, and the channels of that column are the overflow.
- **F2.** The order unit fills the field, the clusterer the band next to it,
  and everything between the west and the east of the die crosses the
  501 um band: 2,987 nets against 1,812 tracks at x = 925 um, up to 441% at
  the band's west end.
- **F3.** The order unit spreads along the whole band and into the side gaps
  and channels of the buffer rows: 27% of the die over capacity.
- **G0 to G2.** Arrangement B with more room in both directions. The
  overflow left is at the east end of the band, where the clusterer meets
  the candidate column (G1), or at the corner of CAL3 where the bus pins,
  the core clock and the band meet (G0, G2).

The router's own lines of each run are in
``tools/logs/full_rate_floorplan.txt``.

Detailed routing of G2 (six threads) still had 905 violations after 20
iterations and 23 minutes, so we stopped it.

Outlines for detailed routing
-----------------------------

Runs H1 to H3 took arrangement B through detailed routing with seven
threads, on the netlist with the order unit's timing changes (102,735
cells, commit 709c755), a 331 to 350 um matcher strip and the bus pins
moved 50 um past the gap east of CAL3. Setup after the tree met in all
three (the order unit's own paths are mended, Order unit record).

=====  ===================  ===========  ==========================================
run    outline (um)         utilization  detailed routing
=====  ===================  ===========  ==========================================
H1     3,029.1 x 1,893.1    48.1%        1,681 to 2,136 violations from iteration
                                         8 on, stopped
H3     3,063.6 x 1,914.9    46.0%        no violation, but the router's repair
                                         rounds had not ended after 13 minutes,
                                         stopped
H2     3,099.9 x 1,936.6    44.1%        no violation; route stage 4 minutes
=====  ===================  ===========  ==========================================

Run 19 is H2's flow on main with eight threads, from synthesis. Its route
stage repeats H2's figures exactly (setup -0.956 ns, TNS -193.167 ns before
the repair stage).

What limits 55%
---------------

Arrangements C and D leave a band of 501 um, three memory heights less
than the core, and the west-to-east traffic of the block does not fit
through it. Arrangement B keeps the 908 um band, but in a core 2,925 um wide
the memories leave only 398 um of strips east of the calibration rows, where
the clusterer's rest (about 0.2 mm2 at 60%) and the matcher (about
0.65 mm2) both need room. At 55% there is no split of those 398 um that
holds both, and the clusterer, whose eight lanes reach all 32 entries, needs
more routing than a 60% density leaves wherever it lands. The outline
therefore grows until the strips hold both units, which G2 reaches for
global routing at 5.59 mm2 and 50.6%.

Not done
--------

- The clusterer was not placed as a planned structure (entry registers in a
  row beside their comparators, with the lanes along it). Its hot spot is
  the overflow that remains in G1 and G2.
- Runs with the order unit's timing changes, and detailed routing of an
  outline that converges, are in the next section once they ran.

Run 19: sign-off checks on the routed layout
--------------------------------------------

Run 19 went on to the repair stage, fill and GDS (``make THREADS=8 gds``,
commit 5a8d67c). The repair stage first stopped on a second clock driver
whose row it looked up by its location rather than its box (fixed in
9e59510). The sign-off command then ran every check but DRC, LVS, coverage
and mutants on the final layout (``--only``, eight jobs, 34 minutes):

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   FAIL  slack        47 of 48 items passed
         fail setup/func/ss_100C_1v60: -0.94064 ns (at least 0), u_trk_in.trk_data_q[1]$_DFF_P_/Q to u_regs.track_total[4]$_DFF_PP0_/D; 165 of 46980 endpoints miss, by 67.03 ns in all
   FAIL  gatesim      24 of 25 items passed      (only the stale pending row)
   PASS  power        4 of 4 items passed
   FAIL  clocks       16 of 17 items passed      (only the stale pending row)
   PASS  ir           2 of 2 items passed
   OPEN  goals        6 of 7 items passed        (die area, pending)

The electrical check failed on its stale pending row only. Its figures:

================================  ==========================================
item                              run 19
================================  ==========================================
setup, slow corner                -0.941 ns, 165 endpoints, -67.0 ns in all
hold                              +0.053 ns
slew and load, every corner       none over
clock-pin slew, typical corner    100.6 ps (at most 150)
port skew, core_clk, slow corner  0.282 ns (at most 0.5)
IR drop                           0.83% (VPWR), 0.82% (VGND)
gate-level runs                   all twelve pass on the synthesized and the
                                  routed netlist, the sustained run included
skew, own check                   0.622 ns slow, 0.328 ns typical, 0.213 ns
                                  fast
scan shift, own check             9 chains in 4,856 shift cycles, pass
four-state reset, own check       pass on the RTL and the routed netlist
outline and grid, own check       pass (1.601:1)
================================  ==========================================

The setup misses group by path:

========================================================  =========  =========
path                                                      worst      endpoints
========================================================  =========  =========
u_trk_in.trk_data_q to u_regs.track_total                 -0.941 ns  16
u_order.u_final.time_o to u_cluster.update_later          -0.892 ns  10
u_cluster.bank_init_mask to u_cluster.select_time, live   -0.768 ns  39
u_cluster.g_entry[*].complete_q to u_cluster.hold         -0.699 ns  1
u_order.u_final.time_o to u_cluster.update_mask           -0.720 ns  17
========================================================  =========  =========

The track path leaves the input registers, which a fence holds 960 um into
the band, crosses about 1.6 mm of buffered wire to the order check and
comes back to the track count in the register block. The clusterer's paths
are those of its earlier judge (row M9): the sums, the bank masks and the
hold are each decided within a cycle across all 32 entries. Neither was
worked on here. The IR drop is that of release 1.0 (0.82%) with a quarter
of its met4 straps, as the Power section of the specification expected.

The ECO stage on run 19 (six threads) holds no banned cell and changes
1,932 of 167,240 counted instances (1.16%). Under the release's
capacitance, setup misses by 1.448 ns on the same paths (401 endpoints),
and 24 pins are over the slew limit at the slow corner. The worst is one
net of three pins: the frozen buffer rebuffer7268 drives the scan input of
u_trk_buf.u_tb0.rdata1[1] over a long wire and, in the frozen layout, the
repair buffer rebuffer44913. The ECO's slew repair put load_slew150682
beside the driver in place of rebuffer44913 and sized rebuffer7268 from
buf_4 down to clkbuf_2, which cannot drive the wire to the scan input
(470.7 fF, 3.933 ns of slew at that pin). Why the repair chose clkbuf_2
was not traced, and the fault is not mended.

Trial 19c: a planned root for core_clk
--------------------------------------

We tried the root of the Clock tree section's plan on run 19's placement
(six threads, not kept). A clkbuf_8 stood at the centre of the 12,029
pins that core_clk drove, at (1,471.8, 1,011.0) um, 1,012 um from the pin,
fed through two clkbuf_8 repeaters. The builder must then be given the nets
to build, or it buffers the trunk again, so it got the root's net, fab_clk
and the 296 gated clock nets. It built each of them as a tree of its own
and did not balance the gated trees against the root's:

.. code-block:: text

   report_clock_skew -setup   source latency 12.375 u_match.g_entry[0].stored[34]/CLK
                              target latency -6.967 u_match.stage1_leaf[0][21]/CLK
                              setup skew      5.350 ns (run 19: 2.624 ns)
   wns max -1.770, tns max -1,151.1 (run 19 after its tree: met)

The matcher's gated entries arrived 12.4 ns after the pin. We stopped the
trial at the tree. A planned root needs the gated branches balanced by
hand, or the gates placed and driven from the root's own branches, which
was not done.
