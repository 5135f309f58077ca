# ANTENNA CHECK
# The router's own check passed a net into a memory's data pin that the
# open tool's check failed (net8073 of run 25, ratio 3,293 on met4 against
# 400). The repaired layout is therefore checked again from its DEF by the
# open tool, with the layout's own views of cells and memories.
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set build_dir $::env(BUILD_DIR)
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $build_dir/kit/sky130_fd_sc_hd.lef
foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    read_lef $build_dir/kit/$sram.lef
}
read_def $::env(ANTENNA_DEF)

# An unrouted layout would be judged on no wires at all.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    incr routed [expr {[$net getWire] ne "NULL"}]
}
if {$routed == 0} {
    error "antenna: the layout has no routed net"
}

set violations [check_antennas -report_file $::env(ANTENNA_REPORT)]
puts "antenna: $routed routed nets, $violations antenna violations"
if {$violations != 0} {
    error "antenna: $violations antenna violations"
}
