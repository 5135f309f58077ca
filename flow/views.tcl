# One view is written in each session: the abstract, the constraints and the
# netlist, or the parasitics and timing model of one corner. With several
# corners loaded, a fast model would take the slow clock-to-output.
set view $::env(VIEW)
set corners [expr {$view in {abstract shift} ? "typical" : $view}]
source [file dirname [info script]]/load.tcl
# The ECO's views come from its own database and the release's rules.
set views_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/views"}]
set database [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$build_dir/final/btag.odb"}]
set rules_dir [expr {[info exists ::env(VIEW_RULES_DIR)] ? $::env(VIEW_RULES_DIR) : "$::env(PDK_ROOT)/sky130A/libs.tech/openlane"}]
file mkdir $views_dir
read_db $database
set_routing_layers -signal met1-met4 -clock met3-met4

if {$view eq "abstract"} {
    # ABSTRACT
    # Each layer in use is closed over the whole die, pins aside.
    write_abstract_lef -bloat_occupied_layers $views_dir/btag.lef

    # CONSTRAINTS AND NETLIST
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    write_sdc -map_hpins $views_dir/btag.sdc
    file copy -force [file rootname $database].v $views_dir/btag.v
} elseif {$view eq "shift"} {
    # CONSTRAINTS OF SCAN SHIFT
    # The shift mode's constraints, in a session of their own so that none
    # of operation's stay behind.
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    write_sdc -map_hpins $views_dir/btag_shift.sdc
} else {
    # PARASITICS
    set rules [dict get {slow max typical nom fast min} $view]
    set library [dict get $corner_library $view]
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $views_dir/btag_$library.spef
    read_spef $views_dir/btag_$library.spef

    # TIMING MODEL
    # The model is written from the hand-off constraints without their
    # driving cells, because the writer would count the clock port's driver
    # into every arc.
    set channel [open $views_dir/btag.sdc r]
    set lines [split [read $channel] "\n"]
    close $channel
    set model_sdc $views_dir/model_$view.sdc
    set channel [open $model_sdc w]
    puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
    close $channel
    read_sdc $model_sdc
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    write_timing_model -corner $view -library_name btag_$library $views_dir/btag_$library.lib
}
