set corners {slow fast}
set ::clock_tree_built 1
set from_stage fix/final
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl

# FILL
# Decaps take every gap of three sites or more, fill cells the rest. Both
# carry only the rails and li1, so the routed wires stay clear of them.
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

# CHECKS
source $::env(FILL_CHECK_TCL)
set channel [open $build_dir/final/drc.rpt r]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
if {$violations != 0} {
    error "finish: $violations routing violations after fill"
}
set stage finish
source $::env(WIRING_CHECK_TCL)
foreach net {VPWR VGND} {
    check_power_grid -net $net -error_file $build_dir/final/$net.grid.rpt
}

# FINAL DATABASE
# Fill, decap, tap and diode cells have no logic, so the netlist for the
# equivalence check leaves the first three out. The power netlist keeps
# every cell for layout against schematic.
write_db $build_dir/final/btag.odb
write_def $build_dir/final/btag.def
set physical {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
    sky130_fd_sc_hd__tapvpwrvgnd_1}
write_verilog -remove_cells $physical $build_dir/final/btag.v
write_verilog -include_pwr_gnd $build_dir/final/btag_power.v
