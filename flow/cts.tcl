set corners {slow fast}
set from_stage place
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl

# WIRES
source $::env(ESTIMATE_RULES_TCL)
set_dont_use {*mux4* *probe* *lpflow* sky130_fd_sc_hd__and2_0}

# CLOCK TREES
# The trees are built from clkbuf_2 to clkbuf_8 only, because the kit update
# bans every 16 drive and the trees should not have to change with it.
# A register slew of 0.21 ns at the slow corner stays near 0.14 ns at the
# typical one, under its 0.15 ns limit, and takes about 2.5 ns off the
# latency of the builder's own aim of 0.18 ns.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis \
    -buf_list {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8} \
    -root_buf sky130_fd_sc_hd__clkbuf_8 \
    -max_slew 0.21 \
    -max_skew 0.3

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
