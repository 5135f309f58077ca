# PARASITICS
# The layout is read from its DEF with the corner file's technology LEF
# (the release's keeps the kit's via resistances), and each corner is
# extracted with the rules for its own wire load.
set build_dir $::env(BUILD_DIR)
set release_dir $::env(ECO_KIT)
source $release_dir/corners.tcl
set kit $::env(PDK_ROOT)/sky130A/libs.ref

read_lef $release_tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    read_lef $build_dir/kit/$sram.lef
}
read_def $::env(EXTRACT_DEF)

define_process_corner -ext_model_index 0 release
foreach corner {slow fast} {
    extract_parasitics -ext_model_file [dict get $release_corners $corner rules]
    write_spef $::env(EXTRACT_OUT)_$corner.spef
}
