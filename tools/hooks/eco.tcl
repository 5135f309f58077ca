# HOLD REPAIR
# Hold is repaired only at ends that miss it, and no cell is moved for it.
# By default the repair also pads ends that meet hold narrowly, which cost
# hundreds of changed cells on the frozen layout.
proc hook_hold_repair {} {
    repair_timing -hold -hold_margin 0.02 -hold_missed_only -skip_cell_moves -skip_placing_again
}

# ROUTE CHECKS
# The router's own trace finds opens and shorts that its rule check leaves.
proc hook_route_checks {} {
    set faults [check_wiring]
    if {$faults != 0} {
        error "eco: $faults wiring faults"
    }
}
