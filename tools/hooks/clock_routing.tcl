# Clock nets are routed first and held near their shortest length, because
# the tree is balanced on straight wires. Detours on a few long tree wires
# had put their branches up to 0.5 ns late (one gated wire went from 0.12 to
# 0.23 pF). The router takes the length as a target and may exceed it.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} {
        continue
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    set_net_routing -max_length [expr {1.25 * $span + 25}] [get_nets [$net getName]]
}
