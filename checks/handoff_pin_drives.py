#!/usr/bin/env python3
"""Port drives and loads of hand-off SDC files written from the clock pins."""

import argparse
import re
import sys
from pathlib import Path

CLOCKS = {"core_clk", "fsb0_clk", "fsb1_clk", "cfg_clk"}
DRIVER = "sg13g2_buf_2"
LOAD = 0.020

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--lef", required=True, help="the hand-off LEF, for the port directions")
parser.add_argument("sdc", nargs="+")
args = parser.parse_args()


def fail(message):
    print(f"check-handoff-pin-drives: FAIL, {message}")
    sys.exit(1)


lef = Path(args.lef)
missing = [path for path in [args.lef] + args.sdc if not Path(path).is_file()]
if missing:
    fail(f"missing {', '.join(missing)}")
directions = {}
for name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", lef.read_text(), re.M | re.S):
    found = re.search(r"DIRECTION (\w+)", body)
    if found and found.group(1) in ("INPUT", "OUTPUT"):
        directions[name] = found.group(1).lower()
inputs = {name for name, direction in directions.items() if direction == "input"} - CLOCKS
outputs = {name for name, direction in directions.items() if direction == "output"}
if not inputs or not outputs or not CLOCKS <= set(directions):
    fail(f"{lef}: {len(inputs)} data inputs, {len(outputs)} outputs, "
         f"clock ports {' '.join(sorted(CLOCKS & set(directions))) or 'none'}")


# a command's ports, one get_ports or a list of them
def ports_of(line):
    found = re.findall(r"\[get_ports \{([^}]+)\}\]", line)
    return [name for group in found for name in group.split()] if found else None


failed = False
for path in map(Path, args.sdc):
    problems = []
    clocks = set()
    drives = {}
    loads = {}
    for line in path.read_text().replace("\\\n", " ").splitlines():
        line = re.sub(r"\s+", " ", line).strip()
        command = line.split(" ", 1)[0]
        if command not in ("create_clock", "set_driving_cell", "set_drive", "set_input_transition", "set_load"):
            continue
        ports = ports_of(line)
        if ports is None:
            if command == "create_clock":
                continue
            problems.append(f"unparsed line: {line[:120]}")
            continue
        if command == "create_clock":
            clocks |= set(ports)
        elif command == "set_load":
            value = re.match(r"set_load -pin_load ([0-9.]+) \[", line)
            if not value:
                problems.append(f"unparsed line: {line[:120]}")
                continue
            for port in ports:
                loads[port] = float(value.group(1))
        else:
            cell = re.search(r"-lib_cell (\S+)", line)
            for port in ports:
                drives.setdefault(port, []).append(cell.group(1) if cell else command)
    if clocks != CLOCKS:
        problems.append(f"clocks on {' '.join(sorted(clocks)) or 'no port'}, not on the four clock ports")
    for port in sorted(CLOCKS & set(drives)):
        problems.append(f"clock port {port} is driven ({', '.join(drives[port])})")
    for port in sorted(inputs):
        if drives.get(port) != [DRIVER]:
            problems.append(f"input {port} is driven by {', '.join(drives.get(port, ['nothing']))}, not {DRIVER}")
    for port in sorted(outputs):
        if abs(loads.get(port, -1.0) - LOAD) > 1e-6:
            problems.append(f"output {port} has load {loads.get(port, 'none')}, not {LOAD} pF")
    if problems:
        failed = True
        print(f"{path}: {len(problems)} problems")
        for problem in problems[:8]:
            print(f"  {problem}")
    else:
        print(f"{path}: {len(inputs)} inputs on {DRIVER}, {len(outputs)} outputs at {LOAD * 1000:.0f} fF, "
              f"no drive on {' '.join(sorted(CLOCKS))}")
print(f"check-handoff-pin-drives: {'FAIL' if failed else 'PASS'} on {len(args.sdc)} files")
sys.exit(1 if failed else 0)
