set from_stage scan_swap
source [file dirname [info script]]/load.tcl

# SUPPLIES
# The memories' vccd1 and vssd1 join the cells' supplies.
add_global_connection -net VPWR -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VPWR -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VGND -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VGND -inst_pattern .* -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# CORE GRID
# Met5 straps cross the whole die and are fed at both ends. A pitch over
# width of 31 keeps about half of the 3% drop for met4, met1 and the vias
# at the die centre. Met4 straps and their via stacks take tracks from the
# rows under them, so they stand four times further apart than the drop
# needs them to: even so, their share of it stays under 0.2 mV.
set met4_width 1.6
set met4_pitch 108.56
set met5_width 3.2
set met5_pitch 100.0
set met5_offset 50.0
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset 13.57
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset \
    -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MEMORY GRID
# The core met5 straps run on over the memories, whose met4 rings they
# meet through these vias.
define_pdn_grid -name memories -voltage_domains CORE -macro \
    -cells {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid memories -layers {met4 met5}

pdngen

# FEED POINTS
# The west and east end of every met5 strap that spans the die, for the
# sign-off power sources.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set sources [open $build_dir/pdn/sources.toml w]
puts $sources "\[power\]"
foreach net_name {VPWR VGND} {
    set points {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "met5"} {
                continue
            }
            if {[$sbox xMin] > [$die xMin] || [$sbox xMax] < [$die xMax]} {
                continue
            }
            set y [expr {([$sbox yMin] + [$sbox yMax]) / 2.0 / $dbu}]
            set west [expr {[$sbox xMin] / double($dbu) + $met5_width / 2.0}]
            set east [expr {[$sbox xMax] / double($dbu) - $met5_width / 2.0}]
            lappend points [format {["met5", %.3f, %.3f]} $west $y] [format {["met5", %.3f, %.3f]} $east $y]
        }
    }
    if {[llength $points] == 0} {
        error "pdn: no met5 strap found on $net_name"
    }
    puts $sources "sources.$net_name = \[[join $points {, }]\]"
    puts "pdn: $net_name fed at [llength $points] met5 points"
}
close $sources

write_db $build_dir/pdn/btag.odb
