#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CHAINS = 9
CORE_CHAINS = 8
LINE = re.compile(r"^chain (\d+) (\w+)\s+(\d+) flops\s+in at [\d.]+ [\d.]+\s+out at [\d.]+ [\d.]+\s+last \S+$")


def main():
    parser = argparse.ArgumentParser(description="Turn the stitching report into chain lengths for the scan shift bench.")
    parser.add_argument("report", type=Path, help="chains.txt of the stitching stage")
    args = parser.parse_args()

    lengths = {}
    for number, line in enumerate(args.report.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = LINE.match(line)
        if not match:
            sys.exit(f"{args.report}:{number}: cannot read: {line}")
        index, clock, length = int(match[1]), match[2], int(match[3])
        wanted = "core_clk" if index < CORE_CHAINS else "fab_clk"
        if index >= CHAINS or index in lengths:
            sys.exit(f"{args.report}:{number}: chain {index} is out of range or repeated")
        if clock != wanted:
            sys.exit(f"{args.report}:{number}: chain {index} is on {clock}, not {wanted}")
        lengths[index] = length

    if sorted(lengths) != list(range(CHAINS)):
        sys.exit(f"{args.report}: chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
    for index in range(CHAINS):
        print(f"+length{index}={lengths[index]}")
    print(f"{args.report}: {CHAINS} chains, {sum(lengths.values())} flip-flops", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
