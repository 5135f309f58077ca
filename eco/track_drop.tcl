# TRACK DROP MEND
# The layout of release 1.1 was frozen before the track input's drop pulse
# stopped clearing while run is low. In the frozen netlist the pulse
# register takes run & active & earlier, and the mend needs active &
# earlier. The gates on the paths from run into that input are copied with
# run held high by a tie cell, the register takes the copy, and the frozen
# gates that then drive nothing are removed. Taken from run_q instead, the
# copy's pin loaded that register's scan net to the clusterer, which then
# rose over the slew limit. The nets whose pins changed lose their wires
# and are listed in mend_nets for the router.
source [file dirname [info script]]/../flow/scan_rules.tcl
set block [ord::get_db_block]

proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

proc find_register {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [plain_name $inst]] && [$inst findITerm CLK] ne "NULL"} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "track_drop: [llength $found] registers match $pattern"
    }
    return [lindex $found 0]
}

proc repeater_kind {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {__(clk)?inv_} $master]} {
        return inverter
    }
    if {[regexp {__(buf|clkbuf)_} $master]} {
        return buffer
    }
    return ""
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

set pulse [find_register $block {u_trk_in.drop_o$*}]
set source [find_register $block {u_regs.run$*}]

# RUN AND ITS REPEATERS
# Each net that carries run through buffers and inverters, with the count
# of inversions modulo two.
set queue [list [list [[$source findITerm Q] getNet] 0]]
while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net parity
    set run_parity([$net getName]) $parity
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set kind [repeater_kind $inst]
        if {$kind eq ""} {
            continue
        }
        set next [[output_iterm $inst] getNet]
        if {$next ne "NULL" && ![info exists run_parity([$next getName])]} {
            lappend queue [list $next [expr {$kind eq "inverter" ? 1 - $parity : $parity}]]
        }
    }
}

# PATHS FROM RUN
# A gate of the input cone lies on a path from run when one of its inputs
# carries run or comes from such a gate. The cone ends at registers, ports
# and macros.
proc on_run_path {net} {
    global run_parity path_gate
    lassign [net_driver $net] kind driver
    if {$kind ne "cell"} {
        return 0
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[info exists path_gate($name)]} {
        return $path_gate($name)
    }
    set path_gate($name) 0
    if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
        return 0
    }
    set found 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set input [$iterm getNet]
        if {[info exists run_parity([$input getName])] || [on_run_path $input]} {
            set found 1
        }
    }
    set path_gate($name) $found
    return $found
}

set pulse_input [$pulse findITerm D]
set frozen_net [$pulse_input getNet]
if {![on_run_path $frozen_net]} {
    error "track_drop: no path from run reaches [plain_name $pulse]/D"
}
if {[info exists run_parity([$frozen_net getName])]} {
    error "track_drop: [plain_name $pulse]/D takes run through repeaters alone"
}

# COPIES
# A copy stands in the first free place beside its gate. An input that
# carries run takes the tie's high output, or its low one where run was
# inverted. The tie keeps a free site on each side, as the flow's
# legalization does for it.
build_row_map $block
set mend_names [list [$frozen_net getName]]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set copies 0
proc place_beside {inst anchor} {
    global block row_cells
    set spot [free_spot_near $block $anchor [[$inst getMaster] getWidth] 200]
    if {$spot eq ""} {
        error "track_drop: no free place near [plain_name $anchor]"
    }
    lassign $spot x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set box [$inst getBBox]
    lappend row_cells([$box yMin]) [list [$box xMin] [$box xMax] [$inst getName]]
}

proc tie_net {pin} {
    global block pulse tie site_width row_cells
    if {![info exists tie]} {
        set master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
        set tie [odb::dbInst_create $block $master track_drop_mend_tie]
        set spot [free_spot_near $block $pulse [expr {[$master getWidth] + 2 * $site_width}] 200]
        if {$spot eq ""} {
            error "track_drop: no free place near [plain_name $pulse]"
        }
        lassign $spot x y orient
        $tie setOrient $orient
        $tie setLocation [expr {$x + $site_width}] $y
        $tie setPlacementStatus PLACED
        set box [$tie getBBox]
        lappend row_cells([$box yMin]) [list [expr {[$box xMin] - $site_width}] [expr {[$box xMax] + $site_width}] [$tie getName]]
    }
    set iterm [$tie findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block track_drop_mend_[string tolower $pin]]
    }
    return [$iterm getNet]
}

proc copy_gate {inst} {
    global block copy_net run_parity path_gate mend_names copies
    set name [$inst getName]
    if {[info exists copy_net($name)]} {
        return $copy_net($name)
    }
    set master [$inst getMaster]
    set copy [odb::dbInst_create $block $master track_drop_mend_$copies]
    set net [odb::dbNet_create $block track_drop_mend_net_$copies]
    incr copies
    place_beside $copy $inst
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set input [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            [$copy findITerm $pin] connect $net
            continue
        }
        if {![$iterm isInputSignal] || $input eq "NULL"} {
            continue
        }
        if {[info exists run_parity([$input getName])]} {
            set input [tie_net [expr {$run_parity([$input getName]) == 0 ? "HI" : "LO"}]]
        } else {
            lassign [net_driver $input] kind driver
            if {$kind eq "cell" && [info exists path_gate([[$driver getInst] getName])]
                    && $path_gate([[$driver getInst] getName])} {
                set input [copy_gate [$driver getInst]]
            } else {
                lappend mend_names [$input getName]
            }
        }
        [$copy findITerm $pin] connect $input
    }
    set copy_net($name) $net
    return $net
}

lassign [net_driver $frozen_net] kind driver
set mended_net [copy_gate [$driver getInst]]
$pulse_input disconnect
$pulse_input connect $mended_net
global_connect

# DEAD GATES
# Frozen gates of the path that now drive nothing are removed, and their
# input nets lose a pin.
set removed 0
set candidates [list [$driver getInst]]
while {[llength $candidates] > 0} {
    set candidates [lassign $candidates inst]
    if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
        continue
    }
    set output [output_iterm $inst]
    if {$output eq "NULL"} {
        continue
    }
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set input [$iterm getNet]
            lappend mend_names [$input getName]
            lassign [net_driver $input] kind input_driver
            if {$kind eq "cell"} {
                lappend candidates [$input_driver getInst]
            }
        }
    }
    set row [[$inst getBBox] yMin]
    set row_cells($row) [lsearch -all -inline -not -index 2 -exact $row_cells($row) [$inst getName]]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
    incr removed
}
set mend_nets {}
foreach name [lsort -unique $mend_names] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        lappend mend_nets $net
    }
}
puts "track_drop: [plain_name $pulse]/D takes $copies copied gates with run tied high,\
    $removed frozen gates removed, [llength $mend_nets] nets to route again"
