#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
MODELS = [KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
          KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
          KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v",
          KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
          KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
MONITOR = Path("checks/register_crossing_monitor.sv")
BUILD_SECONDS = 600
RUN_SECONDS = 60
SUMMARY = re.compile(r"^register crossing: samples (\d+) violations (\d+) repeated (\d+) closest (-?[0-9.]+) ns changes (\d+)$")

parser = argparse.ArgumentParser(description="core_rdata held for a core period before the port takes it")
parser.add_argument("--rtl", nargs="+", required=True, help="RTL files, the package first")
parser.add_argument("--design", default="design.json", help="names the bench and its runs")
parser.add_argument("--work", default="build/checks/register_crossing")
parser.add_argument("--period", default="8.47")
parser.add_argument("--jobs", type=int, default=4)
args = parser.parse_args()

work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)
failures = []


def finish():
    for message in failures:
        print(f"FAIL {message}")
    print(f"check-register-crossing: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


# tools and inputs
if not shutil.which("verilator"):
    failures.append("verilator not found")
try:
    bench = json.loads(Path(args.design).read_text())["bench"]
    sources = [Path(name) for name in bench["files"]]
    top = bench["top"]
    plusargs = bench["plusargs"]
except (OSError, ValueError, KeyError, TypeError) as error:
    failures.append(f"cannot read the bench from {args.design}: {error}")
    finish()
for path in [*map(Path, args.rtl), *sources, MONITOR, *MODELS]:
    if not path.is_file():
        failures.append(f"cannot read {path}")
if not plusargs:
    failures.append(f"{args.design} names no bench run")
if failures:
    finish()

# the bench with the monitor bound into khovsgol_sf
objects = work / "obj"
shutil.rmtree(objects, ignore_errors=True)
log = work / "build.log"
command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--timescale", "1ns/1ps", "-Wno-fatal",
           "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "--top-module", top, *map(str, MODELS), *args.rtl,
           *map(str, sources), str(MONITOR), "--Mdir", str(objects), "-o", "Vbench"]
try:
    with open(log, "w") as output:
        status = subprocess.call(command, stdout=output, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS)
except subprocess.TimeoutExpired:
    status = f"no end within {BUILD_SECONDS} s"
if status != 0:
    errors = [line for line in log.read_text().splitlines() if line.startswith("%Error")]
    failures.append(f"verilator failed: {errors[0] if errors else status} (see {log})")
    finish()

# every run of the bench, each judged on its own
total = 0
for entry in plusargs:
    name = entry.replace("+", "").replace(" ", ",")
    try:
        run = subprocess.run([str(objects / "Vbench"), *entry.split(), f"+period_ns={args.period}"],
                             capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        failures.append(f"{name}: no end within {RUN_SECONDS} s")
        continue
    text = run.stdout + run.stderr
    (work / f"{name.replace('=', '_').replace(',', '_')}.log").write_text(text)
    lines = text.splitlines()
    if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        failures.append(f"{name}: the bench run did not pass, so its stimulus is not the one judged")
    summaries = [SUMMARY.match(line) for line in lines if line.startswith("register crossing: samples")]
    if len(summaries) != 1 or summaries[0] is None:
        failures.append(f"{name}: no summary line from the monitor")
        continue
    samples, violations, repeated = (int(summaries[0][index]) for index in (1, 2, 3))
    closest = float(summaries[0][4])
    if samples and not int(summaries[0][5]):
        failures.append(f"{name}: the monitor saw core_rdata change at no time, so its gaps are not measured")
    total += samples
    print(f"{name:24s} answers {samples:5d}  closest change {closest:10.3f} ns  violations {violations}"
          f"  made again {repeated}")
    for line in lines:
        if line.startswith(("register crossing: core_rdata changed", "register crossing: the core made")):
            print(f"  {line.removeprefix('register crossing: ')}")
    if violations:
        failures.append(f"{name}: core_rdata changed within {args.period} ns of the port's sample {violations} times,"
                        f" closest {closest:.3f} ns")
    if repeated:
        failures.append(f"{name}: the core made {repeated} answered requests more than once")
if total == 0:
    failures.append("no run had the port take core_rdata")
finish()
