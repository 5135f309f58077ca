set eco_input $::env(ECO_INPUT)
set eco_parasitics $::env(ECO_PARASITICS)
set round $::env(ECO_ROUND)
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/changes.tcl

# HOOKS
# Steps that only the router offers are sourced from the file that
# ECO_HOOKS names.
proc run_hook {name} {
    if {[info commands hook_$name] ne ""} {
        hook_$name
    }
}
if {[info exists ::env(ECO_HOOKS)]} {
    source $::env(ECO_HOOKS)
}

set eco_dir $::env(ECO_DIR)
set finish [expr {$::env(ECO_FINISH) eq "1"}]
set keep_clocks [expr {$::env(ECO_KEEP_CLOCKS) eq "1"}]
set round_dir $eco_dir/$round
file mkdir $round_dir
set block [ord::get_db_block]
release_report $round_dir/start.txt

# REFERENCE SLACKS
# The first round reads the frozen layout, so its slacks are those before
# the ECO, which every later repair is held to.
if {$round eq "round1"} {
    write_endpoint_slacks $eco_dir/reference_slacks.txt 0.3
}
set reference [read_endpoint_slacks $eco_dir/reference_slacks.txt]

# FILL
# Fill gives way to the new and larger cells and is placed again at the end.
remove_fillers
set_dont_use [concat $release_banned {*mux4* *probe* *lpflow* sky130_fd_sc_hd__and2_0}]
build_row_map $block

# BANNED CELLS
if {$round eq "round1"} {
    set swaps [swap_banned $block $release_banned]
    puts "eco: [llength $swaps] banned instances swapped"
    set channel [open $eco_dir/swaps.txt w]
    foreach swap $swaps {
        puts $channel [join $swap " "]
    }
    close $channel
    release_report $round_dir/swap_estimate.txt
}

# RESET PORT
if {$round eq "round1"} {
    plan_reset_port $block
}

# SCAN CHAIN ENDS
# The frozen design's repair moves chain ends off synchronizer stages here,
# on the routed layout, so that placement, tree and routes stay as they are.
if {$round eq "round1" && !$keep_clocks} {
    source [file dirname [info script]]/../flow/chain_ends.tcl
    foreach net $chain_end_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# TIE TREES AND CLOCK SLEW
# In the kit-update ECO only, so that the frozen design's repair keeps its
# layout. A net that loses loads to a repeater is routed again whole.
if {$round eq "round1" && $keep_clocks} {
    build_row_map $block
    split_tie_trees $block 30
    global_connect
    foreach net [repeat_slow_clock_nets $block 0.5] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# REPAIR
# Each round repairs on the wires extracted after the round before. Setup
# is repaired by sizing in place, because a net whose cells move or that a
# repair takes apart is routed again whole and detours far round the
# crowded clusterer. For the same reason the router is given no incremental
# global route, which would take the wires off every changed net. The slew
# repair aims 10% under the limit, since sign-off read data pins at up to
# 0.52 ns after a repair aimed at the limit itself. Routed nets that already
# meet the 0.5 ns limit are left out of it, and a driver that it sizes down
# gets its size back. The ECO keeps the frozen clock trees but for the
# repeaters above, and only the frozen design's repair sizes their drivers.
set masters [instance_masters $block]
set kept_nets [keep_routed_nets $block 0.45 0.5]
repair_design -slew_margin 10
if {[llength $kept_nets] > 0} {
    unset_dont_touch $kept_nets
}
build_row_map $block
restore_weakened_drivers $block $masters
guard_repair $block $reference $masters 0.005
build_row_map $block
size_slow_drivers $block $release_banned 0.4 0.45 0.005 [expr {!$keep_clocks}]
size_in_place $block $release_banned 0.05 3

# SLEW AGAIN
# The guard takes out repair buffers on paths that lost slack, and a long
# net that sizing cannot mend then stays over the limit (13 pins at up to
# 0.576 ns after run 26's repair, 14 after the ECO on run 29). In its last
# round the repair, of the frozen design and of the ECO alike, gives the
# slew repair the last word. In the first round as well it cost 0.14 ns of
# setup on run 26.
if {$round eq "final"} {
    set kept_nets [keep_routed_nets $block 0.45 0.5]
    repair_design -slew_margin 10
    if {[llength $kept_nets] > 0} {
        unset_dont_touch $kept_nets
    }
    build_row_map $block
    size_in_place $block $release_banned 0.05 3
}
if {[info commands hook_hold_repair] ne ""} {
    hook_hold_repair
} else {
    repair_timing -hold -hold_margin 0.02
}
release_report $round_dir/estimate.txt

detailed_placement
check_placement

# ROUTING
# The thread count is pinned, as in the flow's routing stage.
set_thread_count $::env(ROUTE_THREADS)
detailed_route \
    -output_drc $round_dir/drc.rpt \
    -bottom_routing_layer met1 \
    -top_routing_layer met4 \
    -verbose 1
run_hook route_checks

# FILL AGAIN
# The frozen design's repair leaves fill to the flow's finishing stage.
if {$round eq "final" && $finish} {
    filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
        sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
    global_connect
    check_placement
}

# CHECKS
# A call of the router can stop with a few violations that a new call
# clears, as in the flow's routing stage, so it is called again while some
# are left, three times at most.
for {set call 1} {1} {incr call} {
    detailed_route -check_only -output_drc $round_dir/drc.rpt
    set channel [open $round_dir/drc.rpt r]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    puts "eco: $violations routing violations after call $call"
    if {$violations == 0 || $call == 4} {
        break
    }
    detailed_route \
        -output_drc $round_dir/drc.rpt \
        -bottom_routing_layer met1 \
        -top_routing_layer met4 \
        -verbose 1
}
if {$violations != 0} {
    error "eco: $violations routing violations left"
}
run_hook route_checks
check_antennas -report_file $round_dir/antenna.rpt
foreach net {VPWR VGND} {
    check_power_grid -net $net -error_file $round_dir/$net.grid.rpt
}

# DATABASE
# The database and DEF are written ahead of any extraction, which drops the
# router's patches.
write_db $round_dir/btag.odb
write_def $round_dir/btag.def
if {$round eq "final" && $finish} {
    set physical {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
        sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
        sky130_fd_sc_hd__tapvpwrvgnd_1}
    write_verilog -remove_cells $physical $round_dir/btag.v
    write_verilog -include_pwr_gnd $round_dir/btag_power.v
}
