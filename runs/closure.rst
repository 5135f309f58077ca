Run 14: the combined closure layout
===================================

Run 14 is the first layout with every closure change together: the
floorplan with channels sized from the memory pins and the bus pins west of
the matcher strip (``outline.rst``), a buffer at every port
(``port_buffers.rst``), the planned clock tree (``clock_tree.rst``), the
placed reset tree (``reset_tree.rst``), the antenna views that sign-off
reads (``antenna.rst``) and and2_1 in place of and2_0 (``npc.rst``). It ran
on the RTL of 4725eae (synthesis 89,185 cells) with eight threads in every
stage and the router, from the flow of commit af9c9af.

Outline
-------

The two runs before it kept the same settings and changed the floorplan
only.

- Run 14a, at run 9's outline of 2,930.2 x 1,778.88 um, stopped in global
  routing with congestion (GRT-0116). The crowded gcells lay at the west
  side of the matcher strip, x 1,460 to 1,590 um and y 900 to 1,310 um,
  where the clusterer, status, matcher and reset tree nets cross east::

      violation type: Horizontal congestion
          comment: capacity:19 usage:32 congestion:13
          bbox = (1511.1000, 1304.1000) - (1518.0000, 1311.0000) on Layer -

  Run 9 had routed at this outline with the earlier clock tree and without
  the reset tree. 17,762 gcells were reported congested.
- Run 14c, the floorplan script of run 13 at 1,836 um with the port
  buffers and the new RTL, also overflowed: 404 nets had to cross the edge
  between CB0 and SL1 over 253 tracks (9% of the die over, up to 167%).
  Run 13 had routed there, so this floorplan is marginal at eight threads.
- Run 14, the floorplan script of run 9 at 1,836 um height, routed. The
  extra 57 um go to the buffer columns' channels by the channel rule.

Timing through the flow
-----------------------

===========================  ==========  ==========  ========
stage                        WNS (ns)    TNS (ns)    hold
===========================  ==========  ==========  ========
global route (estimate)      -1.031      -17.666     0.000
after detailed routing and   -0.055      n/a         0.000
the router's repair
===========================  ==========  ==========  ========

The tree builder made the core_clk tree 20 to 24 levels deep on this
floorplan, with 7.6 to 8.2 ns of latency at the slow corner, against 12 to
16 levels and 4.8 to 5.4 ns on run 14c's floorplan with the same settings.
We have not found why. The depth puts the clock skew at 0.900 ns in the
project's check, against the specification's 0.5 ns.

Sign-off
--------

The whole sign-off ran on run 14 at commit ee6936b (``signoff run
signoff/btag.toml --record``, 44 minutes on eight cores). Its verdict was
SIGNOFF FAIL only because three pending rows had nothing left under them:
npc.2 (the kit's DRC deck found no marker), the port skew and the record.
They were removed after the run. The rest:

=========================================  ======  ==============================================
check                                      result  figure or first failing item
=========================================  ======  ==============================================
lock, design, size, structure              pass    89,185 cells
bench                                      open    15 of 16: the sustained run fails on the
                                                   frozen order unit (``order_unit.rst``)
coverage, mutants                          open    cannot run while a bench run fails
gatesim                                    open    22 of 24: every run but the sustained one
                                                   passes on both netlists
equiv, rtl, crossings                      pass    6, 7 and 8 items
placement, macros, grid, routing           pass    0 router violations
antenna                                    pass    no net over the ratio
power, ir                                  pass    222 mW; static drop 0.81% (14.6 mV)
drc, lvs                                   pass    kit deck clean, 11 of 11 LVS items
parasitics, corners, sdc, constrained,     pass
exceptions
clocks                                     pass    latency 8.45 ns, skew 0.71 ns, port skew
                                                   0.40 ns, clock-pin slew 135 ps (slow)
slack                                      open    recovery -27 ps (1 of 2,106), setup -0.56 ps
                                                   (1 of 42,548); hold +0.085 ns at the fast
                                                   corner
electrical                                 open    167 pins over 0.5 ns of slew and 1 over its
                                                   capacitance at the slow corner
goals                                      open    die area 5,379,847 um2 against 5,065,000
=========================================  ======  ==============================================

The worst slew pins::

    u_status.u_sl1.u_macro/din0[17]         0.500000    2.017564   -1.517564 (VIOLATED)
    rebuffer66201/A                         0.500000    1.968148   -1.468148 (VIOLATED)
    hold120868/X                            0.500000    1.964876   -1.464876 (VIOLATED)

The project's own checks (``make checks``) on run 14: the clock-tree check
fails on skew at the slow corner in both modes (0.900 ns over the 0.5 ns
bound, measured over every register and memory clock pin), and passes at
the typical (0.487 ns) and fast (0.324 ns) corners, where every one of the
16,807 clock pins is reached. The constraints set no clock-path slew
limit, so that check reads none (sign-off's clocks check read 135 ps at the
clock pins). The rest pass on run 14 (``make -k checks``):

- scan shift: 9 chains, 4,140 shift cycles, every bit right at its output;
- four-state reset simulation, RTL and routed netlist: no control output
  unknown after reset;
- outline and power grid targets met; floorplan and scan targets met but
  utilization (48.6%, listed);
- banned cells in the frozen layout: 421 drive-16, 212 dlygate4sd1_1, no
  mux4, which the ECO removes.

Not done
--------

- The slew misses come from the router's post-route repair: its hold
  buffers and repair buffers drive long nets (hold120868 drives 107 fF at
  1.965 ns). A scripted fix stage on the routed database, as the ECO does
  for the kit release, was not written for the frozen design.
- The cause of the deep clock tree was not found, and the floorplan was
  not tried again with it bounded.
