set from_stage place
source [file dirname [info script]]/load.tcl

set report $build_dir/place/report.txt
file delete $report
proc section {title} {
    global report
    set channel [open $report a]
    puts $channel "\n== $title"
    close $channel
}

# SLOW CORNER
# The constraints carry the 5% on-chip variation, the memories' own derate
# and the clock uncertainty.
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
estimate_parasitics -placement

section "setup, slow corner, estimated wires, ideal clocks"
tee -file $report -append -quiet {report_wns -digits 3}
tee -file $report -append -quiet {report_tns -digits 3}
tee -file $report -append -quiet {report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {fanout capacitance slew} -digits 3}
section "hold, slow corner, ideal clocks"
tee -file $report -append -quiet {report_checks -path_delay min -digits 3}
section "failing ends by register"
source $::env(PLACE_REPORT_TCL)
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# AREA
section "area"
tee -file $report -append -quiet {report_design_area}
tee -file $report -append -quiet {report_cell_usage}

# SCAN ENABLE TREE
# The tree is walked from the port through buffers and inverters to its
# scan flip-flops and clock gates.
set block [ord::get_db_block]
set tree_buffers 0
set tree_depth 0
set tree_loads 0
set front [list [[$block findBTerm scan_en] getNet]]
while {[llength $front] > 0} {
    set next {}
    foreach net $front {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {__(clk)?(buf|inv)} [[$inst getMaster] getName]]} {
                incr tree_buffers
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            } else {
                incr tree_loads
            }
        }
    }
    if {[llength $next] > 0} {
        incr tree_depth
    }
    set front $next
}
section "scan enable"
set channel [open $report a]
puts $channel "scan_en reaches $tree_loads loads through $tree_buffers buffers in $tree_depth levels"
close $channel

# POWER GRID
section "power grid"
foreach net {VPWR VGND} {
    tee -file $report -append -quiet [list check_power_grid -net $net -error_file $build_dir/place/$net.grid.rpt]
}

# CONGESTION
# A global route for the crowded places; the database is not written back.
section "congestion"
tee -file $report -append -quiet [list global_route -allow_congestion -verbose \
    -congestion_report_file $build_dir/place/congestion.rpt]

# BANNED CELLS
section "cells banned by the kit update"
set channel [open $report a]
puts $channel [exec $::env(PYTHON) scripts/banned_cells.py $build_dir/place/btag.def]
close $channel
