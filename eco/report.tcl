# TIMING FIGURES
# Setup, slew and capacitance are read at the slow corner and hold at the
# fast one. The timer's own values are in seconds. Each figure goes to the report as name and value, for the run
# record.
proc release_report {report} {
    set figures [dict create]
    dict set figures setup_wns_ns [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]]
    dict set figures setup_tns_ns [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
    dict set figures setup_failing_endpoints [sta::endpoint_violation_count max]
    dict set figures hold_wns_ns [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]]
    dict set figures hold_tns_ns [format %.3f [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
    dict set figures hold_failing_endpoints [sta::endpoint_violation_count min]
    dict set figures slew_violations [sta::max_slew_violation_count]
    dict set figures capacitance_violations [sta::max_capacitance_violation_count]
    dict set figures fanout_violations [sta::max_fanout_violation_count]

    set channel [open $report w]
    dict for {name value} $figures {
        puts $channel "$name $value"
        puts "release_timing: $name $value"
    }
    close $channel

    set details [file rootname $report]_paths.txt
    file delete $details
    foreach command {
        {report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock -digits 3 -fields {fanout capacitance slew}}
        {report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock -digits 3 -fields {fanout capacitance slew}}
        {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    } {
        tee -file $details -append -quiet $command
    }
    return $figures
}

# ENDPOINT SLACKS
# Setup and recovery slack at the slow corner of every endpoint under the
# limit, by endpoint name.
proc endpoint_slacks {limit} {
    set slacks [dict create]
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $limit] {
        dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $slacks
}

proc write_endpoint_slacks {file limit} {
    set channel [open $file w]
    dict for {endpoint slack} [endpoint_slacks $limit] {
        puts $channel "$endpoint $slack"
    }
    close $channel
}

proc read_endpoint_slacks {file} {
    set slacks [dict create]
    set channel [open $file r]
    foreach line [split [read $channel] \n] {
        if {[llength $line] == 2} {
            dict set slacks {*}$line
        }
    }
    close $channel
    return $slacks
}
