# BAND REGION
# The order unit, the hit inputs and the calibration pipelines are held to
# the band west of the clusterer's column. Left free, the order unit's
# queues, pair nodes and last node slid past the column's ends into the
# strip north and south of the band (trial L4), and the last node's banks,
# split across the column, missed setup by 3.6 ns after global routing.
# The global placer keeps every other cell out of a region, so the hit
# inputs and calibration pipelines, which feed the queues, are members too:
# with the order unit alone they were pushed out to the strip (trial L5).
# The memories' capture registers stay free for their rows at the macro
# edges. The drivers, the record of the floorplan and the column's box are
# those of the clusterer's regions, which are made just before.
set band_registers {}
set other_registers {}
foreach inst $registers {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match u_order.* $name] || [string match g_octant* $name]} {
        lappend band_registers $inst
    } else {
        lappend other_registers $inst
    }
}

# GATE OWNERS
# A gate belongs to the region when it feeds only the members' registers
# within one cycle.
proc trace_gates {starts} {
    global is_register
    set found {}
    array set seen {}
    set queue {}
    foreach inst $starts {
        lappend queue {*}[input_drivers $inst]
    }
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set gate [lindex $queue $index]
        if {[info exists seen($gate)] || [info exists is_register($gate)]} {
            continue
        }
        set seen($gate) 1
        lappend found $gate
        lappend queue {*}[input_drivers $gate]
    }
    return $found
}
foreach gate [trace_gates $other_registers] {
    set feeds_other($gate) 1
}
set band_members $band_registers
foreach gate [trace_gates $band_registers] {
    if {![info exists feeds_other($gate)]} {
        lappend band_members $gate
    }
}

# BOX
make_region band $band_x0 $column_y0 $column_x0 $column_y1 $band_members
