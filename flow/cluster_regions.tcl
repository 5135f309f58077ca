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
set slots 48
set groups 6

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

proc make_region {name x0 y0 x1 y1 insts} {
    global block dbu
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts [format "region: %-16s x %7.1f .. %7.1f  y %7.1f .. %7.1f  %5d cells, %4.0f%% full" \
        $name $x0 $x1 $y0 $y1 [llength $insts] \
        [expr {100.0 * [cell_area $insts] / (($x1 - $x0) * ($y1 - $y0))}]]
}

# COLUMN REGION
# Slices of one slot across the column spread each slot's compares over the
# whole width and missed setup by 2.3 ns after the tree (trial P1), so the
# column is one region and the placer arranges the slots within it.
set column_members {}
foreach part [array names members] {
    lappend column_members {*}$members($part)
}
make_region cluster_column $column_x0 $column_y0 $column_x1 $column_y1 $column_members
puts [format "cluster_regions: column x %.1f .. %.1f, y %.1f .. %.1f; %d gates also feed other units and stay free" \
    $column_x0 $column_x1 $column_y0 $column_y1 $free_gates]
