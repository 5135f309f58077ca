set kit $::env(PDK_ROOT)/sky130A/libs.ref
set build_dir $::env(BUILD_DIR)
set stage $::env(STAGE)
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1600}]

# LAYOUT
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    read_lef $build_dir/kit/$sram.lef
}
read_def $build_dir/$stage/btag.def

# PICTURE
# A placement shows cells, macros and the met5 straps, without the rails,
# the met4 straps and the taps, which would hide it at this scale. A routed
# layout shows the signal wires on met2 to met4 over the cells instead, and
# leaves out the supply nets and met1, whose short wires only grey the rows.
if {$stage eq "place"} {
    set hidden {
        Layers/li1 Layers/met1 Layers/met2 Layers/met3 Layers/met4 Layers/via Layers/via2
        Layers/via3 Layers/via4 Layers/mcon Nets/Power Nets/Ground
    }
} else {
    set hidden {
        Layers/li1 Layers/met1 Layers/met5 Layers/mcon Layers/via Layers/via4
        Nets/Power Nets/Ground
    }
}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -width $width {*}$options $build_dir/$stage/btag.png
