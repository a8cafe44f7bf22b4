#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
MODELS = [KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
          KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
          KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
          KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
          KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v"]

parser = argparse.ArgumentParser(description="four-state simulation: no unknown control output after reset")
parser.add_argument("--rtl", default="rtl")
parser.add_argument("--netlist", default="build/flow/synth.v")
parser.add_argument("--work", default="build/checks/xprop")
args = parser.parse_args()

work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)

# the package first, as the RTL expects
sources = sorted(Path(args.rtl).glob("*.sv"))
sources.sort(key=lambda path: path.name != "sf_pkg.sv")
designs = {"rtl": sources}
if Path(args.netlist).is_file():
    designs["netlist"] = [Path(args.netlist)]
else:
    print(f"netlist: {args.netlist} not found, not simulated")

failed = not sources
if not sources:
    print(f"rtl: no sources in {args.rtl}")
for design, files in designs.items():
    if not files:
        continue
    binary = work / f"{design}.vvp"
    log = work / f"{design}.log"
    with open(log, "w") as output:
        status = subprocess.call(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "xprop_tb", "-o", str(binary),
                                  *map(str, MODELS), *map(str, files), "checks/xprop_tb.sv"],
                                 stdout=output, stderr=subprocess.STDOUT)
    if status != 0:
        errors = [line for line in log.read_text().splitlines() if "sorry: ifnone" not in line]
        print(f"{design}: iverilog failed: {errors[0] if errors else ''} (see {log})")
        failed = True
        continue
    run = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=1800)
    log.write_text(run.stdout + run.stderr)
    summary = re.search(r"^xprop: .*$", run.stdout, re.M)
    verdicts = re.findall(r"^XPROP (PASS|FAIL)$", run.stdout, re.M)
    assertions = len(re.findall(r"^ERROR: ", run.stdout, re.M))
    for line in re.findall(r"^unknown .*$", run.stdout, re.M)[:5]:
        print(f"{design}: {line}")
    if run.returncode != 0 or not summary or len(verdicts) != 1:
        print(f"{design}: no verdict from the simulation (see {log})")
        failed = True
        continue
    print(f"{design}: {summary.group(0)[len('xprop: '):]}, {assertions} assertion messages, {verdicts[0]}")
    failed |= verdicts[0] != "PASS"

print(f"check-xprop: {'FAIL' if failed else 'PASS'}")
sys.exit(1 if failed else 0)
