# Run as: klayout -zz -r stream_gds.py -rd def=DEF -rd gds=OUT -rd map=MAP
#   -rd lefs="TECH.lef CELLS.lef ..." -rd cells="CELLS.gds ..."
import sys

import pya

DRAWING = 20
PIN = 16
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}


def fail(message):
    print(f"stream_gds: {message}")
    sys.exit(1)


def main(arguments):
    missing = [name for name in ("def", "gds", "map", "lefs", "cells") if not arguments.get(name)]
    if missing:
        fail(f"missing -rd {', '.join(missing)}")

    # READER
    # Every LEF is named by its full path, since a technology file would look
    # for them beside the DEF and drop the vias with a warning only. Each
    # macro takes its layout from the kit's GDS by name, because the
    # memories' LEFs name no FOREIGN cell.
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.dbu = 0.001
    config.map_file = arguments["map"]
    config.read_lef_with_def = False
    config.lef_files = arguments["lefs"].split()
    config.macro_layout_files = arguments["cells"].split()
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False

    layout = pya.Layout()
    layout.read(arguments["def"], options)
    top = layout.top_cell()
    if top is None:
        fail("the DEF gave no top cell")

    # MISSING LAYOUTS
    # A placed cell that is still empty had no layout in the GDS files.
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.cell_index() != top.cell_index() and cell.is_empty())
    if empty:
        fail(f"{len(empty)} cells without layout, such as {', '.join(empty[:5])}")

    # MIRRORED MEMORIES
    # The reader mirrors a memory taken from its GDS about its origin, not
    # about its outline, so a flipped memory lands one height below its DEF
    # place. A DEF place is the lower left corner of the placed outline, and
    # every memory is moved back to it.
    memories = [cell.name for cell in layout.each_cell() if cell.name.startswith("sky130_sram_")]
    moved = 0
    for inst in list(top.each_inst()):
        if inst.cell.name not in memories:
            continue
        box = inst.dbbox()
        place = inst.dcplx_trans.disp
        if abs(box.left - place.x) > 1e-4 or abs(box.bottom - place.y) > 1e-4:
            shift = pya.DCplxTrans(place.x - box.left, place.y - box.bottom)
            inst.transform(shift)
            moved += 1
    print(f"stream_gds: {moved} mirrored memories moved onto their DEF places")

    # PINS
    # The block's pin shapes must be metal too, or a wire of the level above
    # can end on a shape that the decks do not count. What lies on the pin
    # datatype alone is copied to the drawing datatype.
    for name, number in METALS.items():
        pin_layer = layout.find_layer(number, PIN)
        if pin_layer is None:
            continue
        drawing_layer = layout.layer(number, DRAWING)
        pins = pya.Region(top.shapes(pin_layer))
        uncovered = pins - pya.Region(top.shapes(drawing_layer))
        if not uncovered.is_empty():
            top.shapes(drawing_layer).insert(uncovered)
            print(f"stream_gds: {uncovered.count()} {name} pin shapes copied to the drawing datatype")

    layout.write(arguments["gds"])
    print(f"stream_gds: wrote {arguments['gds']}, top cell {top.name}, {len(list(top.each_inst()))} instances")


main({name: globals().get(name) for name in ("def", "gds", "map", "lefs", "cells")})
