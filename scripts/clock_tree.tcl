set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set_thread_count $::env(THREADS)

# LIBRARIES
# The memories have a typical view only, which every corner reads.
set corner_library [dict create slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95]
set corner_rules [dict create slow max typical nom fast min]
if {![dict exists $corner_library $corner]} {
    error "clock_tree: unknown corner $corner"
}
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__[dict get $corner_library $corner].lib
foreach library $::env(CLOCK_SRAM_LIBS) {
    read_liberty $library
}

# LAYOUT
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach lef $::env(CLOCK_SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(CLOCK_DEF)

# PARASITICS
# A routed layout is extracted with the kit's rules for the corner. Placement
# estimates serve only to look at a tree before routing, and say so.
set parasitics $::env(CLOCK_PARASITICS)
set routed_clock_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        incr routed_clock_nets
    }
}
if {$parasitics eq "extracted"} {
    if {$routed_clock_nets == 0} {
        error "clock_tree: $::env(CLOCK_DEF) has no routed clock net to extract"
    }
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file \
        $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $corner_rules $corner].calibre

    # The extractor keeps its result in the database and does not annotate
    # the timer, which then saw pin loads alone (about half the latency). The
    # result is written out and read back as SPEF.
    set channel [file tempfile spef_file clock_tree.spef]
    close $channel
    write_spef $spef_file
    read_spef $spef_file
    file delete $spef_file
} elseif {$parasitics eq "estimated"} {
    set_wire_rc -signal -layer met2
    set_wire_rc -clock -layer met4
    estimate_parasitics -placement
} else {
    error "clock_tree: parasitics must be extracted or estimated, not $parasitics"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# SINKS
# Register clock pins and the memories' clk0 and clk1 pins, grouped by the
# clock that reaches them. Arrivals are the late rising-edge arrivals, taken
# from the clock's own edge.
set memory_pins {}
foreach cell [get_cells -filter "ref_name =~ sky130_sram_*" *] {
    foreach pin [get_pins -of_objects $cell -filter "name =~ clk*"] {
        lappend memory_pins $pin
    }
}
if {[llength $memory_pins] == 0} {
    error "clock_tree: no memory clock pin found"
}
set register_pins [all_registers -clock_pins -edge_triggered]

set faults {}
set rows {}
foreach {kind pins} [list memory $memory_pins register $register_pins] {
    foreach pin $pins {
        set name [get_full_name $pin]
        if {$kind eq "register" && [string match sky130_sram_* [get_property [$pin instance] ref_name]]} {
            continue
        }
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            lappend faults "$name is reached by [llength $clocks] clocks"
            continue
        }
        set vertex [lindex [$pin vertices] 0]
        set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
        if {$path eq "NULL" || $path eq ""} {
            lappend faults "$name has no rising clock arrival"
            continue
        }
        set arrival [expr {([$path arrival] - [[$path start_path] arrival]) * 1e9}]
        set slew [expr {[sta::Vertex_slew $vertex rise max] * 1e9}]
        lappend rows [list [get_name [lindex $clocks 0]] $kind $name $arrival $slew]
    }
}

# ARRIVALS
puts "clock_tree: mode $mode, corner $corner ([dict get $corner_library $corner]), parasitics $parasitics"
puts [format "%-9s %-9s %6s %8s %8s %8s %8s %9s" clock sinks count "min ns" "mean ns" "max ns" "skew ns" "slew ns"]
set sums [dict create]
set clock_names {}
foreach clock [all_clocks] {
    lappend clock_names [get_name $clock]
}
foreach clock [lsort $clock_names] {
    foreach kind {register memory} {
        set arrivals {}
        set slews {}
        foreach row $rows {
            if {[lindex $row 0] eq $clock && [lindex $row 1] eq $kind} {
                lappend arrivals [lindex $row 3]
                lappend slews [lindex $row 4]
            }
        }
        if {[llength $arrivals] == 0} {
            if {$kind eq "register"} {
                lappend faults "$clock reaches no register"
            }
            continue
        }
        set arrivals [lsort -real $arrivals]
        set total 0.0
        foreach arrival $arrivals {
            set total [expr {$total + $arrival}]
        }
        set mean [expr {$total / [llength $arrivals]}]
        dict set sums $clock $kind $mean
        puts [format "%-9s %-9s %6d %8.3f %8.3f %8.3f %8.3f %9.3f" $clock $kind [llength $arrivals] \
            [lindex $arrivals 0] $mean [lindex $arrivals end] \
            [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] [tcl::mathfunc::max {*}$slews]]
    }
}

# SKEW
# Skew is taken over every register and memory clock pin of a clock. The
# bound is the specification's, at every corner and in both modes.
set skew_limit 0.5
set skew_misses {}
foreach clock [lsort $clock_names] {
    set arrivals {}
    foreach row $rows {
        if {[lindex $row 0] eq $clock} {
            lappend arrivals [lindex $row 3]
        }
    }
    if {[llength $arrivals] == 0} {
        continue
    }
    set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    puts [format "skew: %s %.3f ns over %d register and memory clock pins, limit %.3f ns" \
        $clock $skew [llength $arrivals] $skew_limit]
    if {$skew > $skew_limit} {
        lappend skew_misses [format "%s skew %.3f ns over the limit of %.3f ns" $clock $skew $skew_limit]
    }
}

# The memories' read data has half a cycle, so each memory clock pin is
# listed against the mean arrival at the registers of its clock.
puts [format "%-40s %-9s %10s %12s" "memory clock pin" clock "arrival ns" "offset ns"]
foreach row [lsort -index 2 $rows] {
    lassign $row clock kind name arrival
    if {$kind ne "memory"} {
        continue
    }
    if {![dict exists $sums $clock register]} {
        continue
    }
    set offset [expr {$arrival - [dict get $sums $clock register]}]
    puts [format "%-40s %-9s %10.3f %12.3f" $name $clock $arrival $offset]
}

# CLOCK-PATH SLEW
# A limit set with set_max_transition -clock_path holds every pin of the
# clock nets, from the port through buffers and gates to the sinks.
set limits {}
set sdc_files [list $::env(CLOCK_SDC)]
for {set index 0} {$index < [llength $sdc_files]} {incr index} {
    set file [lindex $sdc_files $index]
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach {line source} [regexp -all -inline -line {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]} $text] {
        lappend sdc_files [file join [file dirname $file] $source]
    }
    foreach line [regexp -all -inline -line {^\s*set_max_transition\s.*-clock_path.*$} $text] {
        if {![regexp {set_max_transition\s+([\d.]+)\s+-clock_path\s+\[get_clocks\s+\{?([\w ]+)\}?\]} $line -> value clocks]} {
            error "clock_tree: cannot read the clock-path limit in $file: $line"
        }
        foreach clock $clocks {
            lappend limits $clock $value
        }
    }
}
if {[llength $limits] == 0} {
    puts "clock-path slew: the constraints set no -clock_path limit, so none is checked"
} else {
    set checked 0
    foreach clock_net [sta::find_all_clk_nets] {
        set net [get_nets -quiet [$clock_net getName]]
        if {[llength $net] != 1} {
            lappend faults "clock-path slew: clock net [$clock_net getName] not found by the timer"
            continue
        }
        foreach pin [get_pins -of_objects $net] {
            set vertex [lindex [$pin vertices] end]
            set slew [expr {max([sta::Vertex_slew $vertex rise max], [sta::Vertex_slew $vertex fall max]) * 1e9}]
            foreach clock [get_property $pin clocks] {
                set name [get_name $clock]
                if {[dict exists $limits $name]} {
                    incr checked
                    if {$slew > [dict get $limits $name]} {
                        lappend faults [format "clock-path slew %.3f ns at %s over the %s limit of %s ns" \
                            $slew [get_full_name $pin] $name [dict get $limits $name]]
                    }
                }
            }
        }
    }
    if {$checked == 0} {
        lappend faults "clock-path slew: no clock pin was found to check"
    }
    puts "clock-path slew: $checked clock-tree pins checked against [dict keys $limits]"
}

# PENDING ROWS
# A skew over the limit stays open only under the clock_skew row of the
# pending list, which states the figure and its cause; it is still printed
# with its figure, and the result is then OPEN, not PASS. Every other miss
# fails, and so does a skew miss with no row.
set pending_file $::env(CLOCK_PENDING)
if {![file readable $pending_file]} {
    error "clock_tree: cannot read the pending list $pending_file"
}
set channel [open $pending_file]
set pending_text [read $channel]
close $channel
set skew_listed [regexp -line {^clock_skew\s+\S} $pending_text]
set open_rows {}
foreach miss $skew_misses {
    if {$skew_listed} {
        lappend open_rows "$miss, under the clock_skew row"
    } else {
        lappend faults "$miss, and the pending list has no clock_skew row"
    }
}
if {$skew_listed && [llength $skew_misses] == 0} {
    puts "note: skew is met in mode $mode at corner $corner; the clock_skew row stands for the corners that miss"
}

# RESULT
foreach fault [lrange $faults 0 19] {
    puts "MISS $fault"
}
foreach row $open_rows {
    puts "PENDING $row"
}
if {[llength $faults] > 0} {
    puts "FAIL: clock tree, mode $mode, corner $corner: [llength $faults] misses"
    exit 1
}
if {[llength $open_rows] > 0} {
    puts "OPEN: clock tree, mode $mode, corner $corner: [llength $rows] clock pins reached, [llength $open_rows] miss under its pending row"
    exit 0
}
puts "PASS: clock tree, mode $mode, corner $corner: [llength $rows] clock pins reached"
