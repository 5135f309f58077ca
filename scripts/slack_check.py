#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CHECKS = ("setup", "hold")
CORNERS = ("slow", "fast")
LINE = re.compile(r"^slack (setup|hold) (slow|fast) (-?\d+\.\d+) ns, (\d+) failing endpoints, worst at (\S+)$")
SLEW = re.compile(r"^slew max (\d+) failing pins, worst slack (-?\d+\.\d+) ns$")


def read_report(path):
    figures = {}
    faults = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        slew = SLEW.match(line)
        if slew:
            if "slew" in figures:
                faults.append(f"{path}:{number}: second slew figure")
            figures["slew"] = (int(slew.group(1)), float(slew.group(2)))
            continue
        match = LINE.match(line)
        if not match:
            faults.append(f"{path}:{number}: unparsed line: {line}")
            continue
        check, corner = match.group(1), match.group(2)
        if (check, corner) in figures:
            faults.append(f"{path}:{number}: second figure for {check} at the {corner} corner")
            continue
        figures[(check, corner)] = (float(match.group(3)), int(match.group(4)), match.group(5))
    for check in CHECKS:
        for corner in CORNERS:
            if (check, corner) not in figures:
                faults.append(f"{path}: no {check} figure at the {corner} corner")
    if "slew" not in figures:
        faults.append(f"{path}: no slew figure")
    return figures, faults


# Rows keyed flow_slack_setup, flow_slack_hold or flow_slack_slew list a
# miss of the flow's own timer that stays open.
def read_pending(path):
    keys = set()
    for line in path.read_text().splitlines():
        words = line.split()
        if words and words[0] in (f"flow_slack_{check}" for check in CHECKS + ("slew",)):
            keys.add(words[0][len("flow_slack_"):])
    return keys


def main():
    parser = argparse.ArgumentParser(description="Judge the flow's worst setup and hold slack and its slew against signoff/pending.")
    parser.add_argument("report", type=Path, help="slack report of the judged layout")
    parser.add_argument("--pending", type=Path, required=True, help="signoff/pending")
    args = parser.parse_args()

    figures, faults = read_report(args.report)
    listed = read_pending(args.pending)
    misses = []
    open_rows = []

    def endpoints(count):
        return f"{count} endpoint" if count == 1 else f"{count} endpoints"

    for check in CHECKS:
        worst = None
        for corner in CORNERS:
            if (check, corner) not in figures:
                continue
            slack, failing, endpoint = figures[(check, corner)]
            print(f"{check:5} {corner:4}  {slack:+.3f} ns  {failing:6d} failing  worst at {endpoint}")
            if worst is None or (failing > 0, -slack) > (worst[2] > 0, -worst[0]):
                worst = (slack, corner, failing)
        if worst is None:
            continue
        # A slack under half a picosecond prints as -0.000, so the count of
        # failing endpoints decides too.
        slack, corner, failing = worst
        missed = slack < 0 or failing > 0
        if missed and check in listed:
            open_rows.append(f"{check} {slack:+.3f} ns at the {corner} corner ({endpoints(failing)}) under flow_slack_{check}")
        elif missed:
            misses.append(f"{check} {slack:+.3f} ns at the {corner} corner ({endpoints(failing)}), and signoff/pending has no flow_slack_{check} row")
        elif check in listed:
            misses.append(f"{check} is met ({slack:+.3f} ns), so the flow_slack_{check} row of signoff/pending must go")

    if "slew" in figures:
        count, slack = figures["slew"]
        print(f"slew max   {slack:+.3f} ns  {count:6d} failing pins")
        if count > 0 and "slew" in listed:
            open_rows.append(f"slew {count} pins over the limit, worst by {-slack:.3f} ns, under flow_slack_slew")
        elif count > 0:
            misses.append(f"slew {count} pins over the limit, worst by {-slack:.3f} ns, and signoff/pending has no flow_slack_slew row")
        elif "slew" in listed:
            misses.append("slew is met, so the flow_slack_slew row of signoff/pending must go")

    for fault in faults:
        print(f"FAULT {fault}")
    for miss in misses:
        print(f"MISS {miss}")
    for row in open_rows:
        print(f"PENDING {row}")
    if faults or misses:
        print(f"FAIL: slack, faults {len(faults)}, misses {len(misses)}")
        return 1
    if open_rows:
        print(f"OPEN: slack missed but under {len(open_rows)} of its pending rows")
        return 0
    print("PASS: setup and hold slack met at both corners, and no pin over the slew limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
