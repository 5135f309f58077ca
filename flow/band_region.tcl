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
set band_members [exclusive_cone $band_registers $other_registers]

# PORT 1 PIPELINES
# An odd octant reads port 1 of its memory, whose capture row lies in the
# edge channel, so its data enters the band through a side gap. Left free in
# the band, octant 7's pipeline went to the west edge, 1.76 mm from CAL3's
# capture row, and missed setup by 0.46 ns (trial L6). Each odd octant's
# pipeline gets a box at the band's edge by the mouth of the side gap
# nearest its port 1 pins. Only gaps west of the column open into the band.
set pipeline_density 0.5
set pipeline_boxes {}
foreach memory {0 1 2 3} {
    set octant [expr {2 * $memory + 1}]
    set sram NULL
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]
                && [string match "g_cal\\\[$memory\\\].*" [string map {\\ ""} [$inst getName]]]} {
            set sram $inst
        }
    }
    if {$sram eq "NULL"} {
        error "band_region: no memory found for g_cal\[$memory\]"
    }
    set pin_sum 0.0
    set pin_count 0
    foreach iterm [$sram getITerms] {
        if {[string match dout1* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            set box [$iterm getBBox]
            set pin_sum [expr {$pin_sum + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            incr pin_count
        }
    }
    if {$pin_count == 0} {
        error "band_region: no connected port 1 read pin on [$sram getName]"
    }
    set pin_x [expr {$pin_sum / $pin_count}]

    # The gaps of the memory's row, from the core edge eastward
    set row_y0 [lindex $plan(cal$memory) 1]
    set row_edges {}
    foreach key {cal0 cal1 cal2 cal3} {
        if {[lindex $plan($key) 1] == $row_y0} {
            lappend row_edges [lrange $plan($key) 0 2]
        }
    }
    set gap_x {}
    set left $band_x0
    foreach edges [lsort -real -index 0 $row_edges] {
        set middle [expr {($left + [lindex $edges 0]) / 2.0}]
        if {$middle < $column_x0 && ($gap_x eq {} || abs($middle - $pin_x) < abs($gap_x - $pin_x))} {
            set gap_x $middle
        }
        set left [lindex $edges 2]
    }

    set pipeline_registers {}
    set rest {}
    foreach inst $band_registers {
        if {[string match "g_octant\\\[$octant\\\].u_calib.*" [string map {\\ ""} [$inst getName]]]} {
            lappend pipeline_registers $inst
        } else {
            lappend rest $inst
        }
    }
    if {[llength $pipeline_registers] == 0} {
        error "band_region: no register of octant $octant's calibration pipeline found"
    }
    set pipeline_members [exclusive_cone $pipeline_registers [concat $rest $other_registers]]
    set side [expr {sqrt([cell_area $pipeline_members] / $pipeline_density)}]
    set x0 [expr {max($band_x0, min($column_x0 - $side, $gap_x - $side / 2.0))}]
    if {[lindex $plan(cal$memory) 1] < $column_y0} {
        set y0 $column_y0
    } else {
        set y0 [expr {$column_y1 - $side}]
    }
    set pipeline_box [list $x0 $y0 [expr {$x0 + $side}] [expr {$y0 + $side}]]
    lappend pipeline_boxes $pipeline_box
    foreach inst $pipeline_members {
        set in_pipeline($inst) 1
    }
    puts [format "band_region: octant %d port 1 pins at x %.1f um, gap at x %.1f um" $octant $pin_x $gap_x]
    make_region band_octant$octant [list $pipeline_box] $pipeline_members
}

# BOX
set band_rest {}
foreach inst $band_members {
    if {![info exists in_pipeline($inst)]} {
        lappend band_rest $inst
    }
}
make_region band [box_minus [list $band_x0 $column_y0 $column_x0 $column_y1] $pipeline_boxes] $band_rest
