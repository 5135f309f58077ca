Clock gate copies and routing margins (runs 22 and 23)
======================================================

Run 21 routed the retimed RTL to GDS but missed setup by 1.912 ns at the
slow corner by the sign-off command, with 503 failing endpoints. This
record traces the two causes that the logs of run 21 show, the changes
made for them (commit aa54ccd), the trials that were not kept, run 22,
which ran the changed flow on the same netlist (9fe0795, 123,520 cells) in
the same outline (3,286.48 x 2,053.04 um), and run 23, which added larger
clock tree leaves (commit 94e130d) and met setup by the sign-off command.

Every run below used eight threads in the router and the flow's stages
unless it says otherwise. Figures marked "builder" are the tree builder's
own report, figures marked "flow" are the flow's slow-corner timer with the
constraints' derates and uncertainty, and figures marked "sign-off" are the
sign-off command's. The builder's and the router's lines are in the tools
folder's log excerpt for this record.

Causes in run 21
----------------

**Clock gates.** The worst path (-1.912 ns) ends at the enable of a history
slot's static clock gate, ``u_cluster.g_entry[8].u_static_gate``. Synthesis
gives each enable one gate, and the placer spreads the gate's 24 registers
to the logic that reads them: on run 21 they lay over 550 x 700 um (x 1,248
to 1,791 um, y 492 to 1,204 um). The builder hung five levels of clock
buffers under the gate, with one to five registers a leaf, and balanced
them by taking the gate's clock 2.5 ns before the registers' clock
(2,508.5 ps by the builder's report). The
gate's enable path loses that time: the gate's clock came at 6.0 ns and the
launching register's at 8.9 ns by the sign-off command. The candidate
buffer's eight valid-bit gates (-1.196 ns, and 256 valid bits behind them
at -1.135 ns) lost 1.8 ns in the same way.

**Slew repair after routing.** After global routing the flow's timer read
-0.439 ns, and the design repair's slew buffers on detoured nets took it
to -1.532 ns. The setup repair that followed was taken back as worse than
where it started, so global routing ended at -1.219 ns. After detailed
routing, 189 pins were over a slew or load limit; the router's repair kept
its first round, which brought them to 46 and setup from -1.089 to
-2.535 ns. The repair stage then recovered to -1.5 ns, and sign-off read
-1.912 ns.

Changes
-------

- ``flow/gate_split.tcl``, sourced by the tree stage before the builder:
  each clock gate is copied once for every group of at most 20 of its
  registers within 60 um (the builder's leaf limits in run 22), found by
  halving the registers at the median of the longer side. Each copy takes the gate's clock, enable
  and test enable and stands at its group's centre, and the gate itself
  moves to its first group's centre. The copies compute the same gated
  clock, so the function does not change; the equivalence check of the
  routed netlist is the proof (below).
- Global routing's design repair keeps 20% of each slew and load limit in
  hand (``repair_design -slew_margin 20 -cap_margin 20``), for what
  detailed routing adds.
- The hold repairs of global routing and the route stage leave out
  dlygate4sd1_1, which the kit update bans, as the tree stage's already did.

Trials
------

=======  ==========================================================  ===============================================
trial    change on run 21's flow                                     result
=======  ==========================================================  ===============================================
E1       gate copies (2,045 copies of 329 gates, at most 39 for      tree: 23 to 28 levels, 7.49 to 7.95 ns, gate
         one gate)                                                   lead 1,054 ps (builder); global route -0.688 ns,
                                                                     TNS -68.5 ns (flow); 8% of the die over
                                                                     detailed routing's capacity, up to 131%
E2       the candidate buffer's valid bits, gates and write          global route failed: 3,493 nets across the
         registers in the clusterer's region                         band's east mouth (x = 1,455.9 um, between the
                                                                     calibration rows) against 3,237 tracks
T22a     E1 and E2 together                                          tree: 11 to 17 levels, 4.76 to 5.45 ns (builder);
                                                                     second global route failed, 3,354 nets across
                                                                     the same mouth against 3,218 tracks
22       E1 with the routing margins (commit aa54ccd)                below
E4       run 22 with leaves of up to 32 registers within 100 um     tree: 10 to 15 levels, 4.67 to 5.40 ns, gate
         (the copies stay at 20 within 60 um)                        lead 951 ps (builder); global route -0.279 ns,
                                                                     TNS -4.6 ns before the hold repair (flow)
23       E4 (commit 94e130d)                                         below
=======  ==========================================================  ===============================================

E2 moved the candidate buffer's choice next to the candidate register, 800
um west of where run 21's placer had put it, beside the matcher. Its cells
are few (442), but the band's east mouth, through which every net between
the order unit, the west part of the clusterer and the rest of the die
passes, was already near its capacity, and E2 overflowed it. The
candidate buffer stays where the placer puts it.

Tree probes on E1's placement, tree and its report only, three or four
threads each:

=====  ===================================================  =================================================
probe  builder options                                      tree (builder)
=====  ===================================================  =================================================
p1     no copies, the builder's own gate copying            13 to 17 levels, 5.20 to 5.94 ns, gate lead
                                                            2,609 ps
p2     copies, skew bound 0.7 ns                            as E1
p3     copies, no useful skew                               as E1
p4     copies, no timing                                    23 to 28 levels, 8.44 to 9.13 ns
p5     copies marked as leaf gates                          19 to 25 levels, 7.15 to 7.89 ns, gate lead
                                                            839 ps, clock-pin slew 357.7 ps
p6     copies of 20 in 60 um, leaves of 32 in 100 um        10 to 15 levels, 4.67 to 5.40 ns, skew 731 ps
p7     copies, leaves aimed at 0.24 ns                      10 to 16 levels, 4.65 to 5.36 ns, clock-pin slew
                                                            242.8 ps
E3     copies and leaves both of 32 in 100 um               22 to 28 levels, 7.68 to 8.20 ns
=====  ===================================================  =================================================

The builder makes one of two kinds of tree. In one it joins far cells in
twos to fours, as its report then says, with 10 to 17 levels and about
5 ns of latency; in the other it makes 22 to 28 levels and about 8 ns,
with about 700 buffers of a single load. Which one it makes changed with the placement (E1 against T22a) and
with the leaf limits (p6 against E3), and no option that we tried selects
it. Probe p6 gave the shallower kind on E1's placement with leaves of up
to 32 registers within 100 um, and trial E4 and run 23 repeated it with
three and with eight threads. The flow takes those leaves (commit
94e130d), and its comment says that a change of placement can turn the
builder back to the deeper kind, which the tree stage's report shows.

Run 22
------

Run 22 ran commit aa54ccd from the clock tree's database of E1, whose
stages up to the tree are the same scripts, to GDS (``make gds``,
``/var/cache/btag-t22``).

=========================================  =====================  =====================
figure                                     run 21                 run 22
=========================================  =====================  =====================
clock gates, copies                        329, none              329, 2,045
tree levels (builder)                      20 to 27               23 to 28
latency, slow corner (builder)             7.58 to 8.28 ns        7.49 to 7.95 ns
gate lead over its registers (builder)     2,508 ps               1,054 ps
tree wire (builder)                        471,489 um             357,239 um
hold buffers of the tree stage             1,526                  1,617
setup after global route (flow)            -1.219 ns, -364.0      -1.168 ns, -69.6
setup after detailed routing (router)      -1.089 ns, -350.5      -0.807 ns, -74.8
pins over a limit there (router)           189                    172
setup at the route stage's end (flow)      -2.534 ns, -367.4      -0.191 ns, -13.2
route stage                                1,060 s                359 s
setup after the repair stage (flow)        -1.513 ns              -0.343 ns, -5.08
setup, slow corner (sign-off)              -1.912 ns, -307.4,     -0.356 ns, -5.52,
                                           503 endpoints          40 endpoints
hold, fast corner (sign-off)               +0.024 ns              -0.014 ns, 2 endpoints
slew pins over the limit (sign-off)        12                     3
=========================================  =====================  =====================

Pairs of figures are the worst slack and the total of the failing
endpoints, in ns. In run 22 the global route stage's setup repair was
again taken back (the repair's own estimate reached -0.086 ns, timed in
full it read -1.195 ns). The router's repair after detailed routing kept
its first round at -0.657 ns with 26 pins left over a limit, where run 21's
had fallen to -2.535 ns.

Run 22's sign-off command (``--only slack,electrical,clocks``) fails:

- setup -0.356 ns at the slow corner, from ``g_cal[2].u_cal.rdata1[19]``, a
  calibration memory's read data, to ``g_octant[5].u_calib.product_corr``.
  Paths through the memories rest on their typical view only.
- hold -0.014 ns at the fast corner on two endpoints, from the input
  ``hit_data[231]`` to its input register.
- slew 0.777 ns at ``clkbuf_21_0_0_core_clk/A`` and two more pins of the
  tree's deepest level, at the slow corner in both modes.

Of the 40 failing endpoints, 34 are the calibration pipelines' multiplier
registers (``product_corr``, ``product_base``, ``time_o``), behind the
calibration memories' reads, and 6 are the clusterer's judge (worst
-0.034 ns, an entry's complete flag). At global route the judge's
failing paths had -0.3 to -0.8 ns of skew against them by the router's
path list, with 23 to 28 levels in the tree.

Run 23
------

Run 23 ran commit 94e130d from run 22's placed database (the same scripts
up to placement) to GDS (``make gds``, ``/var/cache/btag-r23``).

=========================================  =====================  =====================
figure                                     run 22                 run 23
=========================================  =====================  =====================
tree levels (builder)                      23 to 28               10 to 15
latency, slow corner (builder)             7.49 to 7.95 ns        4.67 to 5.40 ns
skew (builder)                             465 ps                 731 ps
gate lead over its registers (builder)     1,054 ps               951 ps
tree wire (builder)                        357,239 um             345,361 um
hold buffers of the tree stage             1,617                  314
setup after the tree's repair (flow)       -0.106 ns              +0.111 ns
setup after global route (flow)            -1.168 ns, -69.6       -0.480 ns, -12.5
setup after detailed routing (router)      -0.807 ns, -74.8       -0.309 ns, -7.3
setup at the route stage's end (flow)      -0.191 ns, -13.2       -0.060 ns, -0.19
setup after the repair stage (flow)        -0.343 ns, -5.08       +0.008 ns, 0
hold after the repair stage (flow)         +0.053 ns              +0.080 ns
slew pins after the repair stage (flow)    3                      0
=========================================  =====================  =====================

Run 23's sign-off command, with every check (``signoff run
signoff/btag.toml``, eight jobs, on the GDS of commit adfe160's script):

- slack: setup +0.008 ns at the slow corner (``u_cluster.g_entry[33]
  .complete_q``), hold +0.080 ns at the fast corner, in both modes; the
  check fails only because the pending row of setup has nothing left
  under it ("remove the row").
- electrical: no slew, load or fanout over a limit; it fails only on the
  pending row of slew, for the same reason.
- LVS: 11 of 11 items, and DRC: 3 of 3 items, after the GDS fix of commit
  adfe160. The first run, on run 23's GDS from commit 94e130d's script,
  failed LVS's cell check ("12 cells differ between the GDS and the
  database", all of them memories), because that script had moved the six
  flipped memories one height off their places; earlier GDS files of the
  project had the same fault. That run was stopped there.
- Every other check passed: design, size, bench, structure, coverage,
  crossings, equivalence, antenna, grid, placement, macros, parasitics,
  corners, power, gate-level simulation, IR drop, mutants, RTL, exceptions,
  clocks, constraints and SDC. The goals check stays open on the die
  area (pending), and the record check fails because the figures of
  ``runs/signoff.csv`` are release 1.0's (89,185 cells against 123,520,
  and the die, wire length, power and endpoint counts with them): a run
  with ``--record`` writes them anew. The command ended ``SIGNOFF FAIL``
  with 26 checks passed, in 6,922 s beside the ECO and CI runs.

The command's check lines, and the lines of its failed items but the
record's (``/var/cache/btag-r23/signoff-full.log``):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 55 s
   PASS  bench        16 of 16 items passed, 123 s
   PASS  structure    7 of 7 items passed, 254 s
   PASS  coverage     3 of 3 items passed, 408 s
   PASS  crossings    8 of 8 items passed, 673 s
   PASS  equiv        6 of 6 items passed, 712 s
   PASS  antenna      1 of 1 items passed, 820 s
   PASS  grid         7 of 7 items passed, 889 s
   PASS  placement    4 of 4 items passed, 1322 s
   PASS  macros       11 of 11 items passed, 1948 s
   FAIL  electrical   19 of 20 items passed, 2195 s
   PASS  parasitics   3 of 3 items passed, 2198 s
   FAIL  slack        48 of 49 items passed, 2206 s
   PASS  corners      12 of 12 items passed, 2217 s
   PASS  power        4 of 4 items passed, 2506 s
   PASS  gatesim      24 of 24 items passed, 2585 s
   PASS  ir           2 of 2 items passed, 2681 s
   PASS  mutants      2 of 2 items passed, 2830 s
   PASS  rtl          7 of 7 items passed, 3292 s
   PASS  exceptions   3 of 3 items passed, 3666 s
   PASS  clocks       16 of 16 items passed, 3667 s
   PASS  constrained  19 of 19 items passed, 3667 s
   PASS  sdc          23 of 23 items passed, 3668 s
   PASS  lvs          11 of 11 items passed, 3905 s
   PASS  routing      6 of 6 items passed, 4521 s
   PASS  drc          3 of 3 items passed, 6922 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        6 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       11 of 20 items passed, 0 s
   SIGNOFF FAIL btag (not signed off): 26 passed; failed: slack, electrical, record; open: goals; ...
           fail pending/slew/*: nothing fails under the pending row btag:electrical:slew/*: remove the row
           fail pending/setup/*: nothing fails under the pending row btag:slack:setup/*: remove the row
           fail die_area_um2: 6.7473e+06 (at most 5.4e+06) [open: 6,747,275 um2 (3,286.48 x 2,053.04 um, run 21) ...

The project's checks on run 23's final layout (``make -k checks``): scan
shift through all nine chains (5,098 shift cycles) and the four-state
reset simulations of the RTL and the routed netlist pass. The clock-tree
check reads core_clk at 5.31 to 5.89 ns at the slow corner with 0.572 ns
of skew (limit 0.5 ns, a miss), 0.350 ns at the typical corner with 133 ps
of clock-pin slew, and 0.223 ns at the fast corner, in func mode; shift
mode reads the same skew at the slow corner. The outline and power grid
targets pass (3,286.5 x 2,053.0 um, 1.601:1), and the floorplan check
reads 40.8% utilization at placement (1,556,998 um2 of cells), open
against 55%. The layout holds 343 cells that the kit update bans, which
the ECO swaps.

Setup after the tree (run 23)
-----------------------------

Run 23's tree stage, timed again by the flow with its placement estimates
at the slow corner (one corner loaded, the flow's constraints), meets setup
with no failing endpoint. The ten worst endpoints of core_clk are all in
the order unit's last node, the input banks that take the tree's output:

=====================================================  ========
endpoint                                               slack
=====================================================  ========
``u_order.u_final.g_input[0].g_bank[5].id_q[0]``       +0.192
``u_order.u_final.g_input[0].g_bank[7].stamp_q[7]``    +0.201
``u_order.u_final.g_input[0].g_bank[1].id_q[0]``       +0.203
``u_order.u_final.g_input[0].g_bank[3].stamp_q[7]``    +0.204
``u_order.u_final.g_input[0].g_bank[11].stamp_q[7]``   +0.207
``u_order.u_final.g_input[0].g_bank[9].id_q[0]``       +0.207
``u_order.u_final.g_input[0].g_bank[0].stamp_q[3]``    +0.213
``u_order.u_final.g_input[0].g_bank[13].id_q[0]``      +0.224
``u_order.u_final.g_input[0].g_bank[3].time_q[4]``     +0.226
``u_order.u_final.g_input[0].g_bank[15].stamp_q[7]``   +0.235
=====================================================  ========

The bounded paths of the register block (``u_regs.late_total``, set by
``set_max_delay``) follow at +0.591 ns and more, and fab_clk at +5.757 ns.

ECO on run 23
-------------

The ECO stage (``make eco``, six threads) ran on run 23's final database
with the kit update (commit adfe160's scripts):

- 343 banned instances swapped, none left (the ECO's banned-cell count),
  and 2,667 of 201,705 counted instances changed (1.32%, the budget is 4%).
- Under the release's capacitance the frozen layout reads -0.236 ns of
  setup at the slow corner (181 endpoints, -13.2 ns in all) and 41 slew
  pins; after the ECO -0.293 ns (63 endpoints, -3.96 ns in all), 2 slew
  pins and hold +0.077 ns, by the flow's timer on the release's extraction.
- The sign-off command's slack, electrical, clock and frozen-layout checks
  of the ECO (``--only slack,electrical,clocks,frozen``, six jobs) read
  setup -0.293 ns at the slow corner (62 of 50,996 endpoints, -3.93 ns in
  all), hold +0.077 ns, three slew pins over the limit (worst 0.525 ns at
  ``rebuffer88850/A``), and pass the clocks (16 of 16) and the frozen
  layout (8 of 8: logic, ports, pins, outline, clock trees, met5 and via4
  unchanged). Setup and slew stay open under their pending rows.
- The ECO's loss against the frozen layout is therefore about 0.3 ns of
  setup, most of it the release's capacitance itself. A frozen layout that
  keeps the ECO's setup met needs about that much slack at the slow
  corner, which run 23 does not have.

The five endpoints that still miss after the ECO are the clusterer's age
test (``eco/final/timing_paths.txt``):

=========  ==============================  ======================================
slack      start                           end
=========  ==============================  ======================================
-0.293 ns  ``u_order.wait_time_o[0]``      ``u_cluster.g_entry[33].complete_q``
-0.221 ns  ``u_order.wait_time_o[0]``      ``u_cluster.g_entry[33].age_q[3]``
-0.201 ns  ``u_order.wait_time_o[2]``      ``u_cluster.g_entry[25].age_q[3]``
-0.155 ns  ``u_order.wait_time_o[2]``      ``u_cluster.g_entry[25].complete_q``
-0.152 ns  ``u_cluster.window[0]``         ``u_cluster.g_entry[13].voted_q``
=========  ==============================  ======================================

The order unit's earliest waiting time leaves its register at the west
side of the clusterer and reaches the age test of all 48 entries in one
cycle; run 23's worst frozen endpoint (+0.008 ns) is the first of these.
Two ways to the margin follow: copies of that register placed by its
loads (trial R23c below, which copied nothing), or one more register stage
on it. The model already takes the waiting state to reach
the age test 2 to 4 cycles late (its ``wait_lag`` variants), so a case
that holds under those variants does not change with one more stage; the
RTL change would still need its review row and the bench.

Trial F23m repeated run 23's repair stage with its sizing aimed at paths
under 0.35 ns instead of 0.05 ns (a variant not kept, in a scratch copy of
the flow, ``/var/cache/btag-r23m``). The paths under 0.35 ns fell from 400
to 99 and 2,854 cells were resized over the two rounds, but the worst
endpoint stayed at +0.008 ns with the age test's path as it was: that path
is set by its wire across the clusterer, not by its cells' sizes.

Trial R23c set the router's register copying for late registers with far
loads (an option of the router's own) in the placement, tree and
global-route stages of run 23's flow (a variant not kept, eight threads,
``/var/cache/btag-e1``). Nothing was copied: the placed DEF was the same
as run 23's, and the tree's report and the global route's slack (-0.480 ns,
-12.484 ns in all) came out to the last digit as in run 23. One more
register stage on the earliest waiting time is therefore the way left to
try.


Equivalence of the copies
-------------------------

The equivalence check of the routed netlist (``make eqcheck`` on the route
stage's netlist, which CI runs) did not conclude on run 22: the checker
pairs registers and clock gates of the two netlists, and found no partner
for the copies (2,116 registers without a partner, no answer after 20
minutes). Its setting that takes clock gates as enables gave the same
verdict; the tools folder's notes name it. ``scripts/merge_gate_copies.py`` now runs before the
proof: it checks that each copy's clock, enable and test enable come from
the same logic as its gate's (the same net through buffers and inverter
pairs, or copies of one cell with the same inputs, up to six levels of
logic), and fails otherwise; it then joins each copy's gated clock net to
its gate's and removes the copy. On run 22's routed netlist all 2,045
copies of 329 gates passed, and the checker found the joined netlist
equivalent to the RTL in 65 s. Two of the copies first failed on a
``bufbuf`` cell in their gate's enable, which the script now takes as a
buffer. The script was seen to fail on two bad inputs made from that
netlist: a copy whose enable was moved to another net ("1 of 2045 copies
differ from their gates") and a copy renamed so that its gate was missing.
