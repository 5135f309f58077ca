set from_stage scan_stitch
source [file dirname [info script]]/load.tcl

# GLOBAL PLACEMENT
# Below the 55% of the floorplan rule the density target keeps cells
# spread over the band and the strips rather than packed at the pins.
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
set_dont_use {*mux4* *probe* *lpflow*}
global_placement -timing_driven -density 0.6 -random_seed 1

# PORT BUFFERS
# Every port gets a buffer at its pin before the design repair, so that the
# repair sizes it with the rest and the wire to the logic is the buffer's.
buffer_ports -inputs -outputs

# DESIGN REPAIR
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
