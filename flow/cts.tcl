set corners {slow fast}
set from_stage place
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl

# WIRES
source $::env(ESTIMATE_RULES_TCL)

# CELLS
# dlygate4sd1_1 is kept out of the hold repair, because the kit update bans
# it and the ECO would have to swap every one.
set_dont_use {*mux4* *probe* *lpflow* sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__dlygate4sd1_1}

# CLOCK TREES
# The trees are built from clkbuf_4 and clkbuf_8 only. The kit update bans
# every 16 drive, and clkbuf_2 is too weak for the long branches of this die.
# core_clk enters at the south pin and its trunk runs up to about 1,800 um
# to the far corners. Every pin of the tree is aimed at 0.4 ns, which keeps
# 0.1 ns under the constraints' 0.5 ns for what routing adds to the trunk.
# A fixed repeater distance is not given, because the builder then balances
# every branch to the longest repeated one (33 levels, 9.5 ns of latency).
# Leaves drive at most 32 clock pins within 100 um, aimed at 0.18 ns of
# clock-pin slew at the slow corner (about 0.13 ns at the typical one). That
# aim, the skew bound and the useful skew are the tree builder's own options.
# With leaves of 20 within 60 um, on run 22's placement, the builder made
# 23 to 28 levels and 7.5 to 8.0 ns of latency; with these it joined far
# cells in twos to fours and made 10 to 15 levels and 4.7 to 5.4 ns, which
# took global routing's slack from -0.661 to -0.279 ns (trial E4 in the
# clock gate record). The builder picks the kind of tree by itself, so a
# change of placement can turn it back: the tree stage's report shows it.
set_max_transition 0.4 -clock_path [get_clocks {core_clk fab_clk}]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
source [file dirname [info script]]/gate_split.tcl
detailed_placement
clock_tree_synthesis \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8} \
    -root_buf sky130_fd_sc_hd__clkbuf_8 \
    -sink_clustering_size 32 \
    -sink_clustering_max_diameter 100 \
    {*}$::env(CTS_ARGS)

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

# The DEF lets the project's clock-tree check time the tree at this stage.
write_db $build_dir/cts/btag.odb
write_def $build_dir/cts/btag.def
