Run 15: repair of the routed layout
===================================

Run 15 repeats run 14 (RTL of 4725eae, same floorplan and trees) with one
new stage between detailed routing and fill. It ran from the flow of commit
d1eb6d6 with eight threads in every stage and the router. Its routed
database before the new stage equals run 14's: the router's repair ended on
the same round with the same slack.

Cause
-----

Run 14's sign-off left one setup endpoint (-0.56 ps), one recovery endpoint
(-27 ps), 167 pins over 0.5 ns of slew and one load over its limit, all at
the slow corner. The router's repair after detailed routing works on its own
extraction and keeps a round only when the whole round gains. On run 14 it
kept round 2 of five and undid the others, and the pins it left over the
limits sit on nets that detour round the crowded channels beside g_cal[3]
and under u_status.u_sl0::

    Round 2 kept: setup slack -0.054, total -0.054, hold slack 0.077, pins at or over limits 173.
    Round 5 undone: ... setup slack -1.021, total -22.473, hold slack 0.081, pins at or over limits 46
    3 pin(s) are past their library's limit of slew or load ... the worst by 56 %: hold120868/X.

Fix
---

The ECO's two repair rounds (``eco/``) now also run on the frozen design's
routed database, before fill:

- Each round times the layout on OpenROAD's extraction with the installed
  kit's rules, as sign-off does, and the next round starts from the
  extraction of the one before.
- The slew and load repair aims 10% under the limits. Where it slows an
  endpoint below its slack before the stage, its buffers on that path are
  taken out again (the guard of ``eco_guard.rst``).
- Drivers of nets still over their target after the guard get a larger
  size of the same family where one fits within 20 sites and the worst
  setup and hold slack hold: 0.45 ns for data nets, and 0.4 ns for clock
  nets in the frozen design only, since the ECO keeps the frozen trees.
- Setup is then repaired by sizing in place and hold by padding, and the
  router routes only what changed.

Figures
-------

The stage's own figures are the router's timer on OpenROAD's extraction at
the slow corner (hold at the fast one).

===============================  ===========  ===========  ===========
figure                           start        round 1      final
===============================  ===========  ===========  ===========
setup WNS                        -0.030 ns    +0.079 ns    +0.075 ns
setup endpoints failing          2            0            0
hold WNS                         +0.085 ns    +0.068 ns    +0.069 ns
pins over the slew limit         168          30           13
pins over the load limit         2            0            0
buffers inserted, removed        n/a          177, 22      8, 6
drivers resized for slew         n/a          3            0
cells sized for setup            n/a          31           0
router violations                0            0            0
===============================  ===========  ===========  ===========

The final round starts at +0.075 ns and 15 slew pins on the extraction of
round 1. The two rounds took 59 s and 19 s with eight threads, plus one
extraction each.

Sign-off
--------

The whole sign-off ran on run 15 at commit 03b6145 (``signoff run
signoff/btag.toml --record``, eight cores, 87 minutes, most of it the kit's
DRC deck). Its verdict was SIGNOFF OPEN: 23 checks pass, and bench,
coverage, mutants, gatesim, electrical and goals are open under their
pending rows.

=============================  ==============================  ==============================
figure (sign-off)              run 14                          run 15
=============================  ==============================  ==============================
setup, slow corner             -0.56 ps, 1 endpoint            +0.050 ns
recovery, slow corner          -27 ps, 1 endpoint              +0.133 ns
hold, fast corner              +0.085 ns                       +0.069 ns
pins over 0.5 ns, slow         167                             13
pins over 0.5 ns, typ., fast   44, 13                          0, 0
pins over their load limit     1                               0
router DRC, kit DRC, LVS       0, 0, 11 of 11                  0, 0, 11 of 11
antenna                        none over                       none over
=============================  ==============================  ==============================

The 13 pins left over the slew limit at the slow corner::

    clkbuf_0_fab_clk/A           0.573 ns   fab_clk port net, root 629 um from the pin
    clkbuf_3_1__f__000823_/A     0.566 ns   gated core_clk branch, clkbuf_4 driver
    rebuffer17026/A              0.524 ns   data net, repair buffers taken out by the guard
    clkbuf_20_35_0_core_clk/A    0.507 ns   core_clk branch driven by a clkbuf_8

Three pins are on the fab_clk port net (the port, the root's input and an
antenna diode), three on the gated branch, four on the data net and three on
the clkbuf_8 branch.

- The fab_clk port net runs 629 um from its pin at the south edge to the
  root buffer, which the tree builder put among the fab_clk registers. No
  cell drives it, so sizing cannot help. A repeater near the pin was not
  tried. Moving the root buffer to the pin (run 15d, ``clock_tree.rst``)
  only moved the miss onto the root's own wire.
- The gated branch's clkbuf_4 has no free sites for a clkbuf_8 within 20
  sites of it.
- The clkbuf_8 branch would need a 16 drive, which the kit update bans, or
  a split of its load. Neither was tried.
- The data net (``_062467_``, four loads spread over about 500 um) is
  driven by an inv_16, the largest inverter, and the guard took out the
  repair's buffers on it because they cost slack on a protected path.

The project's clock-tree check (now timed on extracted wires) gives 0.626 ns
of core_clk skew on run 15 at the slow corner, against 0.746 ns on the
routed database before the stage (``clock_tree.rst``). Which of the stage's
changes made the difference was not traced.

Not done
--------

- A repeater on the fab_clk port net and a split of the two clock branches.
- The guard gives slack priority over slew, so a data net can keep a slew
  miss. Sizing its driver is tried, but a buffer that costs no slack is not
  searched for.
- The stage sizes clock drivers after routing, so the tree builder's
  balance is changed where a driver grows. The clock-tree check measures the
  result, but the builder does not see it.
