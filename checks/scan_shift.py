#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
CELL_MODELS = KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"
SRAM_MODELS = [KIT / "sg13g2_sram/verilog" / name for name in (
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_512x16_c2_bm_bist.v")]
CHAINS = 8
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class NetlistError(Exception):
    pass


def cell_outputs(models):
    outputs = {}
    for path in models:
        for match in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", path.read_text(), re.S | re.M):
            outputs[match.group(1)] = set(re.findall(r"\boutput\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)",
                                                    match.group(2)))
    return outputs


# ports {name: direction}, instances {name: (cell, {pin: [nets]})} and
# assigns {net: net} of the top module, with buses split into bits
def read_netlist(path, top):
    tokens = [token for token in TOKEN.findall(path.read_text()) if not token.startswith(("//", "/*"))]
    try:
        start = next(index for index in range(len(tokens) - 1)
                     if tokens[index] == "module" and tokens[index + 1].lstrip("\\") == top)
    except StopIteration:
        raise NetlistError(f"module {top} not found in {path}")
    position = start

    def net_at(index):
        token = tokens[index]
        if token == "{":
            names = []
            index += 1
            while tokens[index] != "}":
                part, index = net_at(index)
                names += part
                if tokens[index] == ",":
                    index += 1
            return names, index + 1
        if token == ")":
            return [], index
        name = token[1:] if token.startswith("\\") else token
        index += 1
        if tokens[index] == "[":
            closing = tokens.index("]", index)
            name += "[" + "".join(tokens[index + 1:closing]) + "]"
            index = closing + 1
        return [name], index

    ports = {}
    instances = {}
    aliases = {}
    while position < len(tokens):
        statement_start = position
        keyword = tokens[position]
        if keyword == "endmodule":
            break
        end = position
        while tokens[end] != ";":
            end += 1
        if keyword in ("input", "output", "inout"):
            width = None
            index = position + 1
            if tokens[index] == "[":
                msb, lsb = int(tokens[index + 1]), int(tokens[index + 3])
                width = (msb, lsb)
                index += 5
            for name in tokens[index:end]:
                if name == ",":
                    continue
                name = name.lstrip("\\")
                if width is None:
                    ports[name] = keyword
                else:
                    for bit in range(min(width), max(width) + 1):
                        ports[f"{name}[{bit}]"] = keyword
        elif keyword == "assign":
            left, index = net_at(position + 1)
            right, index = net_at(index + 1)
            if len(left) != len(right):
                raise NetlistError(f"assign with unequal widths: {' '.join(tokens[position:end])}")
            for target, value in zip(left, right):
                aliases[target] = value
        elif keyword not in ("module", "wire", "reg", "supply0", "supply1") and tokens[position + 2] == "(":
            cell = keyword
            instance = tokens[position + 1].lstrip("\\")
            pins = {}
            index = position + 3
            while index < end and tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != "." or tokens[index + 2] != "(":
                    raise NetlistError(f"unparsed connection in {instance}: {' '.join(tokens[index:index + 4])}")
                pin = tokens[index + 1]
                nets, index = net_at(index + 3)
                pins[pin] = nets
                index += 1
            instances[instance] = (cell, pins)
        elif keyword not in ("module", "wire", "reg", "supply0", "supply1"):
            raise NetlistError(f"unparsed statement: {' '.join(tokens[statement_start:end + 1])[:120]}")
        position = end + 1
    return ports, instances, aliases


# each scan_out back to its scan_in through flops, lockup latches, buffers and
# inverters, as (scan_in bit, flops, inversions)
def trace_chains(ports, instances, aliases, outputs):
    drivers = {}
    for instance, (cell, pins) in instances.items():
        if cell not in outputs:
            raise NetlistError(f"no model of cell {cell} ({instance})")
        for pin, nets in pins.items():
            if pin in outputs[cell]:
                for net in nets:
                    drivers[net] = (instance, pin)

    scan_flops = {name for name, (cell, pins) in instances.items() if "SCD" in pins}
    plain_flops = sorted(name for name, (cell, pins) in instances.items()
                         if {"CLK", "D"} <= set(pins) and "SCD" not in pins)
    if plain_flops:
        raise NetlistError(f"{len(plain_flops)} flops without scan, for example {plain_flops[0]}")
    on_chain = set()
    chains = []
    for chain in range(CHAINS):
        net = f"scan_out[{chain}]"
        if ports.get(net) != "output":
            raise NetlistError(f"{net} is not an output port")
        flops = 0
        inversions = 0
        visited = set()
        while True:
            while net in aliases:
                net = aliases[net]
            match = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if match and ports.get(net) == "input":
                chains.append((int(match.group(1)), flops, inversions % 2))
                break
            if net not in drivers:
                raise NetlistError(f"chain {chain}: net {net} has no driver, {flops} flops from scan_out")
            instance, pin = drivers[net]
            if instance in visited:
                raise NetlistError(f"chain {chain}: loop through {instance}")
            visited.add(instance)
            cell, pins = instances[instance]
            if "SCD" in pins and pin == "Q":
                flops += 1
                on_chain.add(instance)
                source = "SCD"
            elif set(pins) >= {"D", "Q"} and ("GATE_N" in pins or "GATE" in pins):
                source = "D"
            elif pin in ("X", "Y") and set(pins) == {"A", pin}:
                inversions += pin == "Y"
                source = "A"
            else:
                raise NetlistError(f"chain {chain}: {net} is driven by {cell} {instance}/{pin}, "
                                   f"which does not pass scan data")
            net = pins[source][0]
    return chains, scan_flops - on_chain


parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of a netlist")
parser.add_argument("netlist", nargs="?", default="build/flow/final.v")
parser.add_argument("--top", default="khovsgol_sf")
parser.add_argument("--work", default="build/checks/scan_shift")
args = parser.parse_args()

netlist = Path(args.netlist)
work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)
if not netlist.is_file():
    sys.exit(f"check-scan-shift: FAIL, cannot read {netlist}")

# Icarus evaluates a buffered clock a delta later than the flop that feeds the
# next one, so every flop and latch output gets 10 ps to keep the shift order.
models = work / "sg13g2_stdcell_delayed.v"
text = re.sub(r"buf \((Q|Q_N), (int_fwire_IQN?)\);", r"buf #(0.01) (\1, \2);", CELL_MODELS.read_text())
for cell in ("sg13g2_sdfrbpq_1", "sg13g2_dllrq_1"):
    if "buf #(0.01) (Q," not in re.search(rf"^module {cell} .*?^endmodule", text, re.S | re.M).group(0):
        sys.exit(f"check-scan-shift: FAIL, the output of {cell} was not found in {CELL_MODELS}")
models.write_text(text)

try:
    ports, instances, aliases = read_netlist(netlist, args.top)
    chains, missed = trace_chains(ports, instances, aliases, cell_outputs([CELL_MODELS] + SRAM_MODELS))
except NetlistError as error:
    print(f"netlist: {error}")
    sys.exit("check-scan-shift: FAIL")
lengths = [flops for source, flops, inversions in chains]
print(f"{len(chains)} chains, {sum(lengths)} scan flops on them, lengths {min(lengths)} to {max(lengths)}")
if missed:
    print(f"{len(missed)} scan flops are on no chain, for example {sorted(missed)[0]}")
    sys.exit("check-scan-shift: FAIL")

binary = work / "scan_shift.vvp"
compile_log = work / "compile.log"
with open(compile_log, "w") as log:
    status = subprocess.call(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", str(binary),
                              str(KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v"), str(models),
                              *map(str, SRAM_MODELS), str(netlist), "checks/scan_shift_tb.sv"],
                             stdout=log, stderr=subprocess.STDOUT)
if status != 0:
    print(f"iverilog failed, see {compile_log}")
    sys.exit("check-scan-shift: FAIL")

# the ports at their functional offsets, then the bus and cfg_clk registers
# clocked ahead of the core_clk registers, as the shorter trees place them
RUNS = {"offsets": "+core_delay=0 +cfg_delay=0 +fsb0_delay=0.5 +fsb1_delay=1.5",
        "core late": "+core_delay=0.5 +cfg_delay=0 +fsb0_delay=0 +fsb1_delay=0"}
plusargs = [f"+chains={len(chains)}"]
for index, (source, flops, inversions) in enumerate(chains):
    plusargs += [f"+source{index}={source}", f"+length{index}={flops}", f"+invert{index}={inversions}"]
passed = True
for name, delays in RUNS.items():
    log = work / f"shift_{name.replace(' ', '_')}.log"
    run = subprocess.run(["vvp", "-n", str(binary), *plusargs, *delays.split()],
                         capture_output=True, text=True, timeout=3600)
    log.write_text(run.stdout + run.stderr)
    print(f"{name}: {delays}")
    for line in run.stdout.splitlines():
        if line.startswith("chain "):
            print(f"  {line}")
    verdicts = [line for line in run.stdout.splitlines() if line in ("SCAN PASS", "SCAN FAIL")]
    if not verdicts:
        print(f"  no verdict from the simulation, see {log}")
    passed &= run.returncode == 0 and verdicts == ["SCAN PASS"]

print(f"check-scan-shift: {'PASS' if passed else 'FAIL'} on {netlist}")
sys.exit(0 if passed else 1)
