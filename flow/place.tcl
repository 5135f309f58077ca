set from_stage scan_stitch
source [file dirname [info script]]/load.tcl

# WIRES AND CELLS
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
set_dont_use {*mux4* *probe* *lpflow* sky130_fd_sc_hd__and2_0}

# NPC SPACING
# and2_0 has a 0.16 um notch in its NPC layer at its left edge. Beside any
# cell whose NPC reaches its own edge (o21ai_0, the decaps and others) that
# gap breaks npc.2, and fill cannot be kept away from it. Every and2_0
# becomes an and2_1, which has the same footprint and pins.
foreach cell [get_cells -quiet -filter "ref_name == sky130_fd_sc_hd__and2_0" *] {
    replace_cell $cell sky130_fd_sc_hd__and2_1
}

# GLOBAL PLACEMENT
# Below the 55% of the floorplan rule the density target keeps cells
# spread over the band and the strips rather than packed at the pins.
global_placement -timing_driven -density 0.6 {*}$::env(GLOBAL_PLACEMENT_ARGS)

# CLUSTERER AND BAND REGIONS
# The repairs and the clock tree add buffers that belong to no group, and a
# region would push them out of the column, so the regions end with the
# global placement.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    if {[string match cluster_* [$region getName]] || [string match band* [$region getName]]} {
        foreach group [$region getGroups] {
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
    }
}

# RESET DISTRIBUTION
# The synchronized core reset gets a placed buffer tree before repair, so
# that its recovery paths are short everywhere on the die.
source [file dirname [info script]]/reset_tree.tcl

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
