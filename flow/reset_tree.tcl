# RESET SINKS
# The synchronized core reset leaves the test-mode mux behind the core reset
# synchronizer and reaches every asynchronous reset and set pin of the core.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reset_driver ""
foreach inst [$block getInsts] {
    if {[regexp {^u_core_reset\.stage\\?\[1\\?\]} [$inst getName]]} {
        set reset_driver $inst
    }
}
if {$reset_driver eq ""} {
    error "reset_tree: core reset synchronizer not found"
}
proc reset_net_of {driver} {
    foreach iterm [[[$driver findITerm Q] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match *mux2* [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    return [$output getNet]
                }
            }
        }
    }
    error "reset_tree: no test-mode mux after the core reset synchronizer"
}

# PLACER BUFFERS
# Timing-driven placement has already buffered the net for its fanout.
# Those buffers are taken out, so that the tree below starts from the sinks.
set buffers {}
set front [list [reset_net_of $reset_driver]]
while {[llength $front] > 0} {
    set next {}
    foreach net $front {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {__(clk)?buf_} [[$inst getMaster] getName]]} {
                continue
            }
            lappend buffers [get_cells [$inst getName]]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend next [$output getNet]
                }
            }
        }
    }
    set front $next
}
if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
}
set reset_net [reset_net_of $reset_driver]
puts "reset_tree: [llength $buffers] placer buffers removed"

# CLUSTERS
# Sinks are split at the median of the longer side until a group is small
# and compact enough for one buffer. The same split then groups the buffers
# of each level, so every level has short wires and even loads.
proc split_groups {points max_count max_span} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] <= $max_count && max($width, $height) <= $max_span} {
        return [list $points]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat \
        [split_groups [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_span] \
        [split_groups [lrange $sorted $half end] $max_count $max_span]]
}

proc pin_point {iterm dbu} {
    set box [[$iterm getInst] getBBox]
    list [$iterm getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc centre {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 1]}]
        set y [expr {$y + [lindex $point 2]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# BUFFER TREE
# Leaves drive at most 32 reset pins within 200 um. Upper levels join at
# most 8 buffers each, until the mux drives a few trunk buffers. The tree's
# buffers are kept from removal by repair, and its long trunk wires get
# their repeaters from the design repair that follows.
set points {}
foreach iterm [$reset_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend points [pin_point $iterm $dbu]
    }
}
set sink_count [llength $points]
set tree_buffers {}
set level 0
set limits {{32 200 sky130_fd_sc_hd__buf_6} {8 700 sky130_fd_sc_hd__buf_8} {8 1500 sky130_fd_sc_hd__buf_8}}
foreach limit $limits {
    lassign $limit max_count max_span cell
    if {[llength $points] <= $max_count} {
        break
    }
    set next {}
    set index 0
    foreach group [split_groups $points $max_count $max_span] {
        set name reset_l${level}_$index
        set buffer [insert_buffer -buffer_cell $cell -net [$reset_net getName] \
            -load_pins [lmap point $group {lindex $point 0}] \
            -location [centre $group] -buffer_name $name -net_name $name]
        set input [[ord::get_db_block] findInst [get_full_name $buffer]]
        lappend tree_buffers $buffer
        lappend next [pin_point [$input findITerm A] $dbu]
        incr index
    }
    puts "reset_tree: level $level, [llength $next] buffers of $cell for [llength $points] loads"
    set points $next
    incr level
}
set_dont_touch $tree_buffers
puts "reset_tree: $sink_count reset pins under $level levels, [llength $points] loads on the mux"

# SOURCE
# The tree's top buffers stand at the centres of the groups they drive, so
# the release leaves from the synchronizer by the reset pin on the south
# edge and doubles back. The synchronizer and the test-mode mux move to the
# centre of the mux's loads, and legalization finds their sites.
lassign [centre $points] centre_x centre_y
set sources [list $reset_driver]
foreach iterm [[[$reset_driver findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match *mux2* [[[$iterm getInst] getMaster] getName]]} {
        lappend sources [$iterm getInst]
    }
}
foreach inst [$block getInsts] {
    if {[regexp {^u_core_reset\.stage\\?\[0\\?\]} [$inst getName]]} {
        lappend sources $inst
    }
}
foreach inst $sources {
    $inst setLocation [expr {round($centre_x * $dbu)}] [expr {round($centre_y * $dbu)}]
    $inst setPlacementStatus PLACED
    puts "reset_tree: [$inst getName] moved to ([format %.1f $centre_x], [format %.1f $centre_y]) um"
}
