Integration notes
=================

Ylivieska-BTAG is delivered as one hard block, ``btag``, with its GDS, LEF,
Liberty views, netlist, SPEF and SDC. These notes give what the chip needs to
place, feed and time it. Ports and registers are in the interface
description.

Views
-----

``make views`` writes the frozen design's views into ``build/btag/views``,
and ``make eco_views`` the kit-update ECO's into ``build/btag/eco/views``.
The GDS is ``build/btag/final/btag.gds`` and ``build/btag/eco/final/btag.gds``.

==============================  ==============================================
file                            content
==============================  ==============================================
``btag.lef``                    abstract: outline, pins, and every routing
                                layer that the block uses closed over the die
``btag_ss_100C_1v60.lib``       timing model at the slow corner
``btag_tt_025C_1v80.lib``       timing model at the typical corner
``btag_ff_n40C_1v95.lib``       timing model at the fast corner
``btag_*.spef``                 parasitics of each corner
``btag.v``                      routed netlist, with scan and repair cells
``btag.sdc``                    operating constraints, written out with plain
                                numbers and no file sourced
``btag_shift.sdc``              scan shift constraints (``scan_en`` and
                                ``test_mode`` high, both clocks at 25 MHz),
                                written the same way in a session of its own
==============================  ==============================================

Each timing model is written in a session of its own, from the constraints
without their driving cells, so that the clock port's driver is not counted
into every arc. In release 1.0's views the clock-to-output arc of
``ahb_hreadyout`` reads 3.70 ns in the slow model, 2.00 ns in the typical
one and 1.30 ns in the fast one (ECO: 3.85 and 1.35 ns at the slow and
fast corners). The ECO's parasitics come from the kit release's extraction
rules, with 12% more capacitance on met1 to met4.

The SRAM macros have a typical Liberty view only. Every path through a
memory is timed with that view at all three corners, so those arcs in the
slow and fast models are estimates.

Placement and pins
------------------

The block is 3,539.48 x 2,154.24 um on main (release 1.0: 2,930.2 x
1,836 um). Its origin is the lower left corner, and
the core sits 2.76 um inside the west and east edges and 2.72 um inside the
south and north edges. The data flow runs west to east, and the pins
follow it:

========  ===================================================================
edge      pins
========  ===================================================================
west      ``hit_valid``, ``hit_data``, ``trk_valid``, ``trk_data``
east      ``cand_valid``, ``cand_data``
south     ``core_clk`` and ``core_rst_n`` at the middle, the AHB-Lite bus,
          ``fab_clk``, ``fab_rst_n``, ``test_mode``, ``scan_en``,
          ``scan_in``, ``scan_out``
========  ===================================================================

Pins are on met3 (west and east) and met2 (south). Signals use met1 to
met4 inside the block, and met4 and met5 carry its power grid. The chip
should not route over the block.

Timing budgets
--------------

The budgets are the specification's. The block's own analysis measures them
from the mean clock arrival at the registers behind each port, so the
chip's clock tree must deliver ``core_clk`` and ``fab_clk`` with the
insertion delay that the block's Liberty view gives. The block's core_clk
tree reaches its registers 8.5 to 9.2 ns after the pin at the slow corner
by the tree builder's estimate (trial L7, not yet measured on extracted
wires), and the chip balances its own registers against that latency.

==============  ==========  ===========  ===========================================
ports           clock       budget       neighbour
==============  ==========  ===========  ===========================================
hit_*           core_clk    4.3 ns in    TDC receivers, adjacent
trk_*           core_clk    5.2 ns in    tracker interface, across the die
cand_*          core_clk    3.4 ns out   trigger decision, adjacent
ahb_*           fab_clk     9 ns in/out  fabric bus
==============  ==========  ===========  ===========================================

Every functional port is driven by, or drives, a buf_4 with 10 fF of load in
the block's own analysis.

Clocks and resets
-----------------

``core_clk`` runs at 104 MHz (9.615 ns) and ``fab_clk`` at 50 MHz; the two
are asynchronous. In scan shift both come from the tester at 25 MHz.

``fab_rst_n`` is the bus's HRESETn and must be released in step with
``fab_clk``; the block times its recovery and removal against it.
``core_rst_n`` may be released at any time, since the block synchronizes it.
Each reset must stay low for at least 4 cycles of each clock (80 ns).

After ``core_rst_n`` the block ignores hits and tracks until software sets
``CTRL.run``. The calibration tables have no reset and must be loaded while
``run`` is low.

Power
-----

The power grid and its feed points are those of the specification (Power).

The supplies are VPWR and VGND; the SRAMs' vccd1 and vssd1 join them inside
the block. Horizontal met5 straps cross the whole block, and the chip must
feed every one of them at both ends, on the west and east edges. The block's
static IR drop (3% per rail, with 5 mW for each SRAM) is judged with exactly
these feed points, so a chip grid that feeds fewer points adds drop that the
block's figure does not include. In a hierarchy the chip's own drop adds to
the block's, and the 3% limit must be shared out between the levels.

Test
----

Full scan with nine chains: ``scan_in[7:0]`` and ``scan_out[7:0]`` on
``core_clk``, ``scan_in[8]`` and ``scan_out[8]`` on ``fab_clk``. In shift
mode ``scan_en`` and ``test_mode`` are high. ``test_mode`` also bypasses the
core reset synchronizer, so that the tester controls ``core_rst_n`` directly.

Scan chains and their lengths on the repaired layout of the CI run of the
grown design (the project's scan shift simulation of its netlist, 5,942
shift cycles in all):

=========  =========  =============
chain      clock      flip-flops
=========  =========  =============
0 to 7     core_clk   2,970 each
8          fab_clk    228
=========  =========  =============

In operation ``scan_en`` and ``test_mode`` must be held low. Both are
static: they are not timed against either clock in operation.

Kit-update ECO
--------------

The ECO applies the kit release to the frozen layout: it removes every cell
that the release bans (every _16 drive, every mux4 and dlygate4sd1_1) and
repairs timing under 12% more capacitance on met1 to met4. It resizes,
swaps and adds cells in place and reroutes only the nets that changed. The
outline, pins, memories, power grid and scan chains are unchanged, and the
register names are kept, so the chip's constraints and scan patterns apply
to both. Only the ECO's views should be used with the new kit.
