# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]

set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fab_clk}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so their delays get twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# SLEW
# The timer takes no slew limit on a pin, so this design-wide limit also holds
# the memories' address and mask pins, whose own 0.04 ns limit no cell meets at
# the slow corner. The flow reads copies of the memories' views without it.
set_max_transition 0.5 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# hits and tracks, west edge
set_input_delay {*}$core_outside -max 4.3 [get_ports {hit_valid[*] hit_data[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {hit_valid[*] hit_data[*]}]
set_input_delay {*}$core_outside -max 5.2 [get_ports {trk_valid trk_data[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {trk_valid trk_data[*]}]

# candidates, east edge
set_output_delay {*}$core_outside -max 3.4 [get_ports {cand_valid cand_data[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {cand_valid cand_data[*]}]

# AHB-Lite, south edge
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fab_outside -max 9.0 $ahb_inputs
set_input_delay {*}$fab_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fab_outside -max 9.0 $ahb_outputs
set_output_delay {*}$fab_outside -min 0.0 $ahb_outputs

# scan ports, eight core chains and one fabric chain
set_input_delay {*}$core_outside -max 2.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_outside -max 2.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$fab_outside -max 2.0 [get_ports {scan_in[8]}]
set_input_delay {*}$fab_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$fab_outside -max 2.0 [get_ports {scan_out[8]}]
set_output_delay {*}$fab_outside -min 0.0 [get_ports {scan_out[8]}]

# RESETS
# fab_rst_n is the bus's HRESETn, released in step with HCLK, so it is timed
# like the other bus inputs and its recovery and removal are checked.
set_input_delay {*}$fab_outside -max 9.0 [get_ports fab_rst_n]
set_input_delay {*}$fab_outside -min 0.0 [get_ports fab_rst_n]

# core_rst_n is asserted at any time and released through the core reset
# synchronizer, so only its arrival is bounded and removal is not checked.
set_max_delay 9.6 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# CLOCK CROSSINGS
# Every crossing is bounded to one core period and has no hold check, because
# the two clocks have no phase relation. A held word then settles long before
# its toggle has passed the three synchronizer stages on the other side.

# Register handshake, request toggle and the address, write flag and data held beside it
set_max_delay 9.6 -ignore_clock_latency -from [get_cells {u_ahb.req_toggle* u_ahb.req_addr* u_ahb.req_write* u_ahb.req_wdata*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {u_ahb.req_toggle* u_ahb.req_addr* u_ahb.req_write* u_ahb.req_wdata*}] -to [get_clocks core_clk]

# Register handshake, acknowledge toggle and the read data held beside it
set_max_delay 9.6 -ignore_clock_latency -from [get_cells {u_regs.ack_toggle* u_regs.ack_rdata* u_regs.ack_error*}] -to [get_clocks fab_clk]
set_false_path -hold -from [get_cells {u_regs.ack_toggle* u_regs.ack_rdata* u_regs.ack_error*}] -to [get_clocks fab_clk]

# Status log Gray pointers, whose bit skew the bound keeps under one cycle of their own clock
set_max_delay 9.6 -ignore_clock_latency -from [get_cells {u_status.write_gray*}] -to [get_clocks fab_clk]
set_false_path -hold -from [get_cells {u_status.write_gray*}] -to [get_clocks fab_clk]
set_max_delay 9.6 -ignore_clock_latency -from [get_cells {u_status.read_gray*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {u_status.read_gray*}] -to [get_clocks core_clk]

# Reset flags that tell each side of the other side's reset
set_max_delay 9.6 -ignore_clock_latency -from [get_cells {u_regs.core_in_reset*}] -to [get_clocks fab_clk]
set_false_path -hold -from [get_cells {u_regs.core_in_reset*}] -to [get_clocks fab_clk]
set_max_delay 9.6 -ignore_clock_latency -from [get_cells {u_ahb.fab_in_reset*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {u_ahb.fab_in_reset*}] -to [get_clocks core_clk]
