set from_stage pdn
source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TRACK INPUT REGISTERS
# The placer pulls the track input registers about 2 mm east toward the
# track buffer, and the input path then spends its whole budget on wire.
# A fence 960 um into the band splits the crossing between the input path
# and the register-to-register path, which has the full cycle. A fence at
# the pins overflowed the channel between the middle memories, where the
# track bus then crossed beside the clusterer's outputs.
set fence_y0 {}
set fence_y1 {}
foreach bterm [$block getBTerms] {
    if {[regexp {^trk_} [$bterm getName]]} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        if {$fence_y0 eq {} || [$box yMin] < $fence_y0} { set fence_y0 [$box yMin] }
        if {$fence_y1 eq {} || [$box yMax] > $fence_y1} { set fence_y1 [$box yMax] }
    }
}
set core [$block getCoreArea]
set track_fence [odb::dbRegion_create $block track_pins]
$track_fence setRegionType EXCLUSIVE
odb::dbBox_create $track_fence [expr {[$core xMin] + 960 * $dbu}] $fence_y0 \
    [expr {[$core xMin] + 1000 * $dbu}] $fence_y1
set track_group [odb::dbGroup_create $track_fence track_pins]
foreach inst [$block getInsts] {
    if {[regexp {^u_trk_in\.trk_(data|valid)_q} [$inst getName]]} {
        $track_group addInst $inst
    }
}
if {[llength [$track_group getInsts]] != 30} {
    error "scan_stitch: [llength [$track_group getInsts]] track pin registers, 30 expected"
}
puts "scan_stitch: 30 track pin registers fenced at y [expr {$fence_y0 / double($dbu)}] to\
    [expr {$fence_y1 / double($dbu)}] um"

# CLUSTERER REGIONS
# The regions are made here, after the scan swap has made the flip-flops
# anew and before the first placement, so that the chains follow them.
source [file dirname [info script]]/cluster_regions.tcl
source [file dirname [info script]]/band_region.tcl

# FIRST PLACEMENT
# A quick wire-length placement, only to give the flip-flops places to
# stitch by. The timed placement starts over from the stitched netlist.
global_placement -density 0.6 -skip_routability -random_seed 1

# CLOCK DOMAINS
source [file dirname [info script]]/scan_rules.tcl
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend flops $inst
    }
}
foreach flop $flops {
    set clock_net [[$flop findITerm CLK] getNet]
    set domain($flop) [expr {$clock_net eq "NULL" ? "" : [clock_port $clock_net]}]
}

set core_flops {}
set fabric_flops {}
foreach flop $flops {
    switch -- $domain($flop) {
        core_clk { lappend core_flops $flop }
        fab_clk { lappend fabric_flops $flop }
        default { error "scan_stitch: [$flop getName] has no clock from core_clk or fab_clk" }
    }
}

# CHAIN ORDER
# The core flip-flops are cut into eight slabs of equal count from west to
# east. A chain runs north through the west half of its slab and back south
# through the east half, in bands, so both of its ends lie near the south
# edge where the scan pins are.
set band 30.0
proc location {flop} {
    global dbu
    lassign [$flop getLocation] x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc by_x {a b} {
    expr {[lindex [location $a] 0] < [lindex [location $b] 0] ? -1 : 1}
}

proc snake {flops direction} {
    global band
    set keyed {}
    foreach flop $flops {
        lassign [location $flop] x y
        set row [expr {int(floor($y / $band))}]
        set row_key [expr {$direction eq "north" ? $row : -$row}]
        set x_key [expr {$row % 2 == 0 ? $x : -$x}]
        lappend keyed [list $row_key $x_key $flop]
    }
    set ordered {}
    foreach item [lsort -command compare_keys $keyed] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

proc compare_keys {a b} {
    foreach index {0 1} {
        set left [lindex $a $index]
        set right [lindex $b $index]
        if {$left < $right} { return -1 }
        if {$left > $right} { return 1 }
    }
    return 0
}

proc chain_order {flops} {
    set sorted [lsort -command by_x $flops]
    set half [expr {[llength $sorted] / 2}]
    set chain [concat [snake [lrange $sorted 0 [expr {$half - 1}]] north] \
        [snake [lrange $sorted $half end] south]]

    # Falling-edge flip-flops go last so no lockup latch is needed.
    set rising {}
    set falling {}
    foreach flop $chain {
        if {[regexp {tn_|bbn_} [[$flop getMaster] getName]]} {
            lappend falling $flop
        } else {
            lappend rising $flop
        }
    }
    set chain [concat $rising $falling]

    for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
        if {![first_stage [lindex $chain $last]]} {
            break
        }
    }
    if {$last < 0} {
        error "scan_stitch: a chain holds only synchronizer first stages"
    }
    set tail [lindex $chain $last]
    return [concat [lreplace $chain $last $last] [list $tail]]
}

set first_stages 0
foreach flop $flops {
    incr first_stages [first_stage $flop]
}
puts "scan_stitch: $first_stages synchronizer first stages kept off the chain ends"

set chains {}
set core_sorted [lsort -command by_x $core_flops]
set count [llength $core_sorted]
for {set index 0} {$index < 8} {incr index} {
    set first [expr {$index * $count / 8}]
    set last [expr {($index + 1) * $count / 8 - 1}]
    lappend chains [chain_order [lrange $core_sorted $first $last]]
}
lappend chains [chain_order $fabric_flops]

# STITCHING
# The scan outputs leave synthesis tied low. Each is moved from its tie to
# the last flip-flop of its chain, and a tie left without loads goes.
proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc q_net {flop} {
    global block
    set q [$flop findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
        $q connect $net
    }
    return $net
}

set report [open $build_dir/scan_stitch/chains.txt w]
foreach chain $chains index {0 1 2 3 4 5 6 7 8} {
    set previous [port_net "scan_in\[$index\]"]
    foreach flop $chain {
        [$flop findITerm SCD] connect $previous
        set previous [q_net $flop]
    }

    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$scan_out getNet]
    if {$tie_net ne "NULL"} {
        $scan_out disconnect
        if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
            set tie [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbNet_destroy $tie_net
            if {[regexp {conb} [[$tie getMaster] getName]]} {
                set used 0
                foreach iterm [$tie getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
                }
                if {!$used} { odb::dbInst_destroy $tie }
            }
        }
    }
    $scan_out connect $previous

    set head [location [lindex $chain 0]]
    set tail [location [lindex $chain end]]
    set clock [expr {$index < 8 ? "core_clk" : "fab_clk"}]
    puts $report [format "chain %d %-8s %5d flops  in at %.1f %.1f  out at %.1f %.1f  last %s" \
        $index $clock [llength $chain] {*}$head {*}$tail [[lindex $chain end] getName]]
    puts "scan_stitch: chain $index on $clock, [llength $chain] flip-flops"
}
close $report

# SCAN PINS
# Each scan pin goes to the south edge below its chain's end, on the
# nearest met2 track that keeps two tracks from every other pin there.
set die_y [expr {[[$block getDieArea] yMin] / double($dbu)}]
set taken {}
foreach bterm [$block getBTerms] {
    if {[string match scan_* [$bterm getName]]} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMin] == [[$block getDieArea] yMin]} {
                lappend taken [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            }
        }
    }
}

proc free_track {x} {
    global taken
    set x [expr {0.23 + round(($x - 0.23) / 0.46) * 0.46}]
    for {set step 0} {$step < 1000} {incr step} {
        set candidate [expr {$x + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * 0.92}]
        set clear 1
        foreach other $taken {
            if {abs($other - $candidate) < 0.91} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend taken $candidate
            return $candidate
        }
    }
    error "scan_stitch: no free track near $x on the south edge"
}

foreach chain $chains index {0 1 2 3 4 5 6 7 8} {
    set head_x [free_track [lindex [location [lindex $chain 0]] 0]]
    set tail_x [free_track [lindex [location [lindex $chain end]] 0]]
    place_pin -pin_name "scan_in\[$index\]" -layer met2 -location [list $head_x $die_y] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$index\]" -layer met2 -location [list $tail_x $die_y] -force_to_die_boundary
}

write_db $build_dir/scan_stitch/btag.odb
