# Failing setup endpoints at the slow corner, counted by endpoint and start
# register with their indices folded. Run in the router's shell from the
# checkout, with BUILD_DIR, SDC_FILE and THREADS set, on the repaired layout
# and its extraction.
set corners {slow}
set ::clock_tree_built 1
set from_stage fix/final
source flow/load.tcl
read_spef -corner slow $build_dir/fix/final/btag_slow.spef

set groups [dict create]
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0.0] {
    set endpoint [get_full_name [get_property $path endpoint]]
    regsub {\[[0-9]+\]} $endpoint {[]} endpoint
    regsub {\[[0-9]+\].*$} $endpoint {} endpoint
    set start [get_property [get_property $path startpoint] full_name]
    regsub -all {\[[0-9]+\]} $start {[]} start
    regsub {/.*} $start {} start
    dict incr groups "$endpoint <- $start"
}
foreach {group count} $groups {
    puts "HIST $count $group"
}
