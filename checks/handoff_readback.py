#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
CLOCKS = ("core_clk", "fsb0_clk", "fsb1_clk", "cfg_clk")
LIMIT = 0.020
REGISTER = "sg13g2_dfrbpq_1"

parser = argparse.ArgumentParser(description="hand-off views read back in a top level, against the block's own timing")
parser.add_argument("--handoff", default="build/flow/handoff")
parser.add_argument("--flow", default="build/flow")
parser.add_argument("--work", default="build/checks/handoff_readback")
parser.add_argument("--corners", default=",".join(CORNERS))
parser.add_argument("--drop-arc", metavar="PORT",
                    help="read a copy of the first corner's Liberty model without the setup arc of PORT")
parser.add_argument("--worst", type=int, default=10, help="disagreements listed per corner")
parser.add_argument("--derated", action="store_true",
                    help="compare with the block's derates, on the model's delay arcs in the top and not on its checks")
parser.add_argument("--from-pins", action="store_true",
                    help="as --derated, with the block timed from its pins: no driving cell on its clock ports")
args = parser.parse_args()
with_derates = args.derated or args.from_pins

handoff = Path(args.handoff)
flow = Path(args.flow)
work = Path(args.work)
corners = args.corners.split(",")
work.mkdir(parents=True, exist_ok=True)
problems = []


def fail(message):
    print(f"check-handoff-readback: FAIL, {message}")
    sys.exit(1)


for corner in corners:
    if corner not in CORNERS:
        fail(f"unknown corner {corner}")
inputs = [handoff / "khovsgol_sf.lef", flow / "final.odb"]
for corner in corners:
    inputs += [handoff / f"khovsgol_sf_{corner}.lib", handoff / f"khovsgol_sf_func_{corner}.sdc",
               flow / f"final.{corner}.spef"]
missing = [str(path) for path in inputs if not path.is_file()]
if missing:
    fail(f"missing {', '.join(missing)}")
for name in ("PLATFORM_DIR", "SRAM_DIR"):
    if name not in os.environ:
        fail(f"{name} is not set (source the flow's env.sh)")


# {pin: direction} of the signal pins, and the supply pins
def lef_pins(path):
    pins = {}
    supplies = []
    for name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", path.read_text(), re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.append(name)
        elif direction and direction.group(1) in ("INPUT", "OUTPUT"):
            pins[name] = direction.group(1).lower()
        else:
            problems.append(f"{path}: pin {name} has no input or output direction")
    return pins, supplies


def liberty_pins(path):
    return set(re.findall(r'^\s*pin\("?([^")]+)"?\)', path.read_text(), re.M))


# the clock of each port's input or output delay, the constant ports and
# the ports whose bound ignores clock latency
def sdc_ports(path):
    text = path.read_text().replace("\\\n", " ")
    clocks = {}
    for line in text.splitlines():
        found = re.match(r"set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]\s*$", line)
        if found:
            clocks.setdefault(found.group(3), set()).add(found.group(2))
        elif re.match(r"set_(input|output)_delay", line):
            problems.append(f"{path}: unparsed line: {line[:120]}")
    constants = dict((port, value) for value, port in
                     re.findall(r"set_case_analysis (\S+) \[get_ports \{(\S+)\}\]", text))
    unlatched = set()
    for line in text.splitlines():
        if line.startswith("set_max_delay") and "-ignore_clock_latency" in line and "-from" in line:
            start = line.split("-from", 1)[1].split("-to", 1)[0]
            unlatched |= set(re.findall(r"get_ports \{(\S+)\}", start))
    clock_ports = set(re.findall(r"create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]", text))
    return clocks, constants, unlatched, clock_ports


# the block's hand-off SDC without the port delays and loads, and from the
# pins without the drives of the clock ports; returns the drives dropped
def block_sdc(path, target):
    kept = []
    dropped = 0
    for line in path.read_text().splitlines():
        if re.match(r"set_(input_delay|output_delay|load) ", line):
            continue
        if args.from_pins and re.match(r"set_(driving_cell|drive) ", line):
            found = re.search(r"\[get_ports \{([^}]+)\}\]$", line)
            if not found:
                problems.append(f"{path}: unparsed line: {line[:120]}")
                continue
            names = set(found.group(1).split())
            if names & set(CLOCKS):
                if not names <= set(CLOCKS):
                    problems.append(f"{path}: clock and data ports driven in one line: {line[:120]}")
                dropped += 1
                continue
        kept.append(line)
    target.write_text("\n".join(kept) + "\n")
    return dropped


# the early and late derates of an SDC
def derates(path):
    found = {"early": 1.0, "late": 1.0}
    for line in path.read_text().splitlines():
        if line.startswith("set_timing_derate"):
            setting = re.match(r"set_timing_derate -(early|late) ([0-9.]+)$", line)
            if not setting:
                problems.append(f"{path}: unparsed line: {line}")
                continue
            found[setting.group(1)] = float(setting.group(2))
    return f"{found['early']} {found['late']}"


# a copy of a model without the setup arc of one pin
def drop_setup_arc(source, target, pin):
    lines = source.read_text().splitlines(keepends=True)
    start = next((number for number, line in enumerate(lines)
                  if re.match(rf'\s*pin\("?{re.escape(pin)}"?\)', line)), None)
    if start is None:
        fail(f"{source} has no pin {pin}")
    for number in range(start + 1, len(lines)):
        if re.match(r"\s*pin\(", lines[number]):
            break
        if "timing_type : setup_rising" in lines[number]:
            first = max(index for index in range(start, number) if re.match(r"\s*timing\(\)", lines[index]))
            depth = 0
            for last in range(first, len(lines)):
                depth += lines[last].count("{") - lines[last].count("}")
                if depth == 0:
                    break
            target.write_text("".join(lines[:first] + lines[last + 1:]))
            return
    fail(f"{source}: pin {pin} has no setup arc")


# port list and clocks
pins, supplies = lef_pins(handoff / "khovsgol_sf.lef")
libraries = {corner: handoff / f"khovsgol_sf_{corner}.lib" for corner in corners}
if args.drop_arc:
    label = re.sub(r"\W", "_", args.drop_arc)
    copy = work / f"khovsgol_sf_{corners[0]}_without_{label}.lib"
    drop_setup_arc(libraries[corners[0]], copy, args.drop_arc)
    libraries[corners[0]] = copy
    print(f"{corners[0]} model read from {copy}, setup arc of {args.drop_arc} removed")

sdc = {corner: sdc_ports(handoff / f"khovsgol_sf_func_{corner}.sdc") for corner in corners}
clocks, constants, unlatched, clock_ports = sdc[corners[0]]
for corner in corners[1:]:
    if sdc[corner][0] != clocks or sdc[corner][3] != clock_ports:
        problems.append(f"the port clocks of khovsgol_sf_func_{corner}.sdc differ from those of {corners[0]}")
clock_names = {port: name for name, port in clock_ports}
if set(clock_names) != set(CLOCKS) or any(
        port != name for port, name in clock_names.items()):
    problems.append(f"expected the four clocks on their own ports, found {sorted(clock_ports)}")
for corner in corners:
    model = liberty_pins(libraries[corner]) - set(supplies)
    if model != set(pins):
        problems.append(f"{corner} model and LEF differ in pins: "
                        f"{sorted(model ^ set(pins))[:6]}")

registers = []
for pin, direction in sorted(pins.items()):
    if pin in clock_names:
        continue
    domain = clocks.get(pin, set())
    if len(domain) != 1:
        problems.append(f"{pin} has {'no clock' if not domain else 'clocks ' + ' '.join(sorted(domain))} "
                        f"in the block's port delays")
        continue
    name = re.sub(r"\W", "_", pin).rstrip("_")
    registers.append(("input" if direction == "input" else "output", pin,
                      f"{'launch' if direction == 'input' else 'capture'}_{name}", domain.pop()))
if problems:
    fail("; ".join(problems))

# top-level netlist
buses = {}
for pin in pins:
    found = re.match(r"(\w+)\[(\d+)\]$", pin)
    if found:
        buses.setdefault(found.group(1), []).append(int(found.group(2)))
scalars = [pin for pin in pins if "[" not in pin]
lines = ["module handoff_top (core_clk, fsb0_clk, fsb1_clk, cfg_clk);"]
lines += [f"  input {clock};" for clock in sorted(clock_names)]
lines += [f"  wire [{max(bits)}:{min(bits)}] {bus};" for bus, bits in sorted(buses.items())]
lines += [f"  wire {pin};" for pin in sorted(scalars) if pin not in clock_names]
for kind, pin, register, clock in registers:
    end = f".Q({pin})" if kind == "input" else f".D({pin})"
    lines.append(f"  {REGISTER} {register} (.CLK({clock}), {end});")
connections = [f".{name}({name})" for name in sorted(set(buses) | set(scalars))]
lines.append(f"  khovsgol_sf block ({', '.join(connections)});")
lines.append("endmodule")
(work / "handoff_top.v").write_text("\n".join(lines) + "\n")
(work / "registers.txt").write_text("".join(f"{kind} {{{pin}}} {register} {clock}\n"
                                            for kind, pin, register, clock in registers))
derate = {}
drives = {}
for corner in corners:
    drives[corner] = block_sdc(handoff / f"khovsgol_sf_func_{corner}.sdc", work / f"block.{corner}.sdc")
    derate[corner] = derates(handoff / f"khovsgol_sf_func_{corner}.sdc")
    if with_derates and derate[corner] == "1.0 1.0":
        problems.append(f"khovsgol_sf_func_{corner}.sdc has no derates to compare with")
if problems:
    fail("; ".join(problems))


# both sessions of one corner, the top first because it sets the block's port conditions
def run_corner(corner, results):
    for view in ("top", "block"):
        started = time.time()
        (work / f"{view}.{corner}.txt").unlink(missing_ok=True)
        env = dict(os.environ, READBACK_VIEW=view, READBACK_CORNER=corner, READBACK_WORK=str(work),
                   READBACK_LEF=str(handoff / "khovsgol_sf.lef"), READBACK_LIB=str(libraries[corner]),
                   READBACK_DERATE=derate[corner], READBACK_REGISTER=REGISTER,
                   READBACK_CASE=" ".join(f"{port} {value}" for port, value in sorted(constants.items())),
                   READBACK_DB=str(flow / "final.odb"), READBACK_SPEF=str(flow / f"final.{corner}.spef"))
        with open(work / f"{view}.{corner}.log", "w") as log:
            status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "checks/handoff_readback.tcl"],
                                    env=env, stdout=log, stderr=subprocess.STDOUT).returncode
        results[corner, view] = (status, time.time() - started)
        if status != 0:
            return


results = {}
threads = [threading.Thread(target=run_corner, args=(corner, results)) for corner in corners]
for thread in threads:
    thread.start()
for thread in threads:
    thread.join()


# {label: {(port, check, clock): slack}}, {port: (loads, drivers)}, or why there are none
def read_view(path):
    slacks = {"bare": {}, "ocv": {}}
    nets = {}
    if not path.is_file():
        return f"{path} is missing"
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "done":
        return f"{path} is incomplete"
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split()
        try:
            if fields[0] == "slack" and len(fields) == 6 and fields[1] in slacks and fields[3] in ("setup", "hold"):
                slacks[fields[1]][fields[2], fields[3], fields[4]] = float(fields[5])
                continue
            if fields[0] == "net" and len(fields) in (3, 4):
                nets[fields[1]] = (int(fields[2]), fields[3].split(",") if len(fields) == 4 else [])
                continue
        except ValueError:
            pass
        return f"{path}:{number}: unparsed line: {line}"
    return slacks, nets


# rows of (difference, port, check, clock, top, block, note) and the ports left out, with the reason
def compare(top_slacks, block_slacks, nets):
    rows = []
    skipped = []
    for kind, pin, register, clock in registers:
        for check in ("setup", "hold"):
            ends = sorted({key[2] for key in top_slacks if key[:2] == (pin, check)}
                          | {key[2] for key in block_slacks if key[:2] == (pin, check)})
            # a setup arc counts from the clock pin, so a bound that ignores
            # clock latency has no form in the model; such ports are listed
            if pin in unlatched:
                skipped.append((pin, check, "bound by set_max_delay -ignore_clock_latency"))
                continue
            if not ends:
                loads, drivers = nets.get(pin, (None, []))
                if pin in constants:
                    skipped.append((pin, check, "held constant by set_case_analysis"))
                elif kind == "input" and loads == 0:
                    skipped.append((pin, check, "no load inside the block"))
                elif kind == "output" and drivers and all(name.startswith("sg13g2_tie") for name in drivers):
                    skipped.append((pin, check, f"driven by {drivers[0]}"))
                else:
                    rows.append((float("inf"), pin, check, "-", None, None, "no path in either view"))
                continue
            for end in ends:
                above = top_slacks.get((pin, check, end))
                below = block_slacks.get((pin, check, end))
                if above is None or below is None:
                    rows.append((float("inf"), pin, check, end, above, below,
                                 f"no path in the {'top' if above is None else 'block'} view"))
                else:
                    rows.append((abs(above - below), pin, check, end, above, below, ""))
    rows.sort(key=lambda row: (-row[0], row[1], row[2], row[3]))
    return rows, skipped


def worst(rows, check):
    return max((row[0] for row in rows if row[2] == check and row[0] != float("inf")), default=float("nan"))


# Both views with the block's derates. A model that gives more slack than
# the block is optimistic; either way the limit is the same.
def report_derated(corner, top, block):
    rows, skipped = compare(top[0]["ocv"], block[0]["ocv"], block[1])
    bare, _ = compare(top[0]["bare"], block[0]["bare"], block[1])
    compared = [row for row in rows if row[0] != float("inf")]
    bad = [row for row in rows if row[0] > LIMIT]
    times = ", ".join(f"{view} {results[corner, view][1]:.0f} s" for view in ("top", "block"))
    print(f"{corner}: {len(compared)} port paths compared with derates (sessions: {times})")
    if args.from_pins:
        print(f"  block timed from its pins, {drives[corner]} drives of clock ports left out of the hand-off SDC")
    print(f"  {'port':24s} {'check':6s} {'clock':9s} {'top':>9s} {'block':>9s} {'differ':>9s}")
    for difference, pin, check, end, above, below, note in rows[:args.worst]:
        if note:
            print(f"  {pin:24s} {check:6s} {end:9s} {'-' if above is None else f'{above:.3f}':>9s} "
                  f"{'-' if below is None else f'{below:.3f}':>9s} {'':9s} {note}")
        else:
            side = "optimistic" if above > below else "pessimistic"
            print(f"  {pin:24s} {check:6s} {end:9s} {above:9.3f} {below:9.3f} {difference * 1000:6.1f} ps"
                  f"  {side}{', over limit' if difference > LIMIT else ''}")
    reasons = {}
    for pin, check, reason in skipped:
        reasons.setdefault(reason, set()).add(pin)
    for reason, names in sorted(reasons.items()):
        names = sorted(names)
        print(f"  not compared, {reason}: {len(names)} ports ({' '.join(names[:5])}{' ...' if len(names) > 5 else ''})")
    print(f"  without derates in either view, the views differ by up to {worst(bare, 'setup') * 1000:.1f} ps "
          f"in setup and {worst(bare, 'hold') * 1000:.1f} ps in hold")
    figures = []
    for check in ("setup", "hold"):
        for side, sign in (("optimistic", 1), ("pessimistic", -1)):
            share = [sign * (row[4] - row[5]) for row in compared if row[2] == check]
            figures.append(f"{check} {side} {max([0.0] + share) * 1000:.1f} ps")
    summary.append(f"{corner}: worst {', '.join(figures)}, {len(bad)} failing")
    return bool(bad) or not compared


failed = False
summary = []
for corner in corners:
    if any(results.get((corner, view), ("not run", 0))[0] != 0 for view in ("top", "block")):
        for view in ("top", "block"):
            status = results.get((corner, view), ("not run", 0))[0]
            if status == 0:
                continue
            print(f"{corner}: {view} session failed (exit {status}), see {work / view}.{corner}.log")
        failed = True
        continue
    top = read_view(work / f"top.{corner}.txt")
    block = read_view(work / f"block.{corner}.txt")
    if isinstance(top, str) or isinstance(block, str):
        print(f"{corner}: {top if isinstance(top, str) else block}")
        failed = True
        continue
    if with_derates:
        failed |= report_derated(corner, top, block)
        continue

    rows, skipped = compare(top[0]["bare"], block[0]["bare"], block[1])
    derated, _ = compare(top[0]["ocv"], block[0]["ocv"], block[1])
    compared = [row for row in rows if row[0] != float("inf")]
    bad = [row for row in rows if row[0] > LIMIT]
    times = ", ".join(f"{view} {results[corner, view][1]:.0f} s" for view in ("top", "block"))
    print(f"{corner}: {len(compared)} port paths compared (sessions: {times})")
    print(f"  {'port':24s} {'check':6s} {'clock':9s} {'top':>9s} {'block':>9s} {'differ':>9s}")
    for difference, pin, check, end, above, below, note in rows[:args.worst]:
        if note:
            print(f"  {pin:24s} {check:6s} {end:9s} {'-' if above is None else f'{above:.3f}':>9s} "
                  f"{'-' if below is None else f'{below:.3f}':>9s} {'':9s} {note}")
        else:
            print(f"  {pin:24s} {check:6s} {end:9s} {above:9.3f} {below:9.3f} {difference * 1000:6.1f} ps"
                  f"{'  over limit' if difference > LIMIT else ''}")
    reasons = {}
    for pin, check, reason in skipped:
        reasons.setdefault(reason, set()).add(pin)
    for reason, names in sorted(reasons.items()):
        names = sorted(names)
        print(f"  not compared, {reason}: {len(names)} ports ({' '.join(names[:5])}{' ...' if len(names) > 5 else ''})")
    kinds = {pin: kind for kind, pin, register, clock in registers}
    for kind in ("output", "input"):
        share = [row for row in derated if kinds[row[1]] == kind]
        print(f"  with the block's derates, on the model's delay arcs in the top, {kind}s differ by up to "
              f"{worst(share, 'setup') * 1000:.1f} ps in setup and {worst(share, 'hold') * 1000:.1f} ps in hold")
    failed |= bool(bad) or not compared
    summary.append(f"{corner}: worst setup {worst(rows, 'setup') * 1000:.1f} ps, hold {worst(rows, 'hold') * 1000:.1f} ps"
                   f", {len(bad)} failing")

if with_derates:
    print(f"limit: top and block slack of every port path within {LIMIT * 1000:.0f} ps, both with the block's "
          f"derates, in the top on the model's delay arcs and not on its checks"
          f"{', the block without a driving cell on its clock ports' if args.from_pins else ''}")
else:
    print(f"limit: top and block slack of every port path within {LIMIT * 1000:.0f} ps, both without derates")
for line in summary:
    print(line)
if args.from_pins:
    name = "check-handoff-readback-pins"
elif args.derated:
    name = "check-handoff-readback-derated"
else:
    name = "check-handoff-readback"
print(f"{name}: {'FAIL' if failed else 'PASS'} on {handoff}")
sys.exit(1 if failed else 0)
