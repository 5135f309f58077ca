# WIRING
set faults [check_wiring]
if {$faults != 0} {
    error "$stage: $faults wiring faults"
}
