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

SIGNOFF_TABLE

Not done
--------

- The slew misses come from the router's post-route repair: its hold
  buffers and repair buffers drive long nets (hold120868 drives 107 fF at
  1.965 ns). A scripted fix stage on the routed database, as the ECO does
  for the kit release, was not written for the frozen design.
- The cause of the deep clock tree was not found, and the floorplan was
  not tried again with it bounded.
