#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO", "dout0", "dout1"}
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
UNIT = re.compile(r"(u_\w+|g_\w+)")


def cell_sizes(lef_path):
    sizes = {}
    name = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = float(words[1]) * float(words[3].rstrip(";"))
    return sizes


def is_state(cell):
    return bool(re.search(r"__(df|dl|sdf|sdl|edf)", cell)) or "sram" in cell


def unit_of(name, split):
    path = name.lstrip("\\")
    match = UNIT.match(path)
    if not match:
        return "top"
    unit = match.group(1)
    if unit not in split:
        return unit
    # A unit that is split goes down to the first instance below it
    parts = path.split(".")
    for depth in range(1, len(parts) - 1):
        if parts[depth].startswith("u_"):
            return ".".join(parts[:depth + 1])
        if not parts[depth].startswith("g_"):
            break
    return unit


def main(arguments):
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", required=True, help="standard cell LEF, for the areas")
    parser.add_argument("--split", action="append", default=[], help="unit to count by its instances, such as u_order")
    options = parser.parse_args(arguments)

    sizes = cell_sizes(options.lef)
    with open(options.netlist) as handle:
        text = handle.read()
    cells = []
    driver = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin.group(1): pin.group(2).strip() for pin in PIN.finditer(body)}
        cells.append((cell, name, pins))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = len(cells) - 1
    if not cells:
        print("unit_cells: no cell instances in %s" % options.netlist, file=sys.stderr)
        return 1

    # A register belongs to the unit of its instance path, and a gate to every
    # unit whose registers it feeds; a gate of several units is shared.
    units = defaultdict(set)
    stack = []
    for index, (cell, name, pins) in enumerate(cells):
        if is_state(cell):
            unit = unit_of(name, options.split)
            units[index].add(unit)
            stack += [(driver[net], unit) for pin, net in pins.items() if pin not in OUTPUT_PINS and net in driver]
    seen = set()
    while stack:
        index, unit = stack.pop()
        if (index, unit) in seen:
            continue
        seen.add((index, unit))
        cell, _, pins = cells[index]
        if is_state(cell):
            continue
        units[index].add(unit)
        stack += [(driver[net], unit) for pin, net in pins.items() if pin not in OUTPUT_PINS and net in driver]

    count = Counter()
    area = Counter()
    missing = set()
    for index, (cell, _, _) in enumerate(cells):
        if "sram" in cell:
            continue
        owners = units.get(index, set())
        if len(owners) == 1:
            key = next(iter(owners))
        elif not owners:
            key = "(ports only)"
        else:
            key = "shared"
        count[key] += 1
        if cell not in sizes:
            missing.add(cell)
        area[key] += sizes.get(cell, 0.0)
    if missing:
        print("unit_cells: no size in the LEF for %s" % ", ".join(sorted(missing)), file=sys.stderr)
        return 1

    total = sum(count.values())
    width = max([14] + [len(key) for key in count])
    print("%-*s %8s %7s %12s" % (width, "unit", "cells", "share", "area (um2)"))
    for key, cells_of_unit in count.most_common():
        print("%-*s %8d %6.1f%% %12.0f" % (width, key, cells_of_unit, 100.0 * cells_of_unit / total, area[key]))
    print("%-*s %8d %6.1f%% %12.0f" % (width, "total", total, 100.0, sum(area.values())))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
