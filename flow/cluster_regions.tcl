# CLUSTERER REGIONS
# The clusterer is placed as a column between the order unit and the
# candidate buffer column, in the east part of the band and the strip beside
# it. Its region holds the clusterer's registers and the gates that feed only
# them, found by tracing back from the registers' inputs. The region steers
# the global placement only, and the placement stage removes it afterwards.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The clusterer's wiring, not its cells, fills the column: at 60% the wires
# across it overflowed (trial P2), so its cells are spread to half the area.
set cluster_density 0.5
set halo 10.0
set capture_rows 3
set row_height 2.72
set site_width 0.46

# SLOT REGISTERS
# Registers outside g_entry that hold one bit or one word for each history
# slot, with the slot as their first index.
set slot_names {live member_q member_offset member_bins member_stamp select_pick}
set group_names {group_sum group_bins group_has group_earliest}

proc register_key {name} {
    global slot_names group_names
    set name [string map {\\ ""} $name]
    if {![string match u_cluster.* $name]} {
        return other
    }
    if {[regexp {^u_cluster\.g_entry\[(\d+)\]\.} $name -> slot]} {
        return [list entry $slot]
    }
    if {[regexp {^u_cluster\.(\w+)\[(\d+)\]} $name -> array index]} {
        if {$array in $slot_names} {
            return [list entry $index]
        }
        if {$array in $group_names} {
            return [list sum $index]
        }
    }
    return core
}

# DRIVERS
set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {[$inst findITerm CLK] ne "NULL"} {
        lappend registers $inst
    }
}
foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver($net) [$iterm getInst]
            break
        }
    }
}
foreach inst $registers {
    set is_register($inst) 1
}

proc input_drivers {inst} {
    global driver input_cache
    if {[info exists input_cache($inst)]} {
        return $input_cache($inst)
    }
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && [info exists driver($net)]} {
            lappend found $driver($net)
        }
    }
    set input_cache($inst) $found
    return $found
}

# A gate belongs to a group of registers when it feeds them within one
# cycle, traced back from their inputs up to the next registers.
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

# Registers and the gates that feed only them
proc exclusive_cone {members others} {
    foreach gate [trace_gates $others] {
        set feeds_other($gate) 1
    }
    set found $members
    foreach gate [trace_gates $members] {
        if {![info exists feeds_other($gate)]} {
            lappend found $gate
        }
    }
    return $found
}

# GATE OWNERS
# A gate takes the part of every register that it feeds within one cycle.
# One that feeds a single slot belongs to it, even where the judge reads it
# too; one that feeds several slots is shared logic. A gate that also feeds
# registers outside the clusterer stays free.
foreach inst $registers {
    lappend registers_of([register_key [$inst getName]]) $inst
}
foreach key [array names registers_of] {
    array unset seen
    set queue {}
    foreach inst $registers_of($key) {
        lappend queue {*}[input_drivers $inst]
    }
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set gate [lindex $queue $index]
        if {[info exists seen($gate)] || [info exists is_register($gate)]} {
            continue
        }
        set seen($gate) 1
        lappend queue {*}[input_drivers $gate]
        switch -- [lindex $key 0] {
            other { set outside($gate) 1 }
            core { set shared($gate) 1 }
            entry {
                if {![info exists gate_slot($gate)]} {
                    set gate_slot($gate) [lindex $key 1]
                } elseif {$gate_slot($gate) != [lindex $key 1]} {
                    set gate_slot($gate) many
                }
            }
            sum {
                if {![info exists gate_group($gate)]} {
                    set gate_group($gate) [lindex $key 1]
                } elseif {$gate_group($gate) != [lindex $key 1]} {
                    set gate_group($gate) many
                }
            }
        }
    }
}

# The history's depth and its sum groups are counted from the registers
set slots 0
set groups 0
foreach key [array names registers_of] {
    switch -- [lindex $key 0] {
        entry { set slots [expr {max($slots, [lindex $key 1] + 1)}] }
        sum { set groups [expr {max($groups, [lindex $key 1] + 1)}] }
    }
}
puts "cluster_regions: $slots history slots, $groups sum groups"

set members(core) $registers_of(core)
for {set slot 0} {$slot < $slots} {incr slot} {
    set members(entry$slot) [expr {[info exists registers_of([list entry $slot])] ? $registers_of([list entry $slot]) : {}}]
}
for {set group 0} {$group < $groups} {incr group} {
    set members(sum$group) [expr {[info exists registers_of([list sum $group])] ? $registers_of([list sum $group]) : {}}]
}
set free_gates 0
foreach gate [concat [array names gate_slot] [array names gate_group] [array names shared]] {
    if {[info exists placed($gate)]} {
        continue
    }
    set placed($gate) 1
    if {[info exists outside($gate)]} {
        incr free_gates
    } elseif {[info exists gate_slot($gate)] && $gate_slot($gate) ne "many"} {
        lappend members(entry$gate_slot($gate)) $gate
    } elseif {![info exists gate_slot($gate)] && ![info exists shared($gate)]
              && $gate_group($gate) ne "many"} {
        lappend members(sum$gate_group($gate)) $gate
    } else {
        lappend members(core) $gate
    }
}
for {set slot 0} {$slot < $slots} {incr slot} {
    if {[llength $members(entry$slot)] == 0} {
        error "cluster_regions: no registers found for history slot $slot"
    }
}

proc cell_area {insts} {
    global dbu
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    return $area
}

# COLUMN
# The column spans the band between the calibration rows, clear of their
# halos and the rows of capture registers at their ports, and reaches east
# to the halo of the candidate buffer column. Its width follows from the area
# of its cells at the placement density.
set record [open $build_dir/floorplan/macros.txt r]
foreach line [split [read $record] "\n"] {
    if {[llength $line] == 5} {
        set plan([lindex $line 0]) [lrange $line 1 4]
    }
}
close $record
lassign $plan(band) band_x0 band_y0 band_x1 band_y1
lassign $plan(strip) strip_x0 strip_y0 strip_x1 strip_y1
set column_y0 [expr {$band_y0 + $halo + $capture_rows * $row_height}]
set column_y1 [expr {$band_y1 - $halo - $capture_rows * $row_height}]
set column_x1 [expr {$strip_x1 - $halo}]
set column_height [expr {$column_y1 - $column_y0}]

foreach part [array names members] {
    set need($part) [expr {[cell_area $members($part)] / $cluster_density}]
}
set total_need 0.0
foreach part [array names need] {
    set total_need [expr {$total_need + $need($part)}]
}
set column_width [expr {$total_need / $column_height}]
set column_x0 [expr {$band_x0 + floor(($column_x1 - $column_width - $band_x0) / $site_width) * $site_width}]
set column_width [expr {$column_x1 - $column_x0}]
if {$column_x0 < $band_x0 + 0.5 * ($band_x1 - $band_x0)} {
    error "cluster_regions: the column needs [format %.0f $column_width] um of the band"
}

proc make_region {name boxes insts} {
    global block dbu
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    set area 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
        set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    lassign [lindex $boxes 0] x0 y0 x1 y1
    foreach box $boxes {
        set x0 [expr {min($x0, [lindex $box 0])}]
        set y0 [expr {min($y0, [lindex $box 1])}]
        set x1 [expr {max($x1, [lindex $box 2])}]
        set y1 [expr {max($y1, [lindex $box 3])}]
    }
    puts [format "region: %-16s x %7.1f .. %7.1f  y %7.1f .. %7.1f  %d boxes, %5d cells, %4.0f%% full" \
        $name $x0 $x1 $y0 $y1 [llength $boxes] [llength $insts] [expr {100.0 * [cell_area $insts] / $area}]]
}

# A region with holes is made of the rectangles left in each slab between
# the holes' x edges.
proc box_minus {box holes} {
    lassign $box x0 y0 x1 y1
    set edges [list $x0 $x1]
    foreach hole $holes {
        lappend edges [expr {max($x0, min($x1, [lindex $hole 0]))}] [expr {max($x0, min($x1, [lindex $hole 2]))}]
    }
    set edges [lsort -real -unique $edges]
    set pieces {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        if {$right - $left < 1e-6} {
            continue
        }
        set cuts {}
        foreach hole $holes {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hx0 < $right - 1e-6 && $hx1 > $left + 1e-6} {
                lappend cuts [list [expr {max($y0, $hy0)}] [expr {min($y1, $hy1)}]]
            }
        }
        set bottom $y0
        foreach cut [lsort -real -index 0 $cuts] {
            lassign $cut cy0 cy1
            if {$cy0 > $bottom + 1e-6} {
                lappend pieces [list $left $bottom $right $cy0]
            }
            set bottom [expr {max($bottom, $cy1)}]
        }
        if {$y1 > $bottom + 1e-6} {
            lappend pieces [list $left $bottom $right $y1]
        }
    }
    return $pieces
}

# RING POINTERS
# The live bits, head, tail, free count and lane count decide the taken
# lanes that reach every entry. Left to the placer they went to the
# column's south edge (trial L6), and the broadcast then crossed the column
# and missed setup by up to 1.0 ns at 81 endpoints, where in run 23C they lay
# beside the lane register at the west edge. They get a box of their own at
# the west edge, halfway up the column, with the gates that feed only them.
set ring_registers {}
set other_registers {}
foreach inst $registers {
    if {[regexp {^u_cluster\.(live|head|tail|rest|free)\[\d+\]} [string map {\\ ""} [$inst getName]] -> array]} {
        lappend ring_registers $inst
        incr ring_count($array)
    } else {
        lappend other_registers $inst
    }
}
foreach array {live head tail rest free} {
    if {![info exists ring_count($array)]} {
        error "cluster_regions: no ring register u_cluster.$array found"
    }
}
set ring_members [exclusive_cone $ring_registers $other_registers]
foreach inst $ring_members {
    set in_ring($inst) 1
}
set ring_side [expr {sqrt([cell_area $ring_members] / $cluster_density)}]
set ring_y0 [expr {($column_y0 + $column_y1 - $ring_side) / 2.0}]
set ring_box [list $column_x0 $ring_y0 [expr {$column_x0 + $ring_side}] [expr {$ring_y0 + $ring_side}]]
puts [format "cluster_regions: %d ring registers (live %d, head %d, tail %d, rest %d, free %d) and %d gates" \
    [llength $ring_registers] $ring_count(live) $ring_count(head) $ring_count(tail) $ring_count(rest) \
    $ring_count(free) \
    [expr {[llength $ring_members] - [llength $ring_registers]}]]

# COLUMN REGION
# Slices of one slot across the column spread each slot's compares over the
# whole width and missed setup by 2.3 ns after the tree (trial P1), so the
# column is one region and the placer arranges the slots within it.
set column_members {}
foreach part [array names members] {
    foreach inst $members($part) {
        if {![info exists in_ring($inst)]} {
            lappend column_members $inst
        }
    }
}
make_region cluster_ring [list $ring_box] $ring_members
make_region cluster_column [box_minus [list $column_x0 $column_y0 $column_x1 $column_y1] [list $ring_box]] \
    $column_members
puts [format "cluster_regions: column x %.1f .. %.1f, y %.1f .. %.1f; %d gates also feed other units and stay free" \
    $column_x0 $column_x1 $column_y0 $column_y1 $free_gates]
