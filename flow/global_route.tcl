set corners {slow fast}
set ::clock_tree_built 1
set from_stage cts
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl

# WIRES
source $::env(ESTIMATE_RULES_TCL)
# dlygate4sd1_1 stays out of the hold repair here too, as in the tree stage:
# the kit update bans it. Run 21 put 2,997 hold buffers in at this stage.
set_dont_use {*mux4* *probe* *lpflow* sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__dlygate4sd1_1}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# LAYER ADJUSTMENTS
# Global routes leave part of met1 and met2 to the pin access of the detailed
# router. They are set here and not before placement, because the placer
# reads them too and would then pack the cells tighter.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# GLOBAL ROUTE
global_route -congestion_report_file $build_dir/global_route/congestion.rpt
estimate_parasitics -global_routing
report_wns -max -digits 3
report_wns -min -digits 3

# TIMING REPAIR
# Slew and load keep a fifth of their limits in hand for what detailed
# routing adds. On run 21, 189 pins were over a limit after detailed routing,
# and the router's repair of them took setup from -1.089 to -2.535 ns.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
global_route -congestion_report_file $build_dir/global_route/congestion.rpt

# ANTENNAS
# The margin keeps the ratios 30% under the rule, since detailed routing
# moves some wire to other layers.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_placement
check_antennas -report_file $build_dir/global_route/antenna.rpt

estimate_parasitics -global_routing
stage_report global_route

write_db $build_dir/global_route/btag.odb
