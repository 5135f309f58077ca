# Run as: klayout -zz -r stream_gds.py -rd def=DEF -rd gds=OUT -rd map=MAP
#   -rd lefs="TECH.lef CELLS.lef ..." -rd cells="CELLS.gds ..."
import re
import sys

import pya

DRAWING = 20
PIN = 16
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}


def fail(message):
    print(f"stream_gds: {message}")
    sys.exit(1)


def memory_places(def_path):
    """Lower left corners (um) of the memories placed in the DEF."""
    units = None
    places = set()
    with open(def_path) as channel:
        for line in channel:
            if units is None:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            match = re.match(r"\s*-\s+\S+\s+(sky130_sram_\w+)\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places.add((round(int(match.group(2)) / units, 3), round(int(match.group(3)) / units, 3)))
            if line.startswith("END COMPONENTS"):
                break
    if units is None or not places:
        fail(f"no memory places in {def_path}")
    return places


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

    # MEMORY PLACES
    # A DEF place is the lower left corner of the placed outline. Some
    # versions of the reader mirror a memory taken from its GDS about its
    # origin, not about its outline, so that a flipped memory lands one
    # height below its place; the version of run 23 placed it right. Each
    # memory's outline is therefore held to its place in the DEF, moved
    # there where it lies one height off, and any other offset fails.
    places = memory_places(arguments["def"])
    memories = [cell.name for cell in layout.each_cell() if cell.name.startswith("sky130_sram_")]
    moved = 0
    placed = 0
    for inst in list(top.each_inst()):
        if inst.cell.name not in memories:
            continue
        placed += 1
        box = inst.dbbox()
        corner = (round(box.left, 3), round(box.bottom, 3))
        if corner in places:
            continue
        height = box.top - box.bottom
        below = (corner[0], round(box.bottom + height, 3))
        if below in places:
            inst.transform(pya.DCplxTrans(0, height))
            moved += 1
            continue
        fail(f"a {inst.cell.name} lies at ({corner[0]}, {corner[1]}), at no memory place of the DEF")
    if placed != len(places):
        fail(f"{placed} memories in the layout, {len(places)} in the DEF")
    print(f"stream_gds: {placed} memories on their DEF places, {moved} moved up by their height")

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
