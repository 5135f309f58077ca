#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

# RELEASE RULES
# Cells are banned by name pattern. Wire capacitance rises on the routing
# layers met1 to met4 only.
BANNED_PATTERNS = [
    re.compile(r"^sky130_fd_sc_hd__\w+_16$"),
    re.compile(r"^sky130_fd_sc_hd__mux4_\d+$"),
    re.compile(r"^sky130_fd_sc_hd__dlygate4sd1_1$"),
]
CAP_SCALE = 1.12
SCALED_LAYERS = ["met1", "met2", "met3", "met4"]

# The extraction rules number the layers from li1 upwards.
RULE_LAYER = {"li1": 1, "met1": 2, "met2": 3, "met3": 4, "met4": 5, "met5": 6}

CORNERS = {
    "slow": ("ss_100C_1v60", "max"),
    "typical": ("tt_025C_1v80", "nom"),
    "fast": ("ff_n40C_1v95", "min"),
}
SRAMS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]


def liberty_cells(path):
    text = path.read_text(errors="replace")
    names = re.findall(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text, re.M)
    if not names:
        sys.exit(f"{path}: no cell found")
    return names


def banned_cells(libraries):
    found = None
    for library in libraries:
        names = {name for name in liberty_cells(library) if any(p.search(name) for p in BANNED_PATTERNS)}
        if found is not None and names != found:
            sys.exit(f"{library}: banned cells differ from the other corners")
        found = names
    for pattern in BANNED_PATTERNS:
        if not any(pattern.search(name) for name in found):
            sys.exit(f"pattern {pattern.pattern} matches no cell of the kit")
    return sorted(found)


# TECHNOLOGY LEF
# CPERSQDIST is the area term and EDGECAPACITANCE the fringe term of each
# routing layer.
def scale_lef(source, target):
    layer = None
    scaled = {}
    lines = []
    for line in source.read_text().splitlines(keepends=True):
        start = re.match(r"^\s*LAYER\s+(\S+)\s*$", line)
        if start:
            layer = start[1]
        elif layer and re.match(rf"^\s*END\s+{re.escape(layer)}\s*$", line):
            layer = None
        term = re.match(r"^(\s*(?:CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+)(\S+)(\s*;.*)$", line, re.S)
        if term and layer in SCALED_LAYERS:
            value = float(term[2]) * CAP_SCALE
            line = f"{term[1]}{value:.6g}{term[3]}"
            scaled.setdefault(layer, 0)
            scaled[layer] += 1
        lines.append(line)
    for layer in SCALED_LAYERS:
        if scaled.get(layer) != 2:
            sys.exit(f"{source}: found {scaled.get(layer, 0)} capacitance terms on {layer}, expected 2")
    target.write_text("".join(lines))


# EXTRACTION RULES
# Each table row is distance, coupling, fringe and resistance. The tables
# of a scaled layer get both capacitance columns raised, and its resistance
# tables (RESOVER) stay as they are.
def scale_rules(source, target):
    numbers = {RULE_LAYER[layer] for layer in SCALED_LAYERS}
    scaling = False
    rows = 0
    lines = []
    for line in source.read_text().splitlines(keepends=True):
        header = re.match(r"^Metal\s+(\d+)\s+(\S+)", line)
        if header:
            scaling = int(header[1]) in numbers and header[2] != "RESOVER"
        elif line.startswith("END DIST"):
            pass
        elif scaling:
            fields = line.split()
            if len(fields) == 4 and not fields[0].isalpha():
                distance, coupling, fringe, resistance = fields
                coupling = f"{float(coupling) * CAP_SCALE:.6g}"
                fringe = f"{float(fringe) * CAP_SCALE:.6g}"
                line = " ".join([distance, coupling, fringe, resistance]) + "\n"
                rows += 1
            elif fields and fields[0] not in ("DIST", "WIDTH"):
                sys.exit(f"{source}: unread line in a capacitance table: {line.strip()}")
        lines.append(line)
    if rows == 0:
        sys.exit(f"{source}: no capacitance row scaled")
    target.write_text("".join(lines))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Write the kit release's banned list, technology LEF, extraction rules and corners.")
    parser.add_argument("out", type=Path, help="folder for the release files")
    parser.add_argument("--sram-libs", type=Path, required=True, help="folder of the memories' run-time Liberty copies")
    parser.add_argument("--installed", action="store_true",
                        help="write the corners of the installed kit, with no ban and no scaling, for the frozen design's repair")
    args = parser.parse_args()

    kit = Path(os.environ["PDK_ROOT"]) / "sky130A"
    cells = kit / "libs.ref/sky130_fd_sc_hd"
    rules_dir = kit / "libs.tech/openlane"
    args.out.mkdir(parents=True, exist_ok=True)

    # BANNED LIST
    libraries = {corner: cells / f"lib/sky130_fd_sc_hd__{name}.lib" for corner, (name, _) in CORNERS.items()}
    sram_libs = " ".join(str(args.sram_libs / f"{sram}_TT_1p8V_25C.lib") for sram in SRAMS)
    if args.installed:
        return write_installed(args.out, cells, rules_dir, libraries, sram_libs)
    banned = banned_cells(libraries.values())
    (args.out / "banned.txt").write_text("".join(f"{name}\n" for name in banned))
    print(f"kit_release: {len(banned)} banned cells")

    # TECHNOLOGY LEF
    scale_lef(cells / "techlef/sky130_fd_sc_hd__nom.tlef", args.out / "sky130_fd_sc_hd__nom.tlef")

    # EXTRACTION RULES AND CORNERS
    corners = []
    for corner, (library, rc) in CORNERS.items():
        rules = args.out / f"rules.openrcx.sky130A.{rc}.calibre"
        rows = scale_rules(rules_dir / f"rules.openrcx.sky130A.{rc}.calibre", rules)
        print(f"kit_release: {rc} rules, {rows} capacitance rows scaled by {CAP_SCALE}")
        corners.append(f"dict set release_corners {corner} [dict create library {libraries[corner]} "
                       f"srams {{{sram_libs}}} rules {rules.resolve()}]\n")
    banned_list = " ".join(banned)
    tlef = (args.out / "sky130_fd_sc_hd__nom.tlef").resolve()
    (args.out / "corners.tcl").write_text(
        "set release_corners [dict create]\n" + "".join(corners) + f"set release_banned {{{banned_list}}}\n"
        + f"set release_tlef {tlef}\n")
    return 0


# INSTALLED KIT
# The same corner file for the kit as installed: its own rules and LEF, and
# no banned cell.
def write_installed(out, cells, rules_dir, libraries, sram_libs):
    corners = []
    for corner, (_, rc) in CORNERS.items():
        rules = rules_dir / f"rules.openrcx.sky130A.{rc}.calibre"
        if not rules.is_file():
            sys.exit(f"{rules}: not found")
        corners.append(f"dict set release_corners {corner} [dict create library {libraries[corner]} "
                       f"srams {{{sram_libs}}} rules {rules}]\n")
    tlef = cells / "techlef/sky130_fd_sc_hd__nom.tlef"
    (out / "corners.tcl").write_text(
        "set release_corners [dict create]\n" + "".join(corners) + "set release_banned {}\n"
        + f"set release_tlef {tlef}\n")
    print("kit_release: corners of the installed kit, no cell banned")
    return 0


if __name__ == "__main__":
    sys.exit(main())
