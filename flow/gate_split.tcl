# CLOCK GATE COPIES
# Synthesis gives one clock gate to each enable, and the placer spreads its
# registers to their readers: the static registers of one history slot lay
# over 550 x 700 um on run 21. The tree builder then hangs a tree of five
# levels under the gate and balances it by taking the gate's clock about
# 2.5 ns before the registers' clock, which the gate's enable path loses
# (worst setup path of run 21, -1.912 ns at the slow corner).
#
# Each gate is therefore copied, before the tree is built, once for every
# group of its registers that lie close together, and each copy stands at
# its group's centre with the gate's clock, enable and test enable. A copy
# then has a small tree below it, and its clock came about 1 ns ahead of
# its registers' on runs 22 and 23 (951 to 1,054 ps by the builder). The
# enable reaches the copies where it reached the registers' groups before.
# The copies compute the same gated clock, so the function does not change.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# At most this many registers under one copy, within this width and height
# (um), the leaf limits of run 22's tree; the tree stage now allows leaves
# of 32 within 100 um, so each copy's registers fit one leaf.
set copy_sinks 20
set copy_span 60.0

proc sink_groups {sinks} {
    global copy_sinks copy_span
    set x0 1e12
    set x1 -1e12
    set y0 1e12
    set y1 -1e12
    foreach sink $sinks {
        lassign $sink iterm x y
        set x0 [expr {min($x0, $x)}]
        set x1 [expr {max($x1, $x)}]
        set y0 [expr {min($y0, $y)}]
        set y1 [expr {max($y1, $y)}]
    }
    if {[llength $sinks] <= $copy_sinks && $x1 - $x0 <= $copy_span && $y1 - $y0 <= $copy_span} {
        return [list $sinks]
    }
    # Halve at the median of the longer side.
    set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
    set sorted [lsort -real -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]]] \
        [sink_groups [lrange $sorted $half end]]]
}

proc centre_of {group} {
    set sx 0.0
    set sy 0.0
    foreach sink $group {
        lassign $sink iterm x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    return [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
}

proc place_at {inst x y} {
    global dbu
    set master [$inst getMaster]
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
        [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
if {[llength $gates] == 0} {
    error "gate_split: no clock gates found"
}

set copies 0
set largest 0
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        error "gate_split: [$gate getName] drives no net"
    }
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "CLK"} {
            error "gate_split: [$gate getName] drives [$inst getName], which is not a register's clock"
        }
        set box [$inst getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    if {[llength $sinks] == 0} {
        error "gate_split: [$gate getName] drives no register"
    }
    set groups [sink_groups $sinks]
    set largest [expr {max($largest, [llength $groups])}]
    place_at $gate {*}[centre_of [lindex $groups 0]]
    set clock [[$gate findITerm CLK] getNet]
    set enable [[$gate findITerm GATE] getNet]
    set test_enable [[$gate findITerm SCE] getNet]
    for {set index 1} {$index < [llength $groups]} {incr index} {
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
        set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
        $net setSigType CLOCK
        [$copy findITerm CLK] connect $clock
        [$copy findITerm GATE] connect $enable
        [$copy findITerm SCE] connect $test_enable
        [$copy findITerm GCLK] connect $net
        foreach sink [lindex $groups $index] {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }
        place_at $copy {*}[centre_of [lindex $groups $index]]
        incr copies
    }
}
puts "gate_split: [llength $gates] clock gates, $copies copies added, at most $largest for one gate"
