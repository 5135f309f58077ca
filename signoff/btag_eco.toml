include = "signoff/btag_eco.limits.toml"
design = "design.json"
patience = 4

# The build folder can be moved with -D build=FOLDER.
[vars]
build = "build"

# The ECO changes no function, so the netlist synthesized from the RTL
# stays the reference of the equivalence check.
[files]
synth = "$build/btag/synth/btag.v"
def = "$build/btag/eco/final/btag.def"
gds = "$build/btag/eco/final/btag.gds"

# FROZEN DESIGN
# The ECO sizes, swaps and adds cells and reroutes their nets. The
# function, ports, pins, outline and clock trees must stay as frozen, and
# met5 and via4 carry only the power grid, so their shapes must not move.
# The release's capacitance takes four clock nets of run 34's frozen tree
# over the slew limit (0.583, 0.517, 0.642 and 0.631 ns by the ECO's timer
# on clknet_3_0_0, clknet_7_4_0, clknet_7_11_0 and clknet_10_47_0). The
# ECO keeps the frozen tree, whose largest permitted buffer is clkbuf_8, and
# puts a clkbuf_8 repeater halfway along each of them. The repeaters and the
# seven buffers that they now drive are the only changes to the clock trees.
[frozen]
start = "$build/btag/final/btag.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["met5", "via4"]
except = ["clock_repeater*", "clkbuf_4_0_0_core_clk", "clkbuf_4_1_0_core_clk", "clkbuf_8_10_0_core_clk",
    "clkbuf_8_11_0_core_clk", "clkbuf_8_24_0_core_clk", "clkbuf_11_80__f_core_clk", "clkbuf_11_81_0_core_clk"]
reason = "a clkbuf_8 repeater on each of the four clock nets that the release takes over the slew limit, and the buffers that the repeaters drive"

# CORNERS
# The kit release raises the capacitance of met1 to met4 by 12%. Its
# extraction rules are written from the kit into the build folder.
[[corner]]
name = "ss_100C_1v60"
rcx = "$build/btag/eco/kit/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
rcx = "$build/btag/eco/kit/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
rcx = "$build/btag/eco/kit/rules.openrcx.sky130A.min.calibre"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS
# The specification budgets the functional ports in operation. The shift mode
# keeps those budgets, and the test, clock and reset ports get their own.
[[timing.port]]
name = "hit_*"
modes = ["shift"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10
input_ns = [0.0, 4.3]

[[timing.port]]
name = "trk_*"
modes = ["shift"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10
input_ns = [0.0, 5.2]

[[timing.port]]
name = "cand_*"
modes = ["shift"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10
output_ns = [0.0, 3.4]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "scan_*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "fab_rst_n"
driver = "sky130_fd_sc_hd__buf_4"
input_ns = [0.0, 9.0]

[[timing.port]]
name = "*_clk"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "core_rst_n"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "test_mode"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "scan_en"
driver = "sky130_fd_sc_hd__buf_4"

# MACROS
# The layout reads run-time copies of the LEFs that give each input an
# antenna gate area, which the kit's views lack.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/btag/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$build/btag/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the macros' Liberty limits these pins to 0.04 ns, which no sky130_fd_sc_hd cell meets at the slow corner (the best gives 44 ps); the constraints hold them to the design-wide 0.5 ns limit instead"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req_toggle", "u_regs.ack_toggle"]
stages = 3
reason = "register handshake toggles, three stages so that the reset flag of the other side arrives first"

[[crossing]]
scheme = "synchroniser"
from = ["u_status.write_gray", "u_status.read_gray"]
stages = 3
reason = "status log pointers in Gray code, one bit changes per write or read"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.fab_in_reset", "u_regs.core_in_reset"]
reason = "flags that tell each side that the other side is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_addr", "u_ahb.req_write", "u_ahb.req_wdata", "u_regs.ack_rdata", "u_regs.ack_error"]
reason = "words held stable while a request or acknowledge toggle is in flight, read only once the toggle has crossed"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the core reset synchronizer so that the tester controls the reset while the chains shift"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite: the slave treats SEQ as NONSEQ and IDLE as BUSY (neither starts a transfer), so HTRANS[0] carries nothing it needs"

[[allow]]
what = "unread_input"
names = ["trk_data[29]", "trk_data[30]", "trk_data[31]", "trk_data[32]", "trk_data[33]", "trk_data[34]", "trk_data[35]", "trk_data[36]", "trk_data[37]", "trk_data[38]", "trk_data[39]", "trk_data[40]", "trk_data[41]", "trk_data[42]", "trk_data[43]", "trk_data[44]", "trk_data[45]", "trk_data[46]", "trk_data[47]", "trk_data[48]", "trk_data[49]", "trk_data[50]", "trk_data[51]", "trk_data[52]", "trk_data[53]", "trk_data[54]", "trk_data[55]", "trk_data[56]", "trk_data[57]", "trk_data[58]", "trk_data[59]", "trk_data[60]", "trk_data[61]", "trk_data[62]", "trk_data[63]"]
reason = "the track word's bits 63:29 are the tracker's payload, which the specification leaves unused by the block"

# POWER
# The block is fed at the west and east end of every met5 strap. The power
# grid script writes the same points to build/btag/pdn/sources.toml, and this
# list is copied from there whenever the grid changes.
[power]
mode = "func"
sources.VPWR = [
    ["met5", 1.600, 2002.720], ["met5", 3284.880, 2002.720],
    ["met5", 1.600, 1902.720], ["met5", 3284.880, 1902.720],
    ["met5", 1.600, 1802.720], ["met5", 3284.880, 1802.720],
    ["met5", 1.600, 1702.720], ["met5", 3284.880, 1702.720],
    ["met5", 1.600, 1602.720], ["met5", 3284.880, 1602.720],
    ["met5", 1.600, 1502.720], ["met5", 3284.880, 1502.720],
    ["met5", 1.600, 1402.720], ["met5", 3284.880, 1402.720],
    ["met5", 1.600, 1302.720], ["met5", 3284.880, 1302.720],
    ["met5", 1.600, 1202.720], ["met5", 3284.880, 1202.720],
    ["met5", 1.600, 1102.720], ["met5", 3284.880, 1102.720],
    ["met5", 1.600, 1002.720], ["met5", 3284.880, 1002.720],
    ["met5", 1.600, 902.720], ["met5", 3284.880, 902.720],
    ["met5", 1.600, 802.720], ["met5", 3284.880, 802.720],
    ["met5", 1.600, 702.720], ["met5", 3284.880, 702.720],
    ["met5", 1.600, 602.720], ["met5", 3284.880, 602.720],
    ["met5", 1.600, 502.720], ["met5", 3284.880, 502.720],
    ["met5", 1.600, 402.720], ["met5", 3284.880, 402.720],
    ["met5", 1.600, 302.720], ["met5", 3284.880, 302.720],
    ["met5", 1.600, 202.720], ["met5", 3284.880, 202.720],
    ["met5", 1.600, 102.720], ["met5", 3284.880, 102.720],
]
sources.VGND = [
    ["met5", 1.600, 1952.720], ["met5", 3284.880, 1952.720],
    ["met5", 1.600, 1852.720], ["met5", 3284.880, 1852.720],
    ["met5", 1.600, 1752.720], ["met5", 3284.880, 1752.720],
    ["met5", 1.600, 1652.720], ["met5", 3284.880, 1652.720],
    ["met5", 1.600, 1552.720], ["met5", 3284.880, 1552.720],
    ["met5", 1.600, 1452.720], ["met5", 3284.880, 1452.720],
    ["met5", 1.600, 1352.720], ["met5", 3284.880, 1352.720],
    ["met5", 1.600, 1252.720], ["met5", 3284.880, 1252.720],
    ["met5", 1.600, 1152.720], ["met5", 3284.880, 1152.720],
    ["met5", 1.600, 1052.720], ["met5", 3284.880, 1052.720],
    ["met5", 1.600, 952.720], ["met5", 3284.880, 952.720],
    ["met5", 1.600, 852.720], ["met5", 3284.880, 852.720],
    ["met5", 1.600, 752.720], ["met5", 3284.880, 752.720],
    ["met5", 1.600, 652.720], ["met5", 3284.880, 652.720],
    ["met5", 1.600, 552.720], ["met5", 3284.880, 552.720],
    ["met5", 1.600, 452.720], ["met5", 3284.880, 452.720],
    ["met5", 1.600, 352.720], ["met5", 3284.880, 352.720],
    ["met5", 1.600, 252.720], ["met5", 3284.880, 252.720],
    ["met5", 1.600, 152.720], ["met5", 3284.880, 152.720],
    ["met5", 1.600, 52.720], ["met5", 3284.880, 52.720],
]
