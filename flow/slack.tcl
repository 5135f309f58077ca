set corners {slow fast}
set ::clock_tree_built 1
set from_stage $::env(SLACK_STAGE)
source [file dirname [info script]]/load.tcl

# PARASITICS
foreach corner $corners {
    read_spef -corner $corner $::env(SLACK_PARASITICS)_$corner.spef
}

# WORST SLACK
# Setup and hold are each taken at both corners, with the failing endpoints
# and the worst one. A corner without a timed path has no figure, which the
# judge reads as a fault.
set channel [open $::env(SLACK_REPORT) w]
foreach corner $corners {
    foreach {check side} {setup max hold min} {
        set paths [find_timing_paths -path_delay $side -corner $corner -sort_by_slack \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
        set failing 0
        foreach path $paths {
            if {[get_property $path slack] < 0.0} {
                incr failing
            }
        }
        set worst [find_timing_paths -path_delay $side -corner $corner -sort_by_slack \
            -group_path_count 1 -endpoint_path_count 1]
        if {[llength $worst] == 0} {
            set line "slack $check $corner none"
        } else {
            set path [lindex $worst 0]
            set line [format "slack %s %s %.3f ns, %d failing endpoints, worst at %s" $check $corner \
                [get_property $path slack] $failing [get_full_name [get_property $path endpoint]]]
        }
        puts $channel $line
        puts $line
    }
}

# SLEW
# Sign-off judges the transition at every pin against the 0.5 ns limit,
# which the repair can leave broken where it gave up a buffer for slack.
set line [format "slew max %d failing pins, worst slack %.3f ns" \
    [sta::max_slew_violation_count] [sta::max_slew_check_slack]]
puts $channel $line
puts $line
report_check_types -max_slew -violators -digits 3
close $channel
