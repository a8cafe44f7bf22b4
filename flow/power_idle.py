#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
CELL_MODELS = KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"
CELL_PRIMITIVES = KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v"
SRAM_MODELS = [KIT / "sg13g2_sram/verilog" / name for name in (
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_512x16_c2_bm_bist.v")]


def fail(message):
    print(message)
    sys.exit("power-idle: FAIL")


# OpenSTA's VCD reader takes the token after a real value for a new one, so
# an identifier after it that starts with # or a digit is read as a
# timestamp or a value change. The real and parameter variables (the SRAM
# models' internals) are removed, with their values.
def drop_real_variables(path):
    dropped = set()
    kept = path.with_suffix(".kept")
    with open(path) as vcd, open(kept, "w") as out:
        in_header = True
        for line in vcd:
            if in_header:
                fields = line.split()
                if line.startswith("$var") and fields[1] in ("real", "parameter"):
                    dropped.add(fields[3])
                    continue
                if line.startswith("$enddefinitions"):
                    in_header = False
            elif line[:1] in "rRbB" and line.split()[-1] in dropped:
                continue
            out.write(line)
    kept.replace(path)
    return len(dropped)


# timestamps, value changes and the last time of a VCD, with the scope of the
# design checked
def vcd_summary(path, scope):
    stamps = 0
    changes = 0
    last = None
    scopes = []
    timescale = None
    in_header = True
    with open(path) as vcd:
        for line in vcd:
            if in_header:
                if line.startswith("$scope"):
                    scopes.append(line.split()[2])
                elif line.startswith("$timescale"):
                    timescale = line.split()[1] if len(line.split()) > 2 else next(vcd).strip()
                elif line.startswith("$enddefinitions"):
                    in_header = False
                continue
            if line.startswith("#"):
                stamps += 1
                last = int(line[1:])
            elif line[:1] in "01xzXZbr":
                changes += 1
    return {"stamps": stamps, "changes": changes, "last": last, "top_scopes": scopes[:2],
            "timescale": timescale, "scope_found": "/".join(scopes[:2]) == scope}


parser = argparse.ArgumentParser(description="gate-level idle run of a final netlist, with a VCD of the idle window")
parser.add_argument("netlist")
parser.add_argument("--top", default="khovsgol_sf")
parser.add_argument("--work", default="build/power/idle")
parser.add_argument("--window", type=int, default=1000, help="core cycles in the dumped window")
parser.add_argument("--bus-offset", type=float, default=0.9, help="bus clocks behind core_clk, ns")
args = parser.parse_args()

netlist = Path(args.netlist)
work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)
if not netlist.is_file():
    fail(f"cannot read {netlist}")
for path in [CELL_MODELS, CELL_PRIMITIVES, *SRAM_MODELS]:
    if not path.is_file():
        fail(f"cannot read {path}")

# Icarus evaluates a buffered clock one delta after the flop that feeds the
# next stage, so every flop and latch output is delayed by 10 ps to keep the
# capture order of a zero-delay netlist.
models = work / "sg13g2_stdcell_delayed.v"
text, count = re.subn(r"buf \((Q|Q_N), (int_fwire_IQN?)\);", r"buf #(0.01) (\1, \2);", CELL_MODELS.read_text())
for cell in ("sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_1", "sg13g2_dllrq_1"):
    body = re.search(rf"^module {cell} .*?^endmodule", text, re.S | re.M)
    if body is None or "buf #(0.01) (Q," not in body.group(0):
        fail(f"the output of {cell} was not found in {CELL_MODELS}")
models.write_text(text)

binary = work / "power_idle.vvp"
compile_log = work / "compile.log"
with open(compile_log, "w") as log:
    status = subprocess.call(["iverilog", "-g2012", "-s", "power_idle_tb", "-o", str(binary),
                              str(CELL_PRIMITIVES), str(models), *map(str, SRAM_MODELS), str(netlist),
                              "flow/power_idle_tb.sv"], stdout=log, stderr=subprocess.STDOUT)
if status != 0:
    fail(f"iverilog failed, see {compile_log}")

vcd = work / "idle.vcd"
if vcd.exists():
    vcd.unlink()
run_log = work / "run.log"
try:
    run = subprocess.run(["vvp", "-n", str(binary), f"+window={args.window}", f"+bus_offset={args.bus_offset}",
                          f"+vcd={vcd}"], capture_output=True, text=True, timeout=7200)
except subprocess.TimeoutExpired:
    fail("the simulation ran over two hours")
run_log.write_text(run.stdout + run.stderr)
for line in run.stdout.splitlines():
    if not line.startswith(("VCD info", "$finish")):
        print(line)
if run.returncode != 0 or "IDLE PASS" not in run.stdout.splitlines():
    fail(f"the simulation did not pass, see {run_log}")

if not vcd.is_file() or vcd.stat().st_size == 0:
    fail(f"no VCD written at {vcd}")
print(f"{drop_real_variables(vcd)} real and parameter variables removed from the VCD")
summary = vcd_summary(vcd, "power_idle_tb/dut")
print(f"{vcd}: {vcd.stat().st_size / 1e6:.1f} MB, {summary['stamps']} timestamps, "
      f"{summary['changes']} value changes, last at {summary['last']} ({summary['timescale']})")
if not summary["scope_found"]:
    fail(f"scope power_idle_tb/dut not at the top of the VCD ({summary['top_scopes']})")
if summary["stamps"] < 2 * args.window or summary["changes"] == 0:
    fail("the VCD holds fewer timestamps than two a core cycle")
print(f"power-idle simulation: PASS on {netlist}")
