# STAGE REPORT
# Slack is taken over both corners, since setup binds at the slow one and
# hold at the fast one.
proc stage_report {stage} {
    global build_dir
    set report $build_dir/$stage/report.txt
    file delete $report
    foreach command {
        {report_wns -max -digits 3}
        {report_tns -max -digits 3}
        {report_wns -min -digits 3}
        {report_tns -min -digits 3}
        {report_clock_skew -setup -digits 3}
        {report_clock_skew -hold -digits 3}
        {report_checks -path_delay max -corner slow -format full_clock -digits 3 -fields {fanout capacitance slew}}
        {report_checks -path_delay min -corner fast -format full_clock -digits 3 -fields {fanout capacitance slew}}
        {report_check_types -max_slew -max_capacitance -max_fanout -violators}
        {report_design_area}
        {report_cell_usage}
    } {
        set channel [open $report a]
        puts $channel "\n== $command"
        close $channel
        tee -file $report -append -quiet $command
    }
    set channel [open $report r]
    set text [read $channel]
    close $channel
    foreach line [split $text "\n"] {
        if {[regexp {^(wns|tns) |^Design area} $line]} {
            puts "$stage: $line"
        }
    }
}
