# LIBRARIES
# The release's corner file names each corner's Liberty and its scaled
# extraction rules. The memories have a typical view only, which every
# corner reads.
set build_dir $::env(BUILD_DIR)
set release_dir $build_dir/eco/kit
source $release_dir/corners.tcl
set_thread_count $::env(THREADS)

set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner [dict get $release_corners $corner library]
    foreach library [dict get $release_corners $corner srams] {
        read_liberty -corner $corner $library
    }
}

# LAYOUT
# Signals stay on met1 to met4, since met5 carries only the supply straps.
read_db $eco_input
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal met1-met4 -clock met3-met4

# EXTRACTION
# Each corner gets the release's rules for its own wire load.
proc extract_corners {spef_prefix} {
    global release_corners corners
    foreach corner $corners {
        extract_parasitics -ext_model_file [dict get $release_corners $corner rules]
        write_spef ${spef_prefix}_$corner.spef
    }
    foreach corner $corners {
        read_spef -corner $corner ${spef_prefix}_$corner.spef
    }
}
