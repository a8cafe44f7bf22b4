#!/usr/bin/env python3
"""Liberty timing model of the block whose setup and hold carry its derates."""

import argparse
import re
import sys

# The model rounds to 10 fs. A larger gap from the margin measured again
# means the two sessions timed the inputs differently.
MATCH = 0.001
CHECKS = {"setup_rising": ("^", "max"), "hold_rising": ("^", "min"),
          "setup_falling": ("v", "max"), "hold_falling": ("v", "min")}


def fail(message):
    print(f"derate_model: {message}", file=sys.stderr)
    sys.exit(1)


def read_margins(path):
    margins = {"bare": {}, "derated": {}}
    lines = open(path).read().splitlines()
    if not lines or lines[-1] != "done":
        fail(f"{path} is incomplete")
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split()
        if len(fields) != 7 or fields[0] not in margins or fields[5] not in ("min", "max"):
            fail(f"{path}:{number}: unparsed line: {line}")
        label, port, edge, clock, clock_edge, side, value = fields
        margins[label][port, edge, clock, clock_edge, side] = float(value)
    if margins["bare"].keys() != margins["derated"].keys():
        fail(f"{path}: the checks with and without derates differ")
    if not margins["bare"]:
        fail(f"{path} has no checks")
    return margins


# write_timing_model lists a pin's timing groups in no fixed order: two runs
# on one database gave fsb1_dfr_ready's core_clk and fsb1_clk groups in
# either order. Each pin's groups are sorted by related pin and timing type,
# so that a rebuild gives the same file.
def sort_timing_groups(lines):
    result = []
    index = 0
    while index < len(lines):
        if not re.match(r'\s*pin\(', lines[index]):
            result.append(lines[index])
            index += 1
            continue
        result.append(lines[index])
        index += 1
        depth = 1
        body = []
        while depth:
            line = lines[index]
            depth += line.count("{") - line.count("}")
            body.append(line)
            index += 1
        closing = body.pop()
        head, groups, tail = [], [], []
        position = 0
        while position < len(body):
            line = body[position]
            if re.match(r"\s*timing\(\)\s*\{", line):
                if tail:
                    fail(f"pin group with other lines between its timing groups: {lines[index - 1].strip()}")
                group = [line]
                depth = 1
                position += 1
                while depth:
                    depth += body[position].count("{") - body[position].count("}")
                    group.append(body[position])
                    position += 1
                groups.append(group)
                continue
            (tail if groups else head).append(line)
            position += 1

        def key(group):
            text = "".join(group)
            related = re.search(r'related_pin\s*:\s*"(\S+)";', text)
            kind = re.search(r"timing_type\s*:\s*(\w+);", text)
            return (related.group(1) if related else "", kind.group(1) if kind else "", text)
        result += head + [line for group in sorted(groups, key=key) for line in group] + tail + [closing]
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="model of write_timing_model, without derates")
    parser.add_argument("--margins", required=True, help="margins of flow/handoff_margins.tcl")
    parser.add_argument("--comment", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    margins = read_margins(args.margins)
    used = set()
    shifts = {"max": [], "min": []}
    pin = related = kind = edge = None
    lines = open(args.model).read().splitlines(keepends=True)
    commented = False
    for number, line in enumerate(lines):
        if re.match(r'\s*comment\s*:\s*"";', line) and not commented:
            lines[number] = re.sub(r'"";', f'"{args.comment}";', line)
            commented = True
            continue
        found = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
        if found:
            pin = found.group(1)
            continue
        if re.match(r"\s*timing\(\)\s*\{", line):
            related = kind = edge = None
            continue
        found = re.match(r'\s*related_pin\s*:\s*"(\S+)";', line)
        if found:
            related = found.group(1)
            continue
        found = re.match(r"\s*timing_type\s*:\s*(\w+);", line)
        if found:
            kind = found.group(1)
            continue
        found = re.match(r"\s*(rise|fall)_constraint\((\w+)\)", line)
        if found:
            if kind not in CHECKS:
                fail(f"{args.model}:{number + 1}: pin {pin}: no derate for a {kind} check")
            if found.group(2) != "scalar":
                fail(f"{args.model}:{number + 1}: pin {pin}: {kind} is a table, not a scalar")
            edge = found.group(1)
            continue
        found = re.match(r'(\s*values\(")([-0-9.eE]+)("\);.*)$', line, re.S)
        if found and edge:
            clock_edge, side = CHECKS[kind]
            key = (pin, edge, related, clock_edge, side)
            if key not in margins["bare"]:
                fail(f"{args.model}: pin {pin} {edge} {kind} to {related} has no margin")
            value = float(found.group(2))
            bare = margins["bare"][key]
            if abs(value - bare) > MATCH:
                fail(f"{args.model}: pin {pin} {edge} {kind} to {related} is {value:.5f} ns, "
                     f"measured again {bare:.5f} ns")
            shift = margins["derated"][key] - bare
            shifts[side].append((shift, pin))
            lines[number] = f"{found.group(1)}{value + shift:.5f}{found.group(3)}"
            used.add(key)
            edge = None
    if not commented:
        fail(f"{args.model} has no empty comment line")
    left = sorted(set(margins["bare"]) - used)
    if left:
        fail(f"{args.model} has no check for {len(left)} margins, first {' '.join(left[0][:3])}")

    lines = sort_timing_groups("".join(lines).splitlines(keepends=True))
    with open(args.out, "w") as handle:
        handle.write("".join(lines))
    for side, name in (("max", "setup"), ("min", "hold")):
        if shifts[side]:
            low, high = min(shifts[side]), max(shifts[side])
            print(f"{args.out}: {len(shifts[side])} {name} values moved by {low[0]:.3f} ({low[1]}) "
                  f"to {high[0]:.3f} ns ({high[1]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
