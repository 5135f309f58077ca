set eco_input $::env(ECO_INPUT)
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/changes.tcl

# HOOKS
# Checks that only the router offers are sourced from the file that
# ECO_HOOKS names.
proc run_hook {name} {
    if {[info commands hook_$name] ne ""} {
        hook_$name
    }
}
if {[info exists ::env(ECO_HOOKS)]} {
    source $::env(ECO_HOOKS)
}

set eco_dir $build_dir/eco
set block [ord::get_db_block]

# FROZEN LAYOUT UNDER THE RELEASE
file mkdir $eco_dir/before
extract_corners $eco_dir/before/btag
release_report $eco_dir/before/timing.txt

# FILL
# Fill gives way to the new and larger cells and is placed again at the end.
remove_fillers
set_dont_use [concat $release_banned {*mux4* *probe* *lpflow*}]

# BANNED CELLS
build_row_map $block
set swaps [swap_banned $block $release_banned]
puts "eco: [llength $swaps] banned instances swapped"
set channel [open $eco_dir/swaps.txt w]
foreach swap $swaps {
    puts $channel [join $swap " "]
}
close $channel
release_report $eco_dir/swap_estimate.txt

# REPAIR ROUNDS
# Every round routes what changed and extracts the wires again, and the
# next one repairs on those parasitics. Setup is repaired by sizing in
# place, because a net whose cells move or that a repair takes apart is
# routed again whole and detours far round the crowded clusterer. For the
# same reason the router is given no incremental global route, which would
# take the wires off every changed net. Hold is repaired only where it misses, since
# padding the ends that meet it narrowly costs hundreds of cells.
set rounds 2
for {set round 1} {$round <= $rounds} {incr round} {
    file mkdir $eco_dir/round$round
    if {$round > 1} {
        extract_corners $eco_dir/round$round/btag
        release_report $eco_dir/round$round/routed.txt
    }
    repair_design
    build_row_map $block
    size_in_place $block $release_banned 0.05 3
    repair_timing -hold -hold_margin 0.02 -hold_missed_only -skip_cell_moves -skip_placing_again
    release_report $eco_dir/round$round/estimate.txt

    detailed_placement
    check_placement

    set_thread_count 8
    detailed_route \
        -output_drc $eco_dir/round$round/drc.rpt \
        -bottom_routing_layer met1 \
        -top_routing_layer met4 \
        -verbose 1
    set_thread_count $::env(THREADS)
    run_hook route_checks
    write_db $eco_dir/round$round/btag.odb
}

# FILL AGAIN
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

# CHECKS
set_thread_count 8
detailed_route -check_only -output_drc $eco_dir/final_drc.rpt
set_thread_count $::env(THREADS)
set channel [open $eco_dir/final_drc.rpt r]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "eco: $violations routing violations"
check_antennas -report_file $eco_dir/antenna.rpt
run_hook route_checks
foreach net {VPWR VGND} {
    check_power_grid -net $net -error_file $eco_dir/$net.grid.rpt
}

# FINAL DATABASE
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
file mkdir $eco_dir/final
write_db $eco_dir/final/btag.odb
write_def $eco_dir/final/btag.def
set physical {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
    sky130_fd_sc_hd__tapvpwrvgnd_1}
write_verilog -remove_cells $physical $eco_dir/final/btag.v
write_verilog -include_pwr_gnd $eco_dir/final/btag_power.v

# TIMING UNDER THE RELEASE
extract_corners $eco_dir/final/btag
release_report $eco_dir/final/timing.txt
if {$violations != 0} {
    error "eco: $violations routing violations left"
}
