#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# OUTLINE AND GRID TARGETS
ASPECT = 1.6                      # width over height, west to east flow
ASPECT_TOLERANCE = 0.05           # "near" read as within 5% of the ratio
SUPPLIES = ("VPWR", "VGND")
GRID_LAYERS = {"met4": "vertical", "met5": "horizontal"}

POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\)"
SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+" + POINT + r"\s+" + POINT)


def main():
    parser = argparse.ArgumentParser(description="Hold a layout to the outline and power grid targets.")
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="placed or routed DEF")
    args = parser.parse_args()

    text = args.def_file.read_text(errors="replace")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    if not units or not die:
        sys.exit(f"{args.def_file}: no UNITS or DIEAREA line")
    scale = float(units[1])
    misses = []

    def miss(message):
        misses.append(message)
        print(f"MISS {message}")

    # OUTLINE
    corners = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die[1])]
    xs = sorted({x for x, _ in corners})
    ys = sorted({y for _, y in corners})
    if len(corners) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
        miss(f"outline: DIEAREA {die[1].strip()} is not a rectangle")
    width, height = xs[-1] - xs[0], ys[-1] - ys[0]
    ratio = width / height if height > 0 else 0.0
    print(f"outline: {width:.1f} x {height:.1f} um, {width * height / 1e6:.3f} mm2, {ratio:.3f}:1 "
          f"(target {ASPECT}:1 within {ASPECT_TOLERANCE:.0%})")
    if abs(ratio / ASPECT - 1.0) > ASPECT_TOLERANCE:
        miss(f"outline: {ratio:.3f}:1, not within {ASPECT_TOLERANCE:.0%} of {ASPECT}:1")

    # POWER GRID
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END\s+SPECIALNETS", text, re.M | re.S)
    if not section:
        sys.exit(f"{args.def_file}: no SPECIALNETS section")
    straps = defaultdict(lambda: defaultdict(int))
    for net in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section[1], re.M | re.S):
        name, body = net[1], net[2]
        for layer, wire_width, x1, y1, x2, y2 in SEGMENT.findall(body):
            if int(wire_width) == 0:
                continue
            if x2 == "*" or x1 == x2:
                direction = "vertical"
            elif y2 == "*" or y1 == y2:
                direction = "horizontal"
            else:
                direction = "diagonal"
            straps[name][(layer, direction)] += 1
    for supply in SUPPLIES:
        found = ", ".join(f"{count} {direction} on {layer}" for (layer, direction), count in sorted(straps[supply].items()))
        print(f"grid: {supply} straps: {found or 'none'}")
        for layer, direction in GRID_LAYERS.items():
            if straps[supply][(layer, direction)] == 0:
                miss(f"grid: {supply} has no {direction} strap on {layer}")
        for layer, direction in straps[supply]:
            if layer not in ("met1", *GRID_LAYERS):
                miss(f"grid: {supply} has straps on {layer}")

    if misses:
        print(f"FAIL: {len(misses)} misses")
        return 1
    print("PASS: outline and power grid targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
