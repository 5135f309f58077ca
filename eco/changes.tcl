# EQUIVALENT CELLS
# Cells with the same pins and the same output functions, in the slow
# library, that are neither banned nor kept out of the flow. and2_0 stays
# out for its npc.2 notch.
proc cell_signature {lib_cell} {
    global signature_cache
    set key [get_name $lib_cell]
    if {[info exists signature_cache($key)]} {
        return $signature_cache($key)
    }
    set pins {}
    foreach pin [get_lib_pins -of_objects $lib_cell] {
        set function ""
        catch {set function [get_property $pin function]}
        lappend pins [list [get_name $pin] [get_property $pin direction] $function]
    }
    set signature_cache($key) [lsort $pins]
    return $signature_cache($key)
}

proc equivalent_cells {master banned} {
    global equivalent_cache
    if {[info exists equivalent_cache($master)]} {
        return $equivalent_cache($master)
    }
    set library [get_libs sky130_fd_sc_hd__ss_100C_1v60]
    set signature [cell_signature [get_lib_cells sky130_fd_sc_hd__ss_100C_1v60/$master]]
    set found {}
    foreach lib_cell [get_lib_cells sky130_fd_sc_hd__ss_100C_1v60/*] {
        set name [get_name $lib_cell]
        if {$name in $banned || [regexp {mux4|probe|lpflow|and2_0} $name]} {
            continue
        }
        if {[cell_signature $lib_cell] eq $signature} {
            lappend found [list $name [get_property $lib_cell area]]
        }
    }
    set equivalent_cache($master) [lmap entry [lsort -real -index 1 $found] {lindex $entry 0}]
    return $equivalent_cache($master)
}

# SIZING FOR THE LOAD
# Setup and slew are read at the slow corner, hold at the fast one. A
# candidate must keep the setup slack that the banned cell had, up to the
# margin, keep hold met, stay under 90% of the 0.5 ns slew limit and fit in
# the free sites where the banned cell stands. The smallest such cell wins,
# and where none passes, the one that misses least.
proc candidate_score {name output} {
    set pin [get_pins $name/$output]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    set slew [get_property $pin slew_max]
    foreach load [get_pins -of_objects [get_nets -of_objects $pin]] {
        set slew [expr {max($slew, [get_property $load slew_max])}]
    }
    return [list $setup $hold $slew]
}

proc swap_banned {block banned} {
    set setup_margin 0.05
    set hold_margin 0.05
    set slew_target 0.45
    set swaps {}
    set targets [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $banned} continue
        set inst
    }]
    foreach inst $targets {
        set name [$inst getName]
        set old [[$inst getMaster] getName]
        set output [lindex [lmap iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            [$iterm getMTerm] getName
        }] 0]
        lassign [candidate_score $name $output] old_setup old_hold old_slew
        # A banned cell goes even where the frozen flow kept it untouched.
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        set setup_target [expr {min($old_setup, $setup_margin)}]
        set hold_target [expr {min($old_hold, $hold_margin)}]

        set chosen ""
        set best ""
        set best_x ""
        set best_miss -1e9
        lassign [$inst getLocation] x y
        foreach cell [equivalent_cells $old $banned] {
            set new_x [fit_in_row $inst [[[ord::get_db] findMaster $cell] getWidth]]
            if {$new_x eq ""} {
                continue
            }
            replace_cell $name $cell
            lassign [candidate_score $name $output] setup hold slew
            set miss [expr {min($setup - $setup_target, $hold - $hold_target, $slew_target - $slew)}]
            if {$miss >= 0} {
                set chosen $cell
                break
            }
            if {$miss > $best_miss} {
                set best $cell
                set best_miss $miss
                set best_x $new_x
            }
        }
        if {$chosen eq ""} {
            set chosen $best
            set new_x $best_x
        }
        if {$chosen eq ""} {
            error "eco: no allowed cell of the function of $old fits at $name"
        }
        replace_cell $name $chosen
        $inst setLocation $new_x $y
        $inst setDoNotTouch $kept
        update_row_map $inst
        lassign [candidate_score $name $output] setup hold slew
        lappend swaps [list $name $old $chosen \
            [format %.3f $old_setup] [format %.3f $setup] [format %.3f $old_hold] [format %.3f $hold] \
            [format %.3f $old_slew] [format %.3f $slew]]
    }
    return $swaps
}

# ROW MAP
# The cells of each row by their x extent, memories in every row that they
# cover, so that a new size is known to fit where the cell stands. A row
# that a memory cuts has several segments.
proc build_row_map {block} {
    global row_cells row_extent site_width
    array unset row_cells
    array unset row_extent
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend row_extent([$box yMin]) [list [$box xMin] [$box xMax]]
    }
    set rows [array names row_extent]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set cell [list [$box xMin] [$box xMax] [$inst getName]]
        if {[info exists row_extent([$box yMin])] && [[$inst getMaster] getType] ne "BLOCK"} {
            lappend row_cells([$box yMin]) $cell
            continue
        }
        foreach y $rows {
            if {$y >= [$box yMin] && $y < [$box yMax]} {
                lappend row_cells($y) $cell
            }
        }
    }
}

# The x where the cell can take the new width, keeping its left or its
# right edge, or else up to reach sites aside, or an empty string where
# none fits.
proc fit_in_row {inst width {reach 0}} {
    global row_cells row_extent site_width
    set box [$inst getBBox]
    set y [$box yMin]
    set name [$inst getName]
    if {![info exists row_extent($y)]} {
        return ""
    }
    set places [list [$box xMin] [expr {[$box xMax] - $width}]]
    for {set step 1} {$step <= $reach} {incr step} {
        lappend places [expr {[$box xMin] - $step * $site_width}] [expr {[$box xMax] - $width + $step * $site_width}]
    }
    foreach x0 $places {
        set x1 [expr {$x0 + $width}]
        set inside 0
        foreach extent $row_extent($y) {
            lassign $extent row_x0 row_x1
            if {$x0 >= $row_x0 && $x1 <= $row_x1} {
                set inside 1
            }
        }
        if {!$inside} {
            continue
        }
        set free 1
        foreach cell [expr {[info exists row_cells($y)] ? $row_cells($y) : {}}] {
            lassign $cell a0 a1 other
            if {$other ne $name && $a0 < $x1 && $a1 > $x0} {
                set free 0
                break
            }
        }
        if {$free} {
            return $x0
        }
    }
    return ""
}

proc update_row_map {inst} {
    global row_cells
    set box [$inst getBBox]
    set y [$box yMin]
    set name [$inst getName]
    if {![info exists row_cells($y)]} {
        set row_cells($y) [list [list [$box xMin] [$box xMax] $name]]
        return
    }
    set row_cells($y) [lmap cell $row_cells($y) {
        if {[lindex $cell 2] eq $name} {
            list [$box xMin] [$box xMax] $name
        } else {
            set cell
        }
    }]
}

# SIZING IN PLACE
# Cells on the paths under the target get the larger size of the same
# function that gains most slack, judged at the cell and at the drivers of
# its inputs, but only a size that fits in the free sites beside it. The
# repair of the router legalizes a grown cell wherever it finds room, up to
# 70 um away in the crowded rows, and its nets then detour.
proc cell_slack {inst} {
    set slack 1e9
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            set pins [list [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
        } else {
            set pins [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]
        }
        foreach pin $pins {
            set value [get_property $pin slack_max]
            if {$value < $slack} {
                set slack $value
            }
        }
    }
    return $slack
}

proc size_in_place {block banned target passes} {
    set resized 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set paths [find_timing_paths -path_delay max -corner slow -group_path_count 400 \
            -endpoint_path_count 1 -slack_max $target]
        set tried [dict create]
        set gained 0
        foreach path $paths {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output" || [catch {get_cells -of_objects $pin} cells] || $cells eq ""} {
                    continue
                }
                set name [get_full_name $cells]
                if {[dict exists $tried $name]} {
                    continue
                }
                dict set tried $name 1
                set inst [$block findInst $name]
                set master [[$inst getMaster] getName]
                # The frozen flow keeps its planned reset tree as placed.
                if {![string match sky130_fd_sc_hd__* $master] || [$inst isDoNotTouch]} {
                    continue
                }
                set area [get_property [get_lib_cells sky130_fd_sc_hd__ss_100C_1v60/$master] area]
                set hold_before [get_property $pin slack_min]
                set best $master
                set best_slack [cell_slack $inst]
                set before $best_slack
                set best_x ""
                lassign [$inst getLocation] x y
                foreach cell [equivalent_cells $master $banned] {
                    if {[get_property [get_lib_cells sky130_fd_sc_hd__ss_100C_1v60/$cell] area] <= $area} {
                        continue
                    }
                    set new_x [fit_in_row $inst [[[ord::get_db] findMaster $cell] getWidth]]
                    if {$new_x eq ""} {
                        continue
                    }
                    replace_cell $name $cell
                    set slack [cell_slack $inst]
                    set hold [get_property $pin slack_min]
                    if {$slack > $best_slack + 0.002 && $hold >= min($hold_before, 0.02)} {
                        set best $cell
                        set best_slack $slack
                        set best_x $new_x
                    }
                }
                replace_cell $name $best
                if {$best ne $master} {
                    $inst setLocation $best_x $y
                    update_row_map $inst
                    incr resized
                    set gained 1
                }
            }
        }
        puts "eco: sizing pass $pass, [llength $paths] paths under $target ns, $resized cells resized"
        if {!$gained} {
            break
        }
    }
    return $resized
}

# REPAIR GUARD
# The slew repair cuts long nets with chains of small buffers and sizes
# their drivers down, with no regard to slack. On the frozen layout that
# made the track input and clock-gate enable paths up to 0.56 ns slower.
# Where an endpoint now misses and ends below its slack before the ECO, the
# repair's buffers on its worst path are taken out again and its cells get
# back their earlier size, and the net keeps its slew miss instead.
proc instance_masters {block} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc guard_repair {block reference masters tolerance} {
    set removed 0
    set restored 0
    for {set pass 1} {$pass <= 3} {incr pass} {
        set worse 0
        set buffers {}
        set changed 0
        foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max 0] {
            set endpoint [get_full_name [get_property $path endpoint]]
            set before 1e9
            if {[dict exists $reference $endpoint]} {
                set before [dict get $reference $endpoint]
            }
            if {[get_property $path slack] >= $before - $tolerance} {
                continue
            }
            incr worse
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[catch {get_cells -of_objects $pin} cells] || $cells eq ""} {
                    continue
                }
                if {[get_property $pin direction] ne "output"} {
                    continue
                }
                set name [get_full_name $cells]
                set master [[[$block findInst $name] getMaster] getName]
                if {![dict exists $masters $name]} {
                    if {[string match *buf* $master]} {
                        lappend buffers $name
                    }
                } elseif {[dict get $masters $name] ne $master} {
                    replace_cell $name [dict get $masters $name]
                    incr restored
                    incr changed
                }
            }
        }
        set buffers [lsort -unique $buffers]
        # An empty list would take out every buffer, the clock tree too.
        if {[llength $buffers] > 0} {
            remove_buffers {*}$buffers
            incr removed [llength $buffers]
            incr changed [llength $buffers]
        }
        puts "eco: guard pass $pass, $worse endpoints below their slack before the ECO, [llength $buffers] buffers removed"
        if {$changed == 0} {
            break
        }
    }
    puts "eco: guard removed $removed repair buffers and restored $restored cells"
    return $worse
}

# ROUTED NETS WITHIN THE LIMIT
# The repair aims under the slew limit, so it also cuts routed nets that
# meet the limit. A net that it cuts loses its wires and is routed again
# whole, and in a full channel that route can go round a memory: net7269 of
# run 19's ECO, 56 um from its driver to its scan pin, came back 2,063 um
# long with 466 fF. Such nets are kept from the repair, and the slow-driver
# sizing below sizes their drivers in place instead.
proc keep_routed_nets {block aim limit} {
    set kept {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [$net isDoNotTouch]} {
            continue
        }
        set slew [net_slew [$net getName]]
        if {$slew > $aim && $slew <= $limit} {
            lappend kept [get_nets [$net getName]]
        }
    }
    if {[llength $kept] > 0} {
        set_dont_touch $kept
    }
    puts "eco: [llength $kept] routed nets between $aim and $limit ns kept from the repair"
    return $kept
}

# WEAKENED DRIVERS
# The repair sizes the driver of a net that it cuts for the wire that it
# estimates from the placement, not for the wire that the router will give
# the net. A driver that it made weaker gets back its earlier cell, which
# drove the whole routed net, where that cell still fits in its sites.
proc output_resistance {master} {
    set pins [get_lib_pins -of_objects [get_lib_cells sky130_fd_sc_hd__ss_100C_1v60/$master] \
        -filter "direction == output"]
    return [get_property [lindex $pins 0] drive_resistance]
}

proc restore_weakened_drivers {block masters} {
    set restored 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            continue
        }
        set old [dict get $masters $name]
        set new [[$inst getMaster] getName]
        if {$old eq $new || [output_resistance $new] <= [output_resistance $old]} {
            continue
        }
        set new_x [fit_in_row $inst [[[ord::get_db] findMaster $old] getWidth]]
        if {$new_x eq ""} {
            puts "eco: $name stays $new, no room for $old"
            continue
        }
        replace_cell $name $old
        $inst setLocation $new_x [lindex [$inst getLocation] 1]
        update_row_map $inst
        incr restored
        puts "eco: $name $new -> $old, sized down by the repair"
    }
    puts "eco: $restored drivers weakened by the repair restored"
    return $restored
}

# SLOW DRIVERS
# Routing detours some long nets round the crowded channels, clock nets
# past the tree builder's slew aim, and the guard above leaves some data
# nets with their slew miss. Their drivers get the smallest larger size of
# the same cell family that fits within 20 sites and brings the net under
# its target, or else the one that gains most, where the design's worst
# setup and hold slack stay within the margin of what they were. 16 drives
# stay out, since the kit update bans them.
proc net_slew {net_name} {
    set slew 0.0
    foreach pin [get_pins -of_objects [get_nets $net_name]] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    return $slew
}

# The routed length of a net against the half perimeter of its pins'
# instances; 0 for a net without wires.
proc detour_ratio {net} {
    set wire [$net getWire]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    if {$wire eq "NULL" || [llength $xs] < 2} {
        return 0.0
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [expr {$span > 0 ? [$wire getLength] / $span : 0.0}]
}

# CLOCK DRIVER CLONES
# A free place for a new cell of the given width in the row of the cell or
# in one of the eight rows either side, nearest row first, up to reach sites
# aside; or an empty string. The place comes with the row's orientation.
proc free_spot_near {block inst width reach} {
    global row_cells row_extent site_width
    set box [$inst getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    set orients [dict create]
    foreach row [$block getRows] {
        dict set orients [[$row getBBox] yMin] [$row getOrient]
    }
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
        set y [expr {[$box yMin] + $step * $height}]
        if {![info exists row_extent($y)]} {
            continue
        }
        for {set offset 0} {$offset <= $reach} {incr offset} {
            foreach x0 [list [expr {[$box xMax] + $offset * $site_width}] \
                    [expr {[$box xMin] - $width - $offset * $site_width}]] {
                set x1 [expr {$x0 + $width}]
                set inside 0
                foreach extent $row_extent($y) {
                    lassign $extent row_x0 row_x1
                    if {$x0 >= $row_x0 && $x1 <= $row_x1} {
                        set inside 1
                    }
                }
                if {!$inside} {
                    continue
                }
                set free 1
                foreach cell [expr {[info exists row_cells($y)] ? $row_cells($y) : {}}] {
                    lassign $cell a0 a1
                    if {$a0 < $x1 && $a1 > $x0} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    return [list $x0 $y [dict get $orients $y]]
                }
            }
        }
    }
    return ""
}

# A clock net whose loads are spread gets a second driver of the same cell
# beside the first, on the same input net, and the loads beyond the widest
# gap between them along the longer axis move to it. Both halves keep the same
# number of stages, so the loads' latency changes only by the lower slew.
# Returns the clone, or an empty string where no place is free.
proc clone_clock_driver {block inst net} {
    global row_cells
    set loads [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }]
    if {[llength $loads] < 2 || ![string match *__clkbuf_* [[$inst getMaster] getName]]} {
        return ""
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $loads]
    set split 1
    set widest -1.0
    for {set index 1} {$index < [llength $sorted]} {incr index} {
        set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set split $index
        }
    }
    set moved [lrange $sorted $split end]
    set master [$inst getMaster]
    set spot [free_spot_near $block $inst [$master getWidth] 100]
    if {$spot eq ""} {
        return ""
    }
    lassign $spot x y orient
    set index 0
    while {[$block findInst [$inst getName]_clone$index] ne "NULL"} {
        incr index
    }
    set clone [odb::dbInst_create $block $master [$inst getName]_clone$index]
    $clone setOrient $orient
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    set clone_net [odb::dbNet_create $block [$net getName]_clone$index]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect [[$inst findITerm A] getNet]
    [$clone findITerm X] connect $clone_net
    foreach load $moved {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $clone_net
    }
    set box [$clone getBBox]
    lappend row_cells([$box yMin]) [list [$box xMin] [$box xMax] [$clone getName]]
    return $clone
}

# A second driver taken out again: its loads go back to the first.
proc unclone_clock_driver {clone net} {
    global row_cells
    set clone_net [[$clone findITerm X] getNet]
    foreach iterm [input_loads $clone_net] {
        $iterm disconnect
        $iterm connect $net
    }
    set y [[$clone getBBox] yMin]
    set name [$clone getName]
    set row_cells($y) [lsearch -all -inline -not -index 2 -exact $row_cells($y) $name]
    odb::dbInst_destroy $clone
    odb::dbNet_destroy $clone_net
}

proc size_slow_drivers {block banned clock_target data_target margin clocks} {
    set resized 0
    set cloned 0
    set spread_nets {}
    set setup_floor [expr {min([worst_slack -max], 0.0) - $margin}]
    set hold_floor [expr {min([worst_slack -min], 0.0) - $margin}]
    foreach net [$block getNets] {
        set type [$net getSigType]
        if {$type eq "CLOCK" && $clocks} {
            set slew_target $clock_target
        } elseif {$type eq "SIGNAL"} {
            set slew_target $data_target
        } else {
            continue
        }
        set net_name [$net getName]
        set slew [net_slew $net_name]
        if {$slew <= $slew_target} {
            continue
        }
        set drivers [lmap iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set iterm
        }]
        if {[llength $drivers] != 1 || [[[lindex $drivers 0] getInst] isDoNotTouch]} {
            puts "eco: net $net_name at [format %.3f $slew] ns has no cell driver to size"
            continue
        }
        set inst [[lindex $drivers 0] getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set area [get_property [get_lib_cells sky130_fd_sc_hd__ss_100C_1v60/$master] area]
        regsub {_[0-9]+$} $master "" family
        set best $master
        set best_slew $slew
        set best_x ""
        lassign [$inst getLocation] x y
        foreach cell [equivalent_cells $master $banned] {
            if {![string match ${family}_* $cell] || [string match *_16 $cell] ||
                [get_property [get_lib_cells sky130_fd_sc_hd__ss_100C_1v60/$cell] area] <= $area} {
                continue
            }
            set new_x [fit_in_row $inst [[[ord::get_db] findMaster $cell] getWidth] 20]
            if {$new_x eq ""} {
                continue
            }
            replace_cell $name $cell
            set new_slew [net_slew $net_name]
            if {$new_slew < $best_slew && [worst_slack -max] >= $setup_floor && [worst_slack -min] >= $hold_floor} {
                set best $cell
                set best_slew $new_slew
                set best_x $new_x
                if {$new_slew <= $slew_target} {
                    break
                }
            }
        }
        replace_cell $name $best
        if {$best ne $master} {
            $inst setLocation $best_x $y
            update_row_map $inst
            incr resized
        }
        puts "eco: net $net_name [format %.3f $slew] ns, $name $master -> $best, [format %.3f $best_slew] ns"

        # CLOCK REPEATER
        # A clock net that stays over the limit with its driver sized, and
        # whose route detours to more than twice its loads' half perimeter,
        # gets a clkbuf_8 halfway between its driver and its loads, so that
        # each half of the detour is routed anew. A net that is long because
        # its loads are far apart keeps the tree builder's buffers: a
        # repeater there only adds latency to its registers (run 17t).
        set detour [detour_ratio $net]
        if {$type eq "CLOCK" && $best_slew > 0.5 && $detour > 2.0} {
            insert_clock_repeater $block $net $inst
            puts "eco: net $net_name routed [format %.1f $detour] times its span"
        } elseif {$type eq "CLOCK" && $best_slew > $slew_target} {
            lappend spread_nets [list $net $inst $best_slew]
        }
    }

    # Second drivers come after every resize, and each one stays only where
    # the design's worst setup and hold slack stay within the margin.
    foreach entry $spread_nets {
        lassign $entry net inst slew
        set net_name [$net getName]
        set clone [clone_clock_driver $block $inst $net]
        if {$clone eq ""} {
            puts "eco: net $net_name [format %.3f $slew] ns, no free place for a second driver"
            continue
        }
        set clone_net [[$clone findITerm X] getNet]
        set moved [llength [input_loads $clone_net]]
        if {[worst_slack -max] < $setup_floor || [worst_slack -min] < $hold_floor} {
            unclone_clock_driver $clone $net
            puts "eco: net $net_name [format %.3f $slew] ns, second driver left out for the slack it costs"
            continue
        }
        lassign [$clone getOrigin] clone_x clone_y
        set dbu [$block getDbUnitsPerMicron]
        puts "eco: net $net_name [format %.3f $slew] ns, second driver [$clone getName] at\
            ([format %.1f [expr {$clone_x / double($dbu)}]], [format %.1f [expr {$clone_y / double($dbu)}]]) um\
            for $moved of its loads, [format %.3f [net_slew $net_name]] and\
            [format %.3f [net_slew [$clone_net getName]]] ns unrouted"
        incr cloned
    }
    if {$cloned > 0} {
        global_connect
    }
    puts "eco: $resized drivers resized and $cloned clock drivers doubled for slew"
    return $resized
}

# CLOCK REPEATER
# A clkbuf_8 halfway between a clock net's driver and the mean place of its
# loads.
proc insert_clock_repeater {block net inst} {
    set net_name [$net getName]
    set slew [net_slew $net_name]
    set load_x 0.0
    set load_y 0.0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        set load_x [expr {$load_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set load_y [expr {$load_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr loads
    }
    set dbu [$block getDbUnitsPerMicron]
    set box [$inst getBBox]
    set mid_x [expr {([$box xMin] + [$box xMax]) / 4.0 + $load_x / $loads / 2.0}]
    set mid_y [expr {([$box yMin] + [$box yMax]) / 4.0 + $load_y / $loads / 2.0}]
    insert_buffer -net $net_name -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
        -location [list [expr {$mid_x / $dbu}] [expr {$mid_y / $dbu}]] \
        -buffer_name clock_repeater -net_name ${net_name}_repeated
    puts "eco: net $net_name [format %.3f $slew] ns, clkbuf_8 repeater at\
        ([format %.1f [expr {$mid_x / $dbu}]], [format %.1f [expr {$mid_y / $dbu}]]) um,\
        [format %.3f [net_slew $net_name]] ns"
}

# CLOCK SLEW
# The kit-update ECO keeps the frozen clock trees, whose largest permitted
# buffer is clkbuf_8. A clock net that the release's capacitance takes over
# the limit gets a repeater halfway along it.
proc repeat_slow_clock_nets {block limit} {
    set repeated {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [net_slew [$net getName]] <= $limit} {
            continue
        }
        set drivers [lmap iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set iterm
        }]
        if {[llength $drivers] != 1} {
            puts "eco: clock net [$net getName] has no cell driver"
            continue
        }
        insert_clock_repeater $block $net [[lindex $drivers 0] getInst]
        lappend repeated $net
    }
    return $repeated
}

# RESET PORT REPEATERS
# The reset port's wire runs from the south pin to the synchronizer and the
# test-mode mux at the centre of the reset tree, about 0.95 mm. In the shift
# mode the tree's whole budget starts at the pin. Left to the repair stages,
# this wire ended as 17 buffers strung over about 3.5 mm (run 17's ECO,
# 4.8 ns from the pin to the mux). The repair buffers between the pin's
# buffer and the reset pins are taken out, and buf_8 repeaters at most
# 250 um apart go on the path north from the pin's buffer; they and their
# nets are kept from every later repair. A database that already has the
# planned repeaters is left as it is.
# Antenna diodes, and buffers whose output drives nothing (the router's
# antenna loads, such as antload117 on run 34's reset wire), load no logic
# and stay where the router put them.
proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

proc input_loads {net} {
    lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match *diode* [[[$iterm getInst] getMaster] getName]]} continue
        if {[drives_nothing [$iterm getInst]]} continue
        set iterm
    }
}

proc plan_reset_port {block} {
    set dbu [$block getDbUnitsPerMicron]
    set port_loads [input_loads [[$block findBTerm core_rst_n] getNet]]
    if {[llength $port_loads] != 1} {
        error "eco: core_rst_n reaches [llength $port_loads] pins, not its port buffer alone"
    }
    set pin_buffer [[lindex $port_loads 0] getInst]
    set reset_wire [[$pin_buffer findITerm X] getNet]

    # The buffers below the pin's buffer, and the reset pins they reach.
    set buffers {}
    set planned 0
    set sinks {}
    set front [list $reset_wire]
    while {[llength $front] > 0} {
        set next {}
        foreach net $front {
            foreach iterm [input_loads $net] {
                set inst [$iterm getInst]
                if {[regexp {__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]} {
                    lappend buffers $inst
                    if {[string match reset_port_* [$inst getName]] && [$inst isDoNotTouch]} {
                        incr planned
                    }
                    lappend next [[$inst findITerm X] getNet]
                } else {
                    lappend sinks $iterm
                }
            }
        }
        set front $next
    }
    if {$planned > 0} {
        puts "eco: core_rst_n keeps its $planned planned repeaters and [expr {[llength $buffers] - $planned}] other buffers"
        return 0
    }

    # The reset pins must stand together at the tree's centre.
    set xs [lmap iterm $sinks {set box [[$iterm getInst] getBBox]; expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}}]
    set ys [lmap iterm $sinks {set box [[$iterm getInst] getBBox]; expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}}]
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$spread > 100.0} {
        error "eco: the reset pins of core_rst_n spread over [format %.0f $spread] um, not at one centre"
    }
    set reset_x 0.0
    set reset_y 0.0
    foreach x $xs y $ys {
        set reset_x [expr {$reset_x + $x / [llength $xs]}]
        set reset_y [expr {$reset_y + $y / [llength $ys]}]
    }
    if {[llength $buffers] > 0} {
        remove_buffers {*}[lmap inst $buffers {get_cells [$inst getName]}]
    }
    replace_cell [get_cells [$pin_buffer getName]] sky130_fd_sc_hd__buf_8
    set reset_wire [[$pin_buffer findITerm X] getNet]

    set box [$pin_buffer getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set rise [expr {abs($reset_y - $pin_y)}]
    set run [expr {abs($reset_x - $pin_x)}]
    set repeaters [expr {max(int(ceil(($rise + $run) / 250.0)) - 1, 0)}]
    # Each repeater goes between the net's driver and its loads, and the
    # net itself stays on the loads' side, so the repeaters are inserted
    # from the pin towards the loads.
    for {set index 1} {$index <= $repeaters} {incr index} {
        set along [expr {($rise + $run) * $index / ($repeaters + 1)}]
        if {$along <= $rise} {
            set location [list $pin_x [expr {$pin_y + ($reset_y > $pin_y ? $along : -$along)}]]
        } else {
            set location [list [expr {$pin_x + ($reset_x > $pin_x ? 1 : -1) * ($along - $rise)}] $reset_y]
        }
        set repeater [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [$reset_wire getName] \
            -location $location -buffer_name reset_port_$index -net_name reset_port_$index]
        puts "eco: reset port repeater [get_full_name $repeater] at ([format %.1f [lindex $location 0]],\
            [format %.1f [lindex $location 1]]) um"
    }
    # The chain from the pin's buffer to the reset pins, nets and repeaters.
    set kept [list [get_cells [$pin_buffer getName]]]
    set net [[$pin_buffer findITerm X] getNet]
    while 1 {
        lappend kept [get_nets [$net getName]]
        set loads [input_loads $net]
        set inst [[lindex $loads 0] getInst]
        if {[llength $loads] != 1 || ![string match reset_port_* [$inst getName]]} {
            break
        }
        lappend kept [get_cells [$inst getName]]
        set net [[$inst findITerm X] getNet]
    }
    if {[llength $kept] != 2 * $repeaters + 2} {
        error "eco: the chain of core_rst_n holds [llength $kept] nets and cells, not [expr {2 * $repeaters + 2}]"
    }
    set_dont_touch $kept
    puts "eco: core_rst_n, [llength $buffers] repair buffers removed, [format %.0f [expr {$rise + $run}]] um\
        from the pin's buffer to [llength $sinks] reset pins, $repeaters repeaters"
    return [expr {$repeaters + [llength $buffers] + 1}]
}

# TIE TREES
# The timer gives a tie cell's level no slew, so the repairs pass over
# buffers that carry a constant across the die, and sign-off read four of
# their pins over the limit under the release's capacitance (E30). Each
# load of such a tree gets a tie cell near it, shared by loads within
# reach, and the buffers that the repair added, their nets and diodes, and
# a tie that then drives nothing are removed. Synthesis names begin with
# an underscore, so its own buffers are loads, and so are cells whose output
# drives nothing, such as the synthesis buffers that hang on one of run 34's
# ties: every input pin on the tree but a diode's gets a tie, since the
# tree's nets are destroyed.
proc tie_tree_loads {net} {
    lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match *diode* [[[$iterm getInst] getMaster] getName]]} continue
        set iterm
    }
}

proc split_tie_trees {block reach} {
    global row_cells site_width
    set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
    set dbu [$block getDbUnitsPerMicron]
    set ties {}
    set removed 0
    set roots [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
        set inst
    }]
    foreach root $roots {
        foreach level {HI LO} {
            set root_net [[$root findITerm $level] getNet]
            if {$root_net eq "NULL"} {
                continue
            }

            # Tree of repair buffers below the tie
            set buffers {}
            set nets [list $root_net]
            set leaves {}
            for {set i 0} {$i < [llength $nets]} {incr i} {
                set net [lindex $nets $i]
                if {[llength [$net getBTerms]] > 0} {
                    error "eco: tie net [$net getName] reaches a port"
                }
                foreach iterm [tie_tree_loads $net] {
                    set inst [$iterm getInst]
                    if {[regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]
                            && ![string match _* [$inst getName]] && ![$inst isDoNotTouch]} {
                        lappend buffers $inst
                        set next [[$inst findITerm X] getNet]
                        if {$next ne "NULL"} {
                            lappend nets $next
                        }
                    } else {
                        lappend leaves $iterm
                    }
                }
            }
            if {[llength $buffers] == 0} {
                continue
            }

            # A tie for each group of loads
            foreach iterm $leaves {
                set inst [$iterm getInst]
                lassign [$inst getLocation] x y
                set tie_net ""
                foreach entry $ties {
                    lassign $entry tie_level tie_x tie_y net
                    if {$tie_level eq $level && abs($tie_x - $x) + abs($tie_y - $y) <= $reach * $dbu} {
                        set tie_net $net
                        break
                    }
                }
                if {$tie_net eq ""} {
                    set count [llength $ties]
                    set tie [odb::dbInst_create $block $tie_master tie_split_$count]
                    set spot [free_spot_near $block $inst [expr {[$tie_master getWidth] + 2 * $site_width}] 200]
                    if {$spot eq ""} {
                        error "eco: no free place for a tie cell near [$inst getName]"
                    }
                    lassign $spot spot_x spot_y orient
                    $tie setOrient $orient
                    $tie setLocation [expr {$spot_x + $site_width}] $spot_y
                    $tie setPlacementStatus PLACED
                    set box [$tie getBBox]
                    lappend row_cells([$box yMin]) [list [expr {[$box xMin] - $site_width}] \
                        [expr {[$box xMax] + $site_width}] [$tie getName]]
                    set tie_net [odb::dbNet_create $block tie_split_net_$count]
                    [$tie findITerm $level] connect $tie_net
                    lappend ties [list $level $x $y $tie_net]
                }
                $iterm disconnect
                $iterm connect $tie_net
            }

            # Buffers, diodes and nets of the tree
            foreach inst $buffers {
                set y [[$inst getBBox] yMin]
                set row_cells($y) [lsearch -all -inline -not -index 2 -exact $row_cells($y) [$inst getName]]
                odb::dbInst_destroy $inst
                incr removed
            }
            foreach net [lrange $nets 1 end] {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {[string match *diode* [[$inst getMaster] getName]]} {
                        odb::dbInst_destroy $inst
                        incr removed
                    }
                }
                odb::dbNet_destroy $net
            }
            foreach iterm [$root_net getITerms] {
                if {[string match *diode* [[[$iterm getInst] getMaster] getName]]} {
                    odb::dbInst_destroy [$iterm getInst]
                    incr removed
                }
            }
            odb::dbNet_destroy $root_net
            puts "eco: tie [$root getName] $level, [llength $buffers] buffers and [llength $leaves] loads"
        }
        set used 0
        foreach iterm [$root getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set used 1
            }
        }
        if {!$used} {
            set y [[$root getBBox] yMin]
            set row_cells($y) [lsearch -all -inline -not -index 2 -exact $row_cells($y) [$root getName]]
            odb::dbInst_destroy $root
            incr removed
        }
    }
    puts "eco: tie trees split, [llength $ties] tie cells added, $removed cells removed"
}
