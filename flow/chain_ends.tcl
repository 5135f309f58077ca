# CHAIN ENDS
# A chain must not end on a stage that settles in a synchronizer, because
# the scan output then loads it. The stitch keeps first stages off the ends,
# and this step moves a second stage of three off them too, on the routed
# layout. The same rule at the stitch changed the timed placement enough to
# fail detailed routing (run 27), and on the legal placement it still
# changed the tree and the routes. A chain whose last flip-flop settles gets
# the nearest earlier flip-flop that does not as its new end. The repairs
# have buffered some scan nets by now, so chains are followed through
# buffers and inverter pairs, and every pin is moved onto a net that already
# carries the value it needs. The nets whose pins moved lose their wires and
# are listed in chain_end_nets for the router.
source [file dirname [info script]]/scan_rules.tcl
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {[$inst findITerm SCD] ne "NULL" && $clock ne "NULL" && [$clock getNet] ne "NULL"} {
        set domain($inst) [clock_port [$clock getNet]]
    }
}

# Hold repair puts delay buffers on some scan outputs (a clkdlybuf4s25 on
# scan_out[6] in run 32b), so they count as repeaters too.
proc repeater_input {inst} {
    if {![regexp {__(buf|inv|clkbuf|clkinv|bufinv|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_} \
            [[$inst getMaster] getName]]} {
        return "NULL"
    }
    return [$inst findITerm A]
}

# The flip-flop whose output a net carries, through repeaters.
proc scan_source {net} {
    while {$net ne "NULL"} {
        lassign [net_driver $net] kind driver
        if {$kind ne "cell"} {
            return ""
        }
        set inst [$driver getInst]
        if {[$inst findITerm SCD] ne "NULL"} {
            return $inst
        }
        set input [repeater_input $inst]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Inverters between a flip-flop's output and a net on its repeater path.
proc inversions {net flop} {
    set count 0
    while {1} {
        lassign [net_driver $net] kind driver
        set inst [$driver getInst]
        if {$inst eq $flop} {
            return $count
        }
        if {[regexp {__(clk)?inv_} [[$inst getMaster] getName]]} {
            incr count
        }
        set net [[repeater_input $inst] getNet]
    }
}

# The flip-flop whose scan input follows a flip-flop's output.
proc scan_follower {flop} {
    set nets [list [[$flop findITerm Q] getNet]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return $inst
            }
            if {[repeater_input $inst] ne "NULL"} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return ""
}

set moved 0
set chain_end_nets {}
for {set index 0} {[$block findBTerm "scan_out\[$index\]"] ne "NULL"} {incr index} {
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set last [scan_source [$scan_out getNet]]
    if {$last eq ""} {
        error "chain_ends: scan_out\[$index\] leads to no flip-flop"
    }
    if {![settling_stage $last]} {
        continue
    }
    set tail $last
    while {[settling_stage $tail]} {
        set tail [scan_source [[$tail findITerm SCD] getNet]]
        if {$tail eq ""} {
            error "chain_ends: chain $index holds only settling stages"
        }
    }

    # The scan output's path leaves the old end's value where it branches
    # off, and takes the new end's output there instead. The new end takes
    # the old end's own output net, and the flip-flop after the new end the
    # scan input that the new end had.
    set next [scan_follower $tail]
    if {$next eq ""} {
        error "chain_ends: no scan input follows [$tail getName]"
    }
    set branch [$scan_out getNet]
    set lead port
    while {1} {
        lassign [net_driver $branch] kind driver
        set inst [$driver getInst]
        if {$inst eq $last} {
            break
        }
        set input [repeater_input $inst]
        set lead $input
        set branch [$input getNet]
        if {[llength [$branch getITerms]] > 2 || [llength [$branch getBTerms]] > 0} {
            break
        }
    }
    if {[inversions $branch $last] % 2 != 0} {
        error "chain_ends: chain $index leaves its end inverted at [$branch getName]"
    }
    set last_net [[$last findITerm Q] getNet]
    set tail_net [[$tail findITerm Q] getNet]
    set before [[$tail findITerm SCD] getNet]
    set follower_net [[$next findITerm SCD] getNet]
    [$next findITerm SCD] connect $before
    [$tail findITerm SCD] connect $last_net
    if {$lead eq "port"} {
        $scan_out disconnect
        $scan_out connect $tail_net
    } else {
        $lead connect $tail_net
    }
    lappend chain_end_nets $before $follower_net $last_net $branch $tail_net
    puts "chain_ends: chain $index ended on [$last getName], now on [$tail getName]"
    incr moved
}
set chain_end_nets [lsort -unique $chain_end_nets]
puts "chain_ends: $index chains, $moved new ends"
