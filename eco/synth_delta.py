#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

REGISTER = re.compile(r"sg13g2_(s?dfrbp|dllrq|dlhq|dlh|dll)")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}


def read_netlist(path):
    text = Path(path).read_text()
    cells = {}
    driver = {}
    for master, name, body in INSTANCE.findall(text):
        pins = dict(CONNECTION.findall(body))
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or master.startswith("RM_") and pin.startswith(("A_DOUT", "B_DOUT")):
                driver[net] = name
    if not cells:
        sys.exit(f"synth-delta: FAIL, no cells read from {path}")
    return cells, driver


def is_register(master):
    return bool(REGISTER.match(master)) or master.startswith("RM_")


# the combinational cells behind a register's data inputs, up to registers,
# macros, ports and tie cells; and the registers, macros and ports it starts at
def cone(cells, driver, register):
    master, pins = cells[register]
    nets = [net for pin, net in pins.items() if pin not in OUTPUT_PINS and pin not in ("CLK", "RESET_B")]
    inside = set()
    starts = set()
    while nets:
        net = nets.pop()
        source = driver.get(net)
        if source is None:
            starts.add(net)
            continue
        source_master = cells[source][0]
        if is_register(source_master) or source_master.startswith("sg13g2_tie"):
            starts.add(source)
            continue
        if source in inside:
            continue
        inside.add(source)
        nets += [n for p, n in cells[source][1].items() if p not in OUTPUT_PINS]
    return inside, starts


def plain(name):
    return name.lstrip("\\").split("$")[0]


parser = argparse.ArgumentParser(description="registers and logic that a patch changes, from two synthesized netlists")
parser.add_argument("release")
parser.add_argument("patched")
parser.add_argument("--registers", nargs="+", required=True, help="registers whose cones are compared")
args = parser.parse_args()

release_cells, release_driver = read_netlist(args.release)
patched_cells, patched_driver = read_netlist(args.patched)
release_registers = {plain(n): n for n, (m, _) in release_cells.items() if is_register(m)}
patched_registers = {plain(n): n for n, (m, _) in patched_cells.items() if is_register(m)}

print(f"cells: release {len(release_cells)}, patched {len(patched_cells)}, "
      f"{len(patched_cells) - len(release_cells):+d}")
for label, cells in (("release", release_cells), ("patched", patched_cells)):
    buffers = sum(1 for m, _ in cells.values() if m.startswith("sg13g2_buf"))
    print(f"  {label}: {buffers} buffers, {len(cells) - buffers} other cells")
added = sorted(set(patched_registers) - set(release_registers))
removed = sorted(set(release_registers) - set(patched_registers))
print(f"registers: release {len(release_registers)}, patched {len(patched_registers)}; "
      f"added {', '.join(added) or 'none'}; removed {', '.join(removed) or 'none'}")

status = 0
total_patched = set()
total_release = set()
print(f"{'register':32} {'release cone':>13} {'patched cone':>13}  starts added / removed")
for name in args.registers:
    release_cone, release_starts = (set(), set())
    if name in release_registers:
        release_cone, release_starts = cone(release_cells, release_driver, release_registers[name])
    if name not in patched_registers:
        print(f"synth-delta: FAIL, {name} is no register of the patched netlist")
        status = 1
        continue
    patched_cone, patched_starts = cone(patched_cells, patched_driver, patched_registers[name])
    total_patched |= patched_cone
    total_release |= release_cone
    more = sorted(plain(s) for s in {plain(s) for s in patched_starts} - {plain(s) for s in release_starts})
    fewer = sorted(plain(s) for s in {plain(s) for s in release_starts} - {plain(s) for s in patched_starts})
    print(f"{name:32} {len(release_cone):13} {len(patched_cone):13}  "
          f"{' '.join(more) or '-'} / {' '.join(fewer) or '-'}")
    types = Counter(patched_cells[c][0] for c in patched_cone)
    print("    patched cone: " + ", ".join(f"{count} {master}" for master, count in sorted(types.items())))
print(f"cells in the cones of these registers: release {len(total_release)}, patched {len(total_patched)}")
sys.exit(status)
