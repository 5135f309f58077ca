Integration notes
=================

Ylivieska-BTAG is delivered as one hard block, ``btag``, with its GDS, LEF,
Liberty views, netlist, SPEF and SDC. These notes give what the chip needs to
place, feed and time it. Ports and registers are in the interface
description.

Placement and pins
------------------

The data flow runs west to east, and the pins follow it:

========  ===================================================================
edge      pins
========  ===================================================================
west      ``hit_valid``, ``hit_data``, ``trk_valid``, ``trk_data``
east      ``cand_valid``, ``cand_data``
south     ``core_clk`` and ``core_rst_n`` at the middle, the AHB-Lite bus,
          ``fab_clk``, ``fab_rst_n``, ``test_mode``, ``scan_en``,
          ``scan_in``, ``scan_out``
========  ===================================================================

Signals use met1 to met4 inside the block. The chip may route over it on
met5 only where the power grid leaves room, and should not.

Timing budgets
--------------

The budgets are the specification's. They count from the mean clock arrival
at the block's registers, so the chip's clock tree must deliver ``core_clk``
and ``fab_clk`` with the insertion delay given in the block's Liberty view.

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
