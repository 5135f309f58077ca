set corners {slow fast}
set ::clock_tree_built 1
set from_stage global_route
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl

# DETAILED ROUTE
# The thread count is pinned, because the router's result depends on it.
set_thread_count $::env(ROUTE_THREADS)
detailed_route \
    -output_drc $build_dir/route/drc.rpt \
    -bottom_routing_layer met1 \
    -top_routing_layer met4 \
    -verbose 1

# TIMING REPAIR
# The router's own repair on extracted wires comes from a hook. Its
# legalization keeps the same cell rules as the earlier stages.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set_dont_use {*mux4* *probe* *lpflow* sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__dlygate4sd1_1}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
source $::env(POST_DETAIL_ROUTE_TCL)

# ANTENNAS
# Sign-off judges the detailed wires, which put more length on met3 and met4
# than the global routes that were repaired. Each round repairs with a 10%
# margin, and the route that follows also brings back the router's patches,
# which extraction drops.
for {set round 1} {$round <= 4} {incr round} {
    detailed_route -output_drc $build_dir/route/drc.rpt -verbose 1
    set antenna_nets [check_antennas -report_file $build_dir/route/antenna.rpt]
    puts "route: round $round, $antenna_nets antenna nets"
    if {$antenna_nets == 0 || $round == 4} {
        break
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10
    check_placement
}

# CHECKS
set channel [open $build_dir/route/drc.rpt r]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "route: $violations routing violations"
if {$violations != 0} {
    error "route: $violations routing violations left"
}
set stage route
source $::env(WIRING_CHECK_TCL)
if {$antenna_nets != 0} {
    error "route: $antenna_nets antenna nets left after repair"
}

# The database is written ahead of extraction, which drops the router's
# patches.
write_db $build_dir/route/btag.odb

# PARASITICS
# Each corner gets the kit's extraction rules for its own wire load.
foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $build_dir/route/btag_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/route/btag_$corner.spef
}
stage_report route
