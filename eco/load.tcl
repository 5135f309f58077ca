# LIBRARIES
# The corner file names each corner's Liberty and extraction rules: the
# release's scaled rules for the ECO, the kit's own for the frozen design's
# repair. The memories have a typical view only, which every corner reads.
set build_dir $::env(BUILD_DIR)
set release_dir $::env(ECO_KIT)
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

# PARASITICS
# The wires are extracted by the open tool, whose extraction is the one that
# sign-off uses. The router's own reads up to 12% apart from it on single
# nets, either way.
foreach corner $corners {
    read_spef -corner $corner ${eco_parasitics}_$corner.spef
}
