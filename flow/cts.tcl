set corners {slow fast}
set from_stage place
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl

# WIRES
source $::env(ESTIMATE_RULES_TCL)

# CELLS
# dlygate4sd1_1 is kept out of the hold repair, because the kit update bans
# it and the ECO would have to swap every one.
set data_dont_use {*mux4* *probe* *lpflow* sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__dlygate4sd1_1}
set_dont_use $data_dont_use

# CLOCK TREES
# The trees are built from clkbuf_4 and clkbuf_8 only. The kit update bans
# every 16 drive, and clkbuf_2 is too weak for the long branches of this die.
# The builder sizes the branches that it is given by net from every buffer
# of the library (buf_16 and buf_12 came up), so the others are barred while
# the trees are built. Every pin of a tree is aimed at 0.4 ns, which keeps
# 0.1 ns under the constraints' 0.5 ns for what routing adds to the trunk.
set_max_transition 0.4 -clock_path [get_clocks {core_clk fab_clk}]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set tree_cells {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set barred_cells {}
foreach cell [get_lib_cells {*/sky130_fd_sc_hd__*buf_* */sky130_fd_sc_hd__*inv_*}] {
    if {[get_name $cell] ni $tree_cells} {
        lappend barred_cells [get_name $cell]
    }
}
set barred_cells [lsort -unique $barred_cells]
set_dont_use $barred_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_point {iterm dbu} {
    lassign [$iterm getAvgXY] found x y
    list [$iterm getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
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

# CLOCK GATES
# Placement leaves some gates far from their registers (the clusterer's
# static gates stood about 1 mm north of them). Each gate moves to the centre
# of its registers, so that its branch is short.
set gated_nets {}
set ungated_points {}
foreach iterm [[$block findNet core_clk] getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} {
        lappend ungated_points [pin_point $iterm $dbu]
        continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    lappend gated_nets [$gated_net getName]
    set points {}
    foreach load [$gated_net getITerms] {
        if {[$load isInputSignal]} {
            lappend points [pin_point $load $dbu]
        }
    }
    lassign [centre $points] x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
        [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

# UNGATED GROUPS
# The ungated registers and memory clock pins are split at the median of the
# longer side into groups of at most 32 pins within 200 um, about the size of
# a gated branch, and a clkbuf_8 at the centre of each group takes the place
# of a gate. Gates and groups then reach their registers through branches of
# the same kind, and the root's tree sees loads of like insertion delay.
set group_nets {}
foreach group [split_groups $ungated_points 32 200] {
    set name clkgroup_[llength $group_nets]
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net core_clk \
        -load_pins [lmap point $group {lindex $point 0}] \
        -location [centre $group] -buffer_name $name -net_name $name]
    lappend group_nets [[[[$block findInst [get_full_name $buffer]] findITerm X] getNet] getName]
}
puts "cts: [llength $gated_nets] clock gates and [llength $group_nets] ungated groups for\
    [llength $ungated_points] ungated pins"
detailed_placement

# BRANCHES
# Every gated net, every group and fab_clk get their trees first. Leaves
# drive at most 20 clock pins within 60 um. Their slew aim at the slow
# corner and the skew options are the tree builder's own.
set tree_options [list -buf_list $tree_cells -root_buf sky130_fd_sc_hd__clkbuf_8 \
    -sink_clustering_size 20 -sink_clustering_max_diameter 60]
clock_tree_synthesis {*}$tree_options {*}$::env(CTS_BRANCH_ARGS) \
    -clk_nets [concat $gated_nets $group_nets fab_clk]

# CORE_CLK TRUNK AND ROOT
# The root stands at the centre of the gates and groups, which is the
# registers' centre. The pin wire runs north through the gap east of CAL3
# and then along the row to the root, with a clkbuf_8 at most every 400 um.
# insert_buffer keeps the given net on the loads' side, so each repeater
# goes in after the previous one and the last is the root.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set root_points {}
foreach iterm [[$block findNet core_clk] getITerms] {
    if {[$iterm isInputSignal]} {
        lappend root_points [pin_point $iterm $dbu]
    }
}
lassign [centre $root_points] root_x root_y
set rise [expr {abs($root_y - $pin_y)}]
set length [expr {$rise + abs($root_x - $pin_x)}]
set segments [expr {int(ceil($length / 400.0))}]
set root_net core_clk
for {set index 1} {$index <= $segments} {incr index} {
    set distance [expr {$length * $index / $segments}]
    if {$distance <= $rise} {
        set location [list $pin_x [expr {$pin_y + ($root_y > $pin_y ? $distance : -$distance)}]]
    } else {
        set run [expr {$distance - $rise}]
        set location [list [expr {$pin_x + ($root_x > $pin_x ? $run : -$run)}] $root_y]
    }
    set name core_clk_trunk_$index
    set buffer [insert_buffer -net $root_net -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
        -location $location -buffer_name $name -net_name $name]
    set root_net [[[[$block findInst [get_full_name $buffer]] findITerm X] getNet] getName]
}
puts "cts: core_clk pin ([format %.1f $pin_x], [format %.1f $pin_y]) um, root at\
    ([format %.1f $root_x], [format %.1f $root_y]) um after $segments clkbuf_8,\
    [llength $root_points] gates and groups"
detailed_placement

# ROOT TREE
# The builder counts the delay of each gate or group and its branch, so the
# gated branches are balanced against the ungated ones here.
clock_tree_synthesis {*}$tree_options {*}$::env(CTS_ARGS) -clk_nets [list $root_net]
unset_dont_use $barred_cells
set_dont_use $data_dont_use

# FAB_CLK PIN REPEATERS
# The builder puts the fab_clk root among its sinks, which on run 15 was
# about 600 um from the pin, more wire than the outside driver or one
# clkbuf_8 drives within the slew limit at the slow corner. A repeater at
# the pin and one halfway to the root bound that wire wherever it lands.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_box [[lindex [[$block findBTerm fab_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set root_sum_x 0.0
set root_sum_y 0.0
set root_pins [[$block findNet fab_clk] getITerms]
foreach iterm $root_pins {
    set box [[$iterm getInst] getBBox]
    set root_sum_x [expr {$root_sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set root_sum_y [expr {$root_sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set root_x [expr {$root_sum_x / [llength $root_pins]}]
set root_y [expr {$root_sum_y / [llength $root_pins]}]
insert_buffer -net fab_clk -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
    -location [list [expr {($pin_x + $root_x) / 2.0}] [expr {($pin_y + $root_y) / 2.0}]] \
    -buffer_name fab_clk_repeater -net_name fab_clk_repeated
insert_buffer -net fab_clk -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
    -location [list $pin_x [expr {$pin_y + 10.0}]] \
    -buffer_name fab_clk_pin_repeater -net_name fab_clk_pin
puts "cts: fab_clk pin ([format %.1f $pin_x], [format %.1f $pin_y]) um, tree root at\
    ([format %.1f $root_x], [format %.1f $root_y]) um, [llength $root_pins] root pins"

# PORT BUDGETS
# The constraints are read again now that the trees stand, so that the port
# delays count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_wns -max -digits 3
report_wns -min -digits 3

# TIMING REPAIR
# Hold is padded 0.1 ns past the constraints' 50 ps at the fast corner, for
# what routing changes.
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

estimate_parasitics -placement
stage_report cts

write_db $build_dir/cts/btag.odb
write_def $build_dir/cts/btag.def
