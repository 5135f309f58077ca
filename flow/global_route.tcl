set corners {slow fast}
set ::clock_tree_built 1
set from_stage cts
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl

# WIRES
source $::env(ESTIMATE_RULES_TCL)
set_dont_use {*mux4* *probe* *lpflow* sky130_fd_sc_hd__and2_0}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# LAYER ADJUSTMENTS
# Global routes leave part of met1 and met2 to the pin access of the detailed
# router. They are set here and not before placement, because the placer
# reads them too and would then pack the cells tighter.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# CLOCK NETS
# Clock nets go first and keep near their shortest length, by the router's
# own net settings in a hook.
source $::env(CLOCK_ROUTING_TCL)

# GLOBAL ROUTE
global_route -congestion_report_file $build_dir/global_route/congestion.rpt
estimate_parasitics -global_routing
report_wns -max -digits 3
report_wns -min -digits 3

# TIMING REPAIR
repair_design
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
