Run 35: make signoff on run 34's layout
========================================

``make -j3 signoff`` rebuilds both levels from synthesis, runs the sign-off
command on each and the project's own checks. This record holds run 35,
that command at commit c0e7577, and E35b, the ECO level again after the
two faults that its sign-off found were mended.

The sign-off target
-------------------

The clock check (``scripts/clock_tree.tcl``) ends OPEN when its only misses
are a skew over 0.5 ns and the pending list has its ``clock_skew`` row,
and FAIL when the row is missing or any other miss is found; the skew is
printed with its figure either way. On run 35's final layout, with a
pending list that lacks the row, its func mode run at the slow corner
ended ``FAIL: clock tree, mode func, corner slow: 1 misses`` and exited 1.

``make signoff`` runs its steps (synth, layout, banned, sources,
btag_signoff, checks, eco, eco_checks, eco_signoff) each to its end, prints
each step's result and the last lines of its log, and fails if a step
failed. The ECO level's sign-off starts once the frozen level's has ended,
whatever its verdict.

Run 35
------

``make -j3 signoff SIGNOFF_FLAGS=--record`` on a build of c0e7577 from
synthesis with eight threads, 2026-12-29, 15:06 to 18:17 UTC, after ``make
layout banned sources`` had built the layout (about 40 minutes, detailed
routing 521 s). The layout repeats run 34's: the own clock check reads
the same skew, and the sign-off command the same figures to the last digit
(``runs/signoff.csv`` for the frozen level is unchanged).

================  ======  ====================================================
step              result  figures
================  ======  ====================================================
synth, layout,    passed  built before the run; 160,826 cells
banned, sources
btag_signoff      passed  SIGNOFF OPEN, 25 passed; open: slack (-0.365 ns, 79
                          endpoints), clocks (port skew 0.811 ns), electrical
                          (11 slew pins, worst 0.616 ns), goals (die area)
                          (``runs/signoff_run35.txt``, about 90 min)
checks            passed  scan shift (9 chains), four-state RTL and netlist,
                          run edge, banned count, outline PASS; floorplan OPEN
                          (utilization 41.29% under fpcheck_utilization);
                          clock tree OPEN at slow and typical in both modes
                          (skew 1.256 and 0.728 ns under clock_skew), PASS at
                          fast (0.467 ns)
eco               passed  E35: 566 banned cells swapped, none left, 1,237
                          instances changed (0.48%); setup -0.808 ns on 2,662
                          endpoints, hold +0.022 ns, 10 slew pins (flow's
                          timer; the same figures as E34 at four threads)
eco_checks        passed  scaled rules on the sample nets, no banned cell in
                          the DEF and netlist, change budget
eco_signoff       FAILED  SIGNOFF FAIL, 24 passed; failed: structure, frozen;
                          open: slack (-0.808 ns, 2,627 endpoints), clocks
                          (port skew 0.939 ns slow, 0.551 ns typical),
                          electrical (13 slew pins, worst 0.644 ns), goals
                          (``runs/signoff_run35_eco.txt``, about 100 min)
================  ======  ====================================================

The run printed ``8 passed, 1 failed`` and make exited 2.

Faults that the ECO level's sign-off found
------------------------------------------

Structure: 9 undriven input pins, ``_275146_.A`` and eight more. They are
synthesis buffers whose outputs drive nothing, hanging on the tie net of
``_275144_`` (LO) with a repair buffer. The ECO splits such tie trees and
destroys their nets; the list of loads it ties left out cells whose output
drives nothing, a rule meant for the reset port's antenna loads, so the
nine pins lost their net. The tie tree's loads are now every input pin on
the tree but a diode's: round 1 of E35b ties 30 loads of ``_275144_``
with 19 tie cells, against 21 loads and 11 tie cells in E35.

Frozen: the ECO puts a clkbuf_8 repeater on each of four clock nets that the
release's capacitance takes over the slew limit (clknet_3_0_0 0.583 ns,
clknet_7_4_0 0.517 ns, clknet_7_11_0 0.642 ns, clknet_10_47_0 0.631 ns by
the ECO's timer), and the seven buffers behind them change their driver.
The configuration's exception still named the one buffer of run 30's ECO,
so the check found seven changes it did not list and one name that matched
none. ``signoff/btag_eco.toml`` now names the seven buffers, with the
repeaters as before.

The repeater on clknet_10_47_0 takes the net only from 0.631 to 0.623 ns,
so its loads stay over the slew limit, and the ECO's slew and port skew
follow from the frozen tree (pending rows ``btag_eco:electrical:slew/*``
and ``btag_eco:clocks:port_skew/*``).

E35b
----

``make eco eco_checks THREADS=8 -o build/btag/fix/round1/btag.odb`` on run
35's build with b2ff696 (the frozen repair, which shares the ECO's scripts
but does not split tie trees, was held as built). By the flow's timer
under the release's capacitance: setup -0.808 ns on 2,661 endpoints (TNS
-704.7 ns), hold +0.022 ns, 10 pins over the slew limit, no capacitance or
fanout miss; 0 routing violations; 566 banned cells swapped and none left
in the DEF or the netlist; 1,243 instances changed (0.48%: 185 added, 10
removed, 1,036 resized, 12 moved); the scaled rules on the sample nets
pass. No instance in its netlist is left without a connection, where E35's
had nine.

``make eco_signoff SIGNOFF_FLAGS=--record`` on E35b (with the same ``-o``),
18:42 to 20:20 UTC, ended **SIGNOFF OPEN** with 26 checks passed, structure
and the frozen-layout check among them, and DRC, LVS, antenna, equivalence,
IR drop (0.97%) and the gate-level simulation
(``runs/signoff_run35b_eco.txt``). Open, under their pending rows: setup
-0.808 ns on 2,625 of 60,960 endpoints, port skew 0.937 ns at the slow
corner and 0.551 ns at the typical one, 12 pins over the slew limit (worst
clkbuf_8_24_0_core_clk/A at 0.644 ns) and the die area. Its figures are
those that ``runs/signoff.csv`` holds for btag_eco.

E35b was signed off from run 35's build, not within one ``make signoff``
run; a whole ``make signoff`` at b2ff696 or later has not been run.
