# ROUTE CHECKS
# The router's own trace finds opens and shorts that its rule check leaves.
proc hook_route_checks {} {
    set faults [check_wiring]
    if {$faults != 0} {
        error "eco: $faults wiring faults"
    }
}
