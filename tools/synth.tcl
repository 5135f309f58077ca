set out $env(SYNTH_OUT)
set pdk $env(PDK_ROOT)/sky130A/libs.ref
set_thread_count $env(THREADS)

# LIBRARIES
# The slow corner comes first and sets the units. The memories follow as
# run-time copies of their typical views, without the address pin limit.
read_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty {*}$env(SRAM_LIBS)

read_lef -tech $pdk/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $pdk/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $pdk/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $pdk/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# CELLS
# mux4 is barred because the kit update bans it and the ECO could only replace
# each one by three mux2. Probe and low-power cells do not suit one supply.
set_dont_use {sky130_fd_sc_hd__mux4_* sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}

# RULES
# Registers keep their names and polarity so that the netlist can be proved
# against the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {core_rst_n fab_rst_n}

# DESIGN
read_rtl -top btag -parameter W=$env(W) {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff constraints/btag_flow.sdc

synthesize -stages $out/stages

# RESULTS
write_netlist $out/btag.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 10 > $out/paths.txt
report_estimate > $out/estimate.txt

set cell_count 0
set cell_area 0.0
set macro_count 0
set macro_area 0.0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} {
        incr macro_count
        set macro_area [expr {$macro_area + [get_property $cell area]}]
    } else {
        incr cell_count
        set cell_area [expr {$cell_area + [get_property $cell area]}]
    }
}
set summary [open $out/summary.txt w]
puts $summary [format "%-28s %12s" "W" $env(W)]
puts $summary [format "%-28s %12d" "standard cells" $cell_count]
puts $summary [format "%-28s %12.0f" "standard cell area (um2)" $cell_area]
puts $summary [format "%-28s %12d" "macros" $macro_count]
puts $summary [format "%-28s %12.0f" "macro area (um2)" $macro_area]
close $summary
