#!/usr/bin/env python3
"""Compares two Liberty models of one corner written by flow/probe_clock_drive.tcl,
with and without the boundary's sg13g2_buf_2 on the clock ports, and prints how
much the clock ports' driving cell moves each kind of arc (the first model minus
the second). Fails when a model can't be read or the two don't have the same arcs."""
import argparse
import re
import statistics
import sys

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def arcs(path):
    found = {}
    pin = related = kind = table = None
    with open(path) as model:
        for line in model:
            match = re.match(r'\s*pin\("?([^")]+)"?\)', line)
            if match:
                pin, related, kind, table = match.group(1), None, None, None
                continue
            match = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?', line)
            if match:
                related = match.group(1)
                continue
            match = re.match(r'\s*timing_type\s*:\s*"?(\w+)', line)
            if match:
                kind = match.group(1)
                continue
            match = re.match(r'\s*(\w+)\s*\(\s*[\w]*\s*\)\s*\{', line)
            if match:
                table = match.group(1) if match.group(1) in TABLES else None
                continue
            match = re.match(r'\s*values\("([^"]+)"', line)
            if match and pin and table:
                key = (pin, related, kind, table)
                found.setdefault(key, []).append(float(match.group(1).split(",")[0]))
    if not found:
        sys.exit(f"probe-clock-drive: FAIL, no timing arcs read from {path}")
    return found


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("corner")
parser.add_argument("with_drive")
parser.add_argument("without_drive")
args = parser.parse_args()
first, second = arcs(args.with_drive), arcs(args.without_drive)
if set(first) != set(second):
    sys.exit(f"probe-clock-drive: FAIL, the models differ in their arcs ({len(set(first) ^ set(second))})")
moved = {}
for key, values in first.items():
    if len(values) != len(second[key]):
        sys.exit(f"probe-clock-drive: FAIL, {key} has {len(values)} and {len(second[key])} tables")
    clock = key[0] if key[2].endswith("clock_tree_path") else key[1]
    for one, other in zip(values, second[key]):
        moved.setdefault((clock, key[2]), []).append((one - other) * 1000)
for kind in sorted({kind for _, kind in moved}):
    values = [value for (_, other), found in moved.items() if other == kind for value in found]
    print(f"{args.corner:8s} {'all clocks':10s} {kind:20s} {len(values):4d} values, moved {min(values):6.1f} to "
          f"{max(values):6.1f} ps, mean {statistics.mean(values):6.1f} ps")
for (clock, kind), values in sorted(moved.items()):
    print(f"{args.corner:8s} {clock:10s} {kind:20s} {len(values):4d} values, moved {min(values):6.1f} to "
          f"{max(values):6.1f} ps")
