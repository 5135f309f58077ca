source [file dirname [info script]]/load.tcl

# DESIGN
# The cells' LEF is a run-time copy in which the diode has no gate area, as
# in the views that sign-off reads. The platform's own copy of those views
# splits some pins into li1 and met1 ports, which the router joins in loops.
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $build_dir/kit/sky130_fd_sc_hd.lef
foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    read_lef $build_dir/kit/$sram.lef
}
read_verilog $::env(NETLIST)
link_design btag
read_sdc $::env(SDC_FILE)

# OUTLINE
# Near 1.6:1 (see the specification, Floorplan). The order unit with
# headroom needs about 0.28 mm2 more in the band west of the clusterer's
# column than the old one. In run 23's outline made 101 um taller it filled
# that part of the band to the placement density and spilled 1,123 of
# its flip-flops through the side gaps into the edge channels and the
# strip's south end, whose wires overflowed the gaps (trial L3). The die is
# 253 um wider: the buffer columns and the clusterer's column keep their
# places from the east edge, so the width goes to the band west of the
# column, whose units then fill 45% of it (trial L6).
set die_width 3539.48
set die_height 2154.24
set core_margin_x 2.76   ;# six sites
set core_margin_y 2.72   ;# one row
initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
        [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
make_tracks
set_routing_layers -signal met1-met4 -clock met3-met4

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# MACRO QUERY
# Memories are told apart by master and by the instance path of their
# wrapper; a pattern that finds the wrong count stops the floorplan.
proc find_srams {block master patterns count} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match -nocase $pattern $name]} {
                lappend found $name
                break
            }
        }
    }
    set found [lsort -dictionary $found]
    if {[llength $found] != $count} {
        error "floorplan: $count instances of $master matching {$patterns} expected, found [llength $found]: $found"
    }
    return $found
}

set cal_master sky130_sram_2kbyte_1rw1r_32x512_8
set buf_master sky130_sram_1kbyte_1rw1r_32x256_8
set cal [find_srams $block $cal_master {*} 4]
set tb [find_srams $block $buf_master {*trk* *tb*} 4]
set cb [find_srams $block $buf_master {*cand* *cb*} 2]
set sl [find_srams $block $buf_master {*status* *log* *sl*} 2]
set claimed [lsort -unique [concat $tb $cb $sl]]
if {[llength $claimed] != 8} {
    error "floorplan: buffer memories claimed twice or missed: $tb / $cb / $sl"
}

# MACRO PLACEMENT RULES
# Memory top edges sit 0.8 um above a multiple of 6.9 um, where columns of
# these macros were seen to route; other offsets overflowed at their pins.
set sram_grid 6.9
set sram_grid_offset 0.8
set site_width 0.46
set halo 10.0
set edge_channel 40.0
set macro_gap 50.0
set tap_min_row 14.0

proc snap_top {top direction} {
    global sram_grid sram_grid_offset
    set steps [expr {($top - $sram_grid_offset) / $sram_grid}]
    switch -- $direction {
        up { set steps [expr {ceil($steps - 1e-6)}] }
        down { set steps [expr {floor($steps + 1e-6)}] }
        default { set steps [expr {round($steps)}] }
    }
    return [expr {$steps * $sram_grid + $sram_grid_offset}]
}

proc snap_site {x direction} {
    global core_x0 site_width
    set sites [expr {($x - $core_x0) / $site_width}]
    set sites [expr {$direction eq "up" ? ceil($sites - 1e-6) : floor($sites + 1e-6)}]
    return [expr {$core_x0 + $sites * $site_width}]
}

# Rows narrower than the tap distance beside a macro get no tap, so such a
# macro goes flush with the core edge instead.
proc place_sram {name x y orientation} {
    global block core_x0 core_y0 core_x1 core_y1 halo tap_min_row
    set master [[$block findInst $name] getMaster]
    set dbu [$block getDbUnitsPerMicron]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {$x - $core_x0 < $tap_min_row + $halo} { set x $core_x0 }
    if {$core_x1 - ($x + $width) < $tap_min_row + $halo} { set x [expr {$core_x1 - $width}] }
    if {$y - $core_y0 < $tap_min_row + $halo} { set y $core_y0 }
    if {$core_y1 - ($y + $height) < $tap_min_row + $halo} { set y [expr {$core_y1 - $height}] }
    set x [expr {round($x * 200) / 200.0}]
    set y [expr {round($y * 200) / 200.0}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-40s %-4s x %9.3f .. %9.3f  y %9.3f .. %9.3f" \
        $name $orientation $x [expr {$x + $width}] $y [expr {$y + $height}]]
    return [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}

set cal_width [expr {[[[$block findInst [lindex $cal 0]] getMaster] getWidth] / double($dbu)}]
set cal_height [expr {[[[$block findInst [lindex $cal 0]] getMaster] getHeight] / double($dbu)}]
set buf_width [expr {[[[$block findInst [lindex $tb 0]] getMaster] getWidth] / double($dbu)}]
set buf_height [expr {[[[$block findInst [lindex $tb 0]] getMaster] getHeight] / double($dbu)}]

# CALIBRATION ROWS
# CAL0 and CAL1 face the band with port 0 (R0), CAL2 and CAL3 are mirrored
# so that their port 0 faces it too. Port 1 reads into the edge channel.
set north_top [snap_top [expr {$core_y1 - $edge_channel}] down]
set south_top [snap_top [expr {$core_y0 + $edge_channel + $cal_height}] up]
set cal_x [snap_site [expr {$core_x0 + $macro_gap}] up]
set box(cal0) [place_sram [lindex $cal 0] $cal_x [expr {$north_top - $cal_height}] R0]
set box(cal2) [place_sram [lindex $cal 2] $cal_x [expr {$south_top - $cal_height}] MX]
set cal_x [snap_site [expr {$cal_x + $cal_width + $macro_gap}] up]
set box(cal1) [place_sram [lindex $cal 1] $cal_x [expr {$north_top - $cal_height}] R0]
set box(cal3) [place_sram [lindex $cal 3] $cal_x [expr {$south_top - $cal_height}] MX]
set band_x1 [expr {$cal_x + $cal_width + $macro_gap}]
set band_y0 [lindex $box(cal2) 3]
set band_y1 [lindex $box(cal0) 1]

# BUFFER COLUMNS
# Each column stacks four macros as R0, MX, R0, MX from the south, so the
# read ports (top edge in R0) of each pair share one channel and the write
# ports of the middle pair another. The candidate buffer and log column lies
# west, beside the clusterer that writes it, and the track buffer column
# east, beside the candidate strip, so that each column's channels carry
# only its own pins.
# Both orders gave alike congestion at the channel mouths at the first
# placement, but with the track column west the matcher's output paths
# missed by 0.9 to 2.2 ns.
set column_order {cb tb}
set column(tb) [list tb0 [lindex $tb 0] tb1 [lindex $tb 1] tb2 [lindex $tb 2] tb3 [lindex $tb 3]]
set column(cb) [list sl0 [lindex $sl 0] sl1 [lindex $sl 1] cb0 [lindex $cb 0] cb1 [lindex $cb 1]]
set candidate_strip $macro_gap

# CHANNELS FROM PINS
# A channel needs one horizontal track for every connected pin on the macro
# edges that face it, and a read channel also rows for the capture
# registers. Horizontal tracks are met3 at 0.68 um and the part of met1 at
# 0.34 um that the router leaves to wires. An end channel keeps the halo and
# 14 um of rows, which still get taps.
set tracks_per_um [expr {1.0 / 0.68 + 0.55 / 0.34}]
set row_height 2.72
set capture_rows 3
proc edge_pins {names edge} {
    global block
    set count 0
    foreach name $names {
        set inst [$block findInst $name]
        set height [[$inst getMaster] getHeight]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}
                || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
                continue
            }
            set box [[$iterm getMTerm] getBBox]
            if {($edge eq "bottom" && [$box yMin] == 0) || ($edge eq "top" && [$box yMax] == $height)} {
                incr count
            }
        }
    }
    return $count
}

proc column_channels {names} {
    global tracks_per_um row_height capture_rows halo tap_min_row
    lassign $names first second third fourth
    set read_pair [expr {max([edge_pins [list $first $second] top], [edge_pins [list $third $fourth] top])}]
    set write_pair [edge_pins [list $second $third] bottom]
    set write_end [expr {max([edge_pins [list $first] bottom], [edge_pins [list $fourth] bottom])}]
    set read_need [expr {max($read_pair / $tracks_per_um, 2 * $halo) + $capture_rows * $row_height}]
    set write_need [expr {max($write_pair / $tracks_per_um, 2 * $halo)}]
    set end_need [expr {max($write_end / $tracks_per_um, $halo + $tap_min_row)}]
    return [list $end_need $read_need $write_need $read_need $end_need \
        [list $write_end $read_pair $write_pair]]
}

# The height left over by the macros goes to the channels in proportion to
# what each needs, and the tops then step to the memory grid. Both columns
# take the larger need of each channel, so that their channels line up.
proc stack_column {side names needs} {
    global box block column_x core_y0 core_y1 buf_height sram_grid
    set spare [expr {$core_y1 - $core_y0 - 4 * $buf_height}]
    set total [expr {[tcl::mathop::+ {*}$needs]}]
    if {$spare < $total} {
        error "floorplan: $side column needs [format %.1f $total] um of channels, [format %.1f $spare] are left"
    }
    set scale [expr {$spare / $total}]
    set ideal $core_y0
    set previous $core_y0
    set level 0
    foreach {role name} $names orientation {R0 MX R0 MX} {
        set ideal [expr {$ideal + [lindex $needs $level] * $scale + $buf_height}]
        set top [snap_top $ideal near]
        if {$top - $buf_height - $previous < [lindex $needs $level] - 1e-6} {
            set top [expr {$top + $sram_grid}]
        }
        set box($role) [place_sram $name $column_x($side) [expr {$top - $buf_height}] $orientation]
        set previous $top
        incr level
    }
    set north_end [expr {$core_y1 - $top}]
    if {$north_end < [lindex $needs 4] - 1e-6} {
        error "floorplan: $side column leaves [format %.1f $north_end] um at the north end, [format %.1f [lindex $needs 4]] needed"
    }
    puts [format "floorplan: %s column, channel targets %s um" $side \
        [lmap need $needs {format %.1f [expr {$need * $scale}]}]]
}

# CLUSTER STRIP
# The band's east edge opens into a strip of the whole core height, so
# that the clusterer is not walled in by the buffer column. Routing out of
# the band through that column's channels overflowed with the order unit at
# eight hits a cycle (runs O2, O3a, O3b). The matcher strip keeps room for
# the matcher at about 60% density; narrower, the matcher spilled across
# the columns (runs F1, F1B).
set matcher_strip 350.0
set column_x(east) [snap_site [expr {$core_x1 - $candidate_strip - $buf_width}] down]
set column_x(west) [snap_site [expr {$column_x(east) - $matcher_strip - $buf_width}] down]
set strip_x0 $band_x1
set strip_x1 $column_x(west)
set needs {0 0 0 0 0}
foreach key $column_order {
    set channels [column_channels [dict values $column($key)]]
    puts "floorplan: $key column, pins [lindex $channels end] on the end, read and write channels"
    set needs [lmap need $needs channel [lrange $channels 0 4] {expr {max($need, $channel)}}]
}
foreach side {west east} key $column_order {
    stack_column $side $column($key) $needs
}
set matcher_x0 [expr {$column_x(west) + $buf_width}]
set matcher_x1 $column_x(east)

# HALOS AND CHANNEL MOUTHS
# The halo is routing-only space for the pins. The channels stay placeable
# for the capture registers, but their mouths get soft blockages, since
# global placement would otherwise fill them and the wires into the channel
# then overflow there.
set mouth 25.0
proc soft_blockage {x0 y0 x1 y1} {
    global block
    set dbu [$block getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
}

# Two macros form a channel where they face each other across less than
# twice the macro gap; each end of it is a mouth.
set roles [lsort [array names box]]
foreach first $roles {
    lassign $box($first) ax0 ay0 ax1 ay1
    foreach second $roles {
        lassign $box($second) bx0 by0 bx1 by1
        if {min($ax1, $bx1) > max($ax0, $bx0) && $by0 > $ay1 && $by0 - $ay1 <= 2 * $macro_gap} {
            set x0 [expr {max($ax0, $bx0)}]
            set x1 [expr {min($ax1, $bx1)}]
            soft_blockage $x0 [expr {$ay1 + $halo}] [expr {$x0 + $mouth}] [expr {$by0 - $halo}]
            soft_blockage [expr {$x1 - $mouth}] [expr {$ay1 + $halo}] $x1 [expr {$by0 - $halo}]
        }
        if {min($ay1, $by1) > max($ay0, $by0) && $bx0 > $ax1 && $bx0 - $ax1 <= 2 * $macro_gap} {
            set y0 [expr {max($ay0, $by0)}]
            set y1 [expr {min($ay1, $by1)}]
            soft_blockage [expr {$ax1 + $halo}] $y0 [expr {$bx0 - $halo}] [expr {$y0 + $mouth}]
            soft_blockage [expr {$ax1 + $halo}] [expr {$y1 - $mouth}] [expr {$bx0 - $halo}] $y1
        }
    }
}

# EDGE CHANNELS
# The edge channels north of CAL0 and CAL1 and south of CAL2 and CAL3 are
# placeable only for the port 1 capture rows. The band reaches them through
# the 50 um side gaps alone, so the flip-flops that spilled there in trial
# L3 pulled their wires through those gaps, 669 nets across 373 tracks west
# of CAL0.
set capture_depth [expr {$halo + $capture_rows * $row_height}]
soft_blockage $core_x0 [expr {[lindex $box(cal0) 3] + $capture_depth}] $band_x1 $core_y1
soft_blockage $core_x0 $core_y0 $band_x1 [expr {[lindex $box(cal2) 1] - $capture_depth}]

# ROWS AND TAPS
# Taps every 14 um keep each cell within the kit's 15 um of a tap.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $halo -halo_width_y $halo

# GAP BETWEEN CAL2 AND CAL3
# Global placement filled this gap with 374 cells (capture registers, table
# read gates and repair buffers), whose wires overflowed its mouth at the
# band's south edge, 27 to 29 tracks of 19, so that the second global route
# sent short nets round CAL2 (0.42 pF on one of them, trial L6). A hard
# blockage keeps the gap for the memories' pin wires. Its rows and taps go
# too, since a fixed tap under a hard blockage fails the placement check.
# That takes every row piece between the two memories' halos, also those
# below and above the memories, which get no taps because they lie within
# the halos' height: a repair buffer in one of them lay over 15 um from a
# tap. A piece counts when it starts below the top of the halo above CAL2,
# since the last one reaches past it (run 25). The north gap, between CAL0
# and CAL1, keeps its rows.
# Of the other side gaps only the space east of CAL3 overflowed, at the
# memory's corner, and it opens into the strip rather than a closed channel.
set gap_x0 [expr {round([lindex $box(cal2) 2] * $dbu)}]
set gap_x1 [expr {round([lindex $box(cal3) 0] * $dbu)}]
set gap_y0 [expr {round([lindex $box(cal2) 1] * $dbu)}]
set gap_y1 [expr {round([lindex $box(cal2) 3] * $dbu)}]
set gap_top [expr {$gap_y1 + round($halo * $dbu)}]
set gap_rows 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] >= $gap_x0 && [$row_box xMax] <= $gap_x1 && [$row_box yMin] < $gap_top} {
        set gap_y0 [expr {min($gap_y0, [$row_box yMin])}]
        set gap_y1 [expr {max($gap_y1, [$row_box yMax])}]
        odb::dbRow_destroy $row
        incr gap_rows
    }
}
set gap_taps 0
foreach inst [$block getInsts] {
    set inst_box [$inst getBBox]
    if {[string match *tapvpwrvgnd* [[$inst getMaster] getName]] && [$inst_box xMin] >= $gap_x0 && [$inst_box xMax] <= $gap_x1
            && [$inst_box yMax] > $gap_y0 && [$inst_box yMin] < $gap_y1} {
        odb::dbInst_destroy $inst
        incr gap_taps
    }
}
odb::dbBlockage_create $block $gap_x0 $gap_y0 $gap_x1 $gap_y1
puts "floorplan: gap between CAL2 and CAL3 blocked, $gap_rows rows and $gap_taps taps removed"

# PINS
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

proc octant_ports {octants} {
    set names {}
    foreach k $octants {
        lappend names "hit_valid\[$k\]"
        for {set bit [expr {32 * $k}]} {$bit < 32 * $k + 32} {incr bit} {
            lappend names "hit_data\[$bit\]"
        }
    }
    return $names
}

set band_middle [expr {($band_y0 + $band_y1) / 2.0}]
set track_span 90.0
set hit_north_y0 [expr {$band_middle + $track_span / 2.0}]
set hit_south_y1 [expr {$band_middle - $track_span / 2.0}]
set die_middle [expr {$die_width / 2.0}]
set_io_pin_constraint -pin_names [octant_ports {0 1 2 3}] \
    -region left:[expr {int($hit_north_y0)}]-[expr {int($band_y1)}]
set_io_pin_constraint -pin_names [port_names {trk_*}] \
    -region left:[expr {int($hit_south_y1)}]-[expr {int($hit_north_y0)}]
set_io_pin_constraint -pin_names [octant_ports {4 5 6 7}] \
    -region left:[expr {int($band_y0)}]-[expr {int($hit_south_y1)}]
set_io_pin_constraint -pin_names [port_names {cand_*}] \
    -region right:[expr {int([lindex $box(tb0) 3])}]-[expr {int([lindex $box(tb3) 1])}]
set_io_pin_constraint -pin_names {core_clk core_rst_n} \
    -region bottom:[expr {int($die_middle - 30)}]-[expr {int($die_middle + 30)}]
# The bus pins start past the gap east of CAL3, which carries that
# memory's control pins and the core clock, and end at the matcher strip,
# near the log memories and the register block.
set_io_pin_constraint -pin_names [port_names {ahb_* fab_*}] \
    -region bottom:[expr {int($band_x1 + $macro_gap)}]-[expr {int($matcher_x1)}]
set_io_pin_constraint -pin_names [port_names {test_mode scan_*}] \
    -region bottom:20-[expr {int($die_middle - 40)}]
place_pins -hor_layers met3 -ver_layers met2

# FLOORPLAN RECORD
set record [open $build_dir/floorplan/macros.txt w]
foreach key [lsort [array names box]] {
    puts $record "$key $box($key)"
}
puts $record "band $core_x0 $band_y0 $band_x1 $band_y1"
puts $record "matcher $matcher_x0 $core_y0 $matcher_x1 $core_y1"
puts $record "strip $strip_x0 $core_y0 $strip_x1 $core_y1"
close $record

write_db $build_dir/floorplan/btag.odb
write_def $build_dir/floorplan/btag.def
