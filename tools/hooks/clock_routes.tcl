# CLOCK NET LENGTHS
# A clock net may run 1.3 times the half perimeter of its pins and 30 um
# more, so that the router lays it first and moves it last.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] < 2} {
        continue
    }
    set x0 {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {$x0 eq {}} {
            lassign [list $x $y $x $y] x0 y0 x1 y1
        } else {
            set x0 [expr {min($x0, $x)}]
            set y0 [expr {min($y0, $y)}]
            set x1 [expr {max($x1, $x)}]
            set y1 [expr {max($y1, $y)}]
        }
    }
    set span [expr {(($x1 - $x0) + ($y1 - $y0)) / double($dbu)}]
    set_net_routing -max_length [expr {1.3 * $span + 30.0}] [get_nets [$net getName]]
    incr clock_nets
}
puts "global_route: $clock_nets clock nets held near their pins' span"
