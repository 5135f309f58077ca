# LIBRARIES
# Stages from the clock tree on time the slow and the fast corner in one
# session and name them before this file is sourced. The memories have a
# typical view only, which every corner reads.
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

if {![info exists corners]} {
    set corners slow
}
set corner_library [dict create slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95]
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner \
        $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__[dict get $corner_library $corner].lib
    foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
        read_liberty -corner $corner $build_dir/kit/${sram}_TT_1p8V_25C.lib
    }
}

# PREVIOUS STAGE
# Signals stay on met1 to met4, since met5 carries only the supply straps.
# Behind the clock tree the constraints take their port budgets from the
# mean clock arrival, so a later stage sets clock_tree_built first.
if {[info exists from_stage]} {
    read_db $build_dir/$from_stage/btag.odb
    read_sdc $::env(SDC_FILE)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    set_routing_layers -signal met1-met4 -clock met3-met4
}
