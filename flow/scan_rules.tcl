# CLOCK DOMAINS
# A flip-flop belongs to the clock port that its clock pin traces back to,
# through clock gates, buffers and inverters.
proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list cell $iterm]
        }
    }
    return {}
}

proc clock_port {net} {
    global clock_of_net
    set key [$net getName]
    if {[info exists clock_of_net($key)]} {
        return $clock_of_net($key)
    }
    set port ""
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
        set port $driver
    } elseif {$kind eq "cell"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set input ""
        if {[regexp {dlclkp} $master]} {
            set input CLK
        } elseif {[regexp {__(clk)?(buf|inv|dlybuf)} $master]} {
            set input A
        }
        if {$input ne ""} {
            set upstream [[$inst findITerm $input] getNet]
            if {$upstream ne "NULL"} {
                set port [clock_port $upstream]
            }
        }
    }
    set clock_of_net($key) $port
    return $port
}

# SYNCHRONIZER FIRST STAGES
# A first stage takes its data from a flip-flop of the other clock, or is a
# reset synchronizer whose data is a tie and whose reset is a port. A chain
# must not end on one, since the scan output would load the settling node.
proc first_stage {flop} {
    global domain
    set data [[$flop findITerm D] getNet]
    if {$data eq "NULL"} {
        return 0
    }
    lassign [net_driver $data] kind driver
    if {$kind ne "cell"} {
        return 0
    }
    set source [$driver getInst]
    if {[info exists domain($source)] && $domain($source) ne $domain($flop)} {
        return 1
    }
    if {[regexp {conb} [[$source getMaster] getName]]} {
        foreach pin {RESET_B SET_B} {
            set reset [$flop findITerm $pin]
            if {$reset ne "NULL" && [$reset getNet] ne "NULL"
                && [lindex [net_driver [$reset getNet]] 0] eq "port"} {
                return 1
            }
        }
    }
    return 0
}

# A stage after a first stage settles too in a three-stage synchronizer,
# and may feed only the next stage.
proc settling_stage {flop} {
    if {[first_stage $flop]} {
        return 1
    }
    set data [[$flop findITerm D] getNet]
    if {$data eq "NULL"} {
        return 0
    }
    lassign [net_driver $data] kind driver
    return [expr {$kind eq "cell" && [[$driver getInst] findITerm D] ne "NULL"
        && [first_stage [$driver getInst]]}]
}
