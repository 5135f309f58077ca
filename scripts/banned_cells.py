#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# Cells that the kit update bans, by kind
KINDS = [
    ("drive 16", re.compile(r"_16$")),
    ("mux4", re.compile(r"__mux4_\d+$")),
    ("dlygate4sd1_1", re.compile(r"__dlygate4sd1_1$")),
]

VERILOG_CELL = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)


def masters(path):
    text = path.read_text(errors="replace")
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section:
        return [master for _, master in DEF_COMPONENT.findall(section[1])]
    return [master for master, _ in VERILOG_CELL.findall(text)]


def main():
    parser = argparse.ArgumentParser(description="Count the instances that the kit update will ban.")
    parser.add_argument("design", type=Path, help="gate netlist (.v) or DEF")
    parser.add_argument("--none", action="store_true", help="fail on any banned instance, not only on mux4")
    parser.add_argument("--banned", type=Path, help="the kit release's list of banned cells; fail on any instance of one")
    args = parser.parse_args()

    released = None
    if args.banned:
        released = set(args.banned.read_text().split())
        if not released:
            sys.exit(f"{args.banned}: no banned cell listed")

    found = masters(args.design)
    if not found:
        sys.exit(f"{args.design}: no cell instance found")

    counts = Counter(found)
    rows, totals = [], Counter()
    for master in sorted(counts):
        for kind, pattern in KINDS:
            if pattern.search(master):
                rows.append((master, kind, counts[master]))
                totals[kind] += counts[master]

    # TABLE
    print(f"{'cell':40} {'kind':14} {'instances':>9}")
    for master, kind, count in rows:
        print(f"{master:40} {kind:14} {count:9}")
    for kind, _ in KINDS:
        print(f"{'total ' + kind:55} {totals[kind]:9}")
    banned = sum(totals.values())
    print(f"{'banned':55} {banned:9}")
    print(f"{'instances':55} {len(found):9}")

    if totals["mux4"]:
        print(f"FAIL: {totals['mux4']} mux4 instances, which the ECO cannot absorb")
        return 1
    if args.none and banned:
        print(f"FAIL: {banned} banned instances")
        return 1
    if released is not None:
        listed = sum(count for master, count in counts.items() if master in released)
        print(f"{'instances of the release list':55} {listed:9}")
        if listed:
            print(f"FAIL: {listed} instances of cells that the release bans")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
