#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

KIT = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
MODELS = [KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
          KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
          KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
          KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
          KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v"]
BENCH = Path("tb/powerup_tb.sv")

parser = argparse.ArgumentParser(description="four-state power-up: register reset values after the worst reset order")
parser.add_argument("--rtl", nargs="+", required=True, help="RTL files, or folders of them")
parser.add_argument("--entries", nargs="+", type=int, default=[32, 24])
parser.add_argument("--work", default="build/checks/powerup")
parser.add_argument("--netlist", action="store_true", help="the sources are a synthesized netlist of one entry count")
parser.add_argument("--jobs", type=int, default=2)
args = parser.parse_args()

work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)

sources = []
for name in args.rtl:
    path = Path(name)
    sources += sorted(path.glob("*.sv")) if path.is_dir() else [path]

# the package first, as the RTL expects
sources.sort(key=lambda path: path.name != "sf_pkg.sv")
missing = [str(path) for path in [*MODELS, BENCH, *sources] if not path.is_file()]


# Version 12 leaves the cell models' delayed clock pins undriven, so every
# gated clock stays X and each register reads X whatever the RTL does.
def iverilog_version():
    try:
        banner = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    except OSError:
        return None
    match = re.search(r"Icarus Verilog version (\d+)", banner)
    return int(match.group(1)) if match else None


def simulate(entries):
    binary = work / f"entries_{entries}.vvp"
    log = work / f"entries_{entries}.log"
    start = time.monotonic()
    try:
        netlist = ["-DNETLIST"] if args.netlist else []
        build = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", *netlist, "-s", "powerup_tb",
                                "-P", f"powerup_tb.TRACKER_ENTRIES={entries}", "-o", str(binary),
                                *map(str, MODELS), *map(str, sources), str(BENCH)],
                               capture_output=True, text=True)
    except OSError as error:
        return [f"iverilog failed: {error}"], False
    if build.returncode != 0:
        log.write_text(build.stdout + build.stderr)
        errors = [line for line in (build.stdout + build.stderr).splitlines() if "error" in line.lower()]
        return [f"iverilog failed: {errors[0] if errors else ''} (see {log})"], False

    try:
        run = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        return [f"vvp failed: {error}"], False
    log.write_text(run.stdout + run.stderr)
    seconds = time.monotonic() - start

    lines = [line for line in run.stdout.splitlines() if not re.search(r"\$finish called at", line)]
    verdicts = [line for line in lines if re.fullmatch(r"POWERUP (PASS|FAIL)", line)]
    summary = any(line.startswith(f"powerup: TRACKER_ENTRIES {entries},") for line in lines)
    shown = [line for line in lines if line not in verdicts]
    if run.returncode != 0 or len(verdicts) != 1 or not lines or lines[-1] != verdicts[0] or not summary:
        return shown + [f"no verdict from the simulation (see {log})"], False
    return shown + [f"{verdicts[0]}, {seconds:.1f} s"], verdicts[0] == "POWERUP PASS"


failed = bool(missing) or not sources
for path in missing:
    print(f"not found: {path}")
if not sources:
    print("no RTL sources")
version = iverilog_version()
if version is None or version < 13:
    print(f"iverilog version {version if version is not None else 'unknown'}, 13 or later needed")
    failed = True

if not failed:
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for entries, (lines, passed) in zip(args.entries, pool.map(simulate, args.entries)):
            for line in lines:
                print(f"entries {entries}: {line}")
            failed |= not passed

print("POWERUP FAIL" if failed else "POWERUP PASS")
sys.exit(1 if failed else 0)
