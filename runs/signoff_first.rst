First whole sign-off
====================

The sign-off command ran whole on the layout of run 5 (commit 2d5aec7, with
the configuration of bca503f). The bench did not build in that run, because
it read a testbench that was being edited at the time, so bench, coverage,
mutants and netlist simulation were run again on their own at commit 1cf3425.
KLayout's DRC was stopped after 45 minutes, and LVS found a fault in the GDS
merge. Everything else ran to its end.

========================  ======  ===============================================
check                     result  figure or first failing item
========================  ======  ===============================================
lock, design, size        pass    87,162 cells of the 180,000 planned
bench (1cf3425)           pass    15 of 15 items
coverage (1cf3425)        pass    99.2% of lines, 98.1% of branches
mutants (1cf3425)         pass    27 of 30 general, 17 of 20 control
structure                 fail    36 unread inputs, since listed with reasons
crossings, equiv, rtl     pass    8, 6 and 7 items
placement, macros, grid   pass
routing, power, ir        pass    no router marker; static drop within 3%
parasitics, corners, sdc  pass
constrained, exceptions   pass
slack                     fail    recovery -5 ps, 1 of 2,065 endpoints
clocks                    fail    10 clock pins at 164 ps against 150 ps (typical)
electrical                fail    33 trunk pins at 0.653 ns against 0.5 ns; 34
                                  ports without a buffer
antenna                   fail    6 nets over the ratio
lvs                       fail    six mirrored memories one height low in the GDS
drc                       fail    47 npc.2 markers (run on its own)
========================  ======  ===============================================

Sign-off's antenna check read ratios on six long met3 and met4 nets that the
router's own check, after a repair with a 30% margin at global routing, had
passed::

    hit_data[85] on met3 at hold98890/A (ratio 3061.40, at most 2773.88)
    _001578_ on met4 at g_cal[3].u_cal.u_macro/web0 (ratio 3167.20, at most 3130.28)

LVS showed that the GDS merge placed every memory in MX orientation one macro
height below its DEF place::

    g_cal[2].u_cal.u_macro (sky130_sram_2kbyte_1rw1r_32x512_8) is not at
    (394.45, 254.83) in the GDS

The reader mirrors a macro taken from its own GDS about the cell origin. The
merge now moves each memory so that its outline's lower left corner is on
its DEF place, and printed "6 mirrored memories moved" on this layout. LVS
then passed on the corrected GDS (11 of 11 items, run on its own with DRC).
DRC on that GDS took 36 minutes and found 47 npc.2 markers and nothing
else::

    rule/npc.2: 47 of 'npc.2 : min. npc spacing, should be manually merged if
    less than : 0.27um' at (45.16, 1143.56) in btag, (540.12, 561.48) in btag

The first lies where o21ai_0, and2_0 and and2b_1 abut, with no tie cell
near; the cause was not found in this session.

Repairs tried
-------------

Two layout rounds were run from the same global route, each judged by the
sign-off command's slack, electrical and antenna checks.

==========================================  =======  ==========  ===============
change                                      antenna  setup       signal slew
==========================================  =======  ==========  ===============
none (run 5)                                6 nets   met         met
port buffers, tree slew 0.19 ns, clock-net  3 nets   -25 ps      167 pins over
repeaters, diodes again at 70% after route
same, diodes before the last timing repair  3 nets   -25 ps      179 pins over
same, no diodes after route                 4 nets   -25 ps      139 pins over
==========================================  =======  ==========  ===============

The port buffers and the tighter tree moved cells enough that a repair
buffer was left driving a long net at 1.1 ns of slew, and the diodes added
load on top. None of the rounds beat run 5 on balance, so the layout stays
that of run 5 and the misses are listed as pending with these figures.
