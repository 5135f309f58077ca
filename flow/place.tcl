set from_stage scan_stitch
source [file dirname [info script]]/load.tcl

# GLOBAL PLACEMENT
# Below the 55% of the floorplan rule the density target keeps cells
# spread over the band and the strips rather than packed at the pins.
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
set_dont_use {*mux4* *probe* *lpflow*}
global_placement -timing_driven -density 0.6 {*}$::env(GLOBAL_PLACEMENT_ARGS)

# DESIGN REPAIR
# Ports keep their own drivers from the block around it, so no port buffers.
estimate_parasitics -placement
repair_design

# LEGALIZATION
# conb_1 beside some cells breaks npc.2, so it gets a site of room each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
improve_placement
check_placement

write_db $build_dir/place/btag.odb
write_def $build_dir/place/btag.def
