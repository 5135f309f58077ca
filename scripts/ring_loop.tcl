# Worst setup slack at the slow corner from the clusterer's ring registers
# to each history entry's registers, and from them back to the ring, on the
# repaired layout. Their sum is the loop's margin, which no clock skew
# changes. Run in the router's shell from the checkout, with BUILD_DIR,
# SDC_FILE and THREADS set.
set corners {slow}
set ::clock_tree_built 1
set from_stage fix/final
source flow/load.tcl
read_spef -corner slow $build_dir/fix/final/btag_slow.spef

proc worst_slack_between {from to} {
    set paths [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1]
    if {[llength $paths] == 0} {
        error "ring_loop: no path"
    }
    return [get_property [lindex $paths 0] slack]
}

set ring [get_cells -hierarchical {u_cluster.head* u_cluster.tail* u_cluster.rest* u_cluster.live* u_cluster.free*}]
set ring_clocks [get_pins -of_objects $ring -filter "is_clock==1"]
set ring_inputs [get_pins -of_objects $ring -filter "name==D"]
set slots [llength [lsort -unique [regexp -all -inline {g_entry\[\d+\]} \
    [lmap cell [get_cells -hierarchical u_cluster.g_entry*] {string map {\\ ""} [get_full_name $cell]}]]]]
if {$slots == 0} {
    error "ring_loop: no history entries"
}
for {set slot 0} {$slot < $slots} {incr slot} {
    set entry [get_cells -hierarchical "u_cluster.g_entry\\\[$slot\\\].*_q*"]
    set to_entry [worst_slack_between $ring_clocks [get_pins -of_objects $entry -filter "name==D"]]
    set from_entry [worst_slack_between [get_pins -of_objects $entry -filter "name==CLK"] $ring_inputs]
    puts [format "entry %2d  to entry %7.3f  back to ring %7.3f  loop %7.3f" \
        $slot $to_entry $from_entry [expr {$to_entry + $from_entry}]]
}
