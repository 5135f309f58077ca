#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

BUDGET_PERCENT = 4.0

# Fill, decap and tap cells carry no logic and are placed again around any
# change, so they are not counted.
UNCOUNTED_CLASSES = {"CORE SPACER", "CORE WELLTAP"}

PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def lef_classes(paths):
    classes = {}
    for path in paths:
        master = None
        for line in path.read_text(errors="replace").splitlines():
            start = re.match(r"^\s*MACRO\s+(\S+)", line)
            if start:
                master = start[1]
                continue
            kind = re.match(r"^\s*CLASS\s+([A-Z ]+?)\s*;", line)
            if master and kind:
                classes[master] = kind[1]
                master = None
    if not classes:
        sys.exit("no cell class found in the LEF files")
    return classes


def components(path):
    text = path.read_text(errors="replace")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"{path}: no COMPONENTS section")
    found = {}
    for statement in section[2].split(";"):
        fields = statement.split()
        if not fields:
            continue
        if fields[0] != "-" or len(fields) < 3:
            sys.exit(f"{path}: unread component: {statement.strip()[:80]}")
        place = PLACEMENT.search(statement)
        if not place:
            sys.exit(f"{path}: component {fields[1]} is not placed")
        found[fields[1]] = (fields[2], int(place[2]), int(place[3]), place[4])
    if len(found) != int(section[1]):
        sys.exit(f"{path}: read {len(found)} components of {section[1]}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Count the placed instances that an ECO changed against its budget.")
    parser.add_argument("frozen", type=Path, help="DEF of the frozen design")
    parser.add_argument("eco", type=Path, help="DEF of the ECO")
    parser.add_argument("--lef", type=Path, action="append", help="cell LEF (default: the kit's)")
    parser.add_argument("--report", type=Path, help="file for the list of changed instances")
    args = parser.parse_args()

    lefs = args.lef or [Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef"]
    classes = lef_classes(lefs)
    frozen = components(args.frozen)
    eco = components(args.eco)

    def counted(cells):
        return {name: cell for name, cell in cells.items() if classes.get(cell[0], "BLOCK") not in UNCOUNTED_CLASSES}

    frozen = counted(frozen)
    eco = counted(eco)
    if not frozen:
        sys.exit(f"{args.frozen}: no counted instance")

    # CHANGES
    changes = {"added": [], "removed": [], "resized": [], "moved": []}
    for name in sorted(eco.keys() - frozen.keys()):
        changes["added"].append(name)
    for name in sorted(frozen.keys() - eco.keys()):
        changes["removed"].append(name)
    for name in sorted(frozen.keys() & eco.keys()):
        before, after = frozen[name], eco[name]
        if before[0] != after[0]:
            changes["resized"].append(name)
        elif before[1:] != after[1:]:
            changes["moved"].append(name)
    changed = sum(len(names) for names in changes.values())
    budget = int(len(frozen) * BUDGET_PERCENT / 100)

    # TABLE
    print(f"{'counted instances, frozen':32} {len(frozen):9}")
    print(f"{'counted instances, ECO':32} {len(eco):9}")
    for kind, names in changes.items():
        print(f"{kind:32} {len(names):9}")
    print(f"{'changed':32} {changed:9}")
    print(f"{'budget (' + str(BUDGET_PERCENT) + '%)':32} {budget:9}")
    print(f"{'changed, percent':32} {100.0 * changed / len(frozen):9.2f}")

    if args.report:
        with args.report.open("w") as report:
            for kind, names in changes.items():
                for name in names:
                    master = (eco.get(name) or frozen[name])[0]
                    report.write(f"{kind} {name} {master}\n")

    # The memories must stay exactly where the frozen design has them.
    macros = [name for kind, names in changes.items() for name in names
              if classes.get((eco.get(name) or frozen[name])[0], "BLOCK").startswith("BLOCK")]
    print(f"{'memories changed':32} {len(macros):9}")

    if changed > budget:
        print(f"FAIL: {changed} changed instances, over the budget of {budget}")
        return 1
    if macros:
        print(f"FAIL: memories changed: {' '.join(macros)}")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
