#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

MODES = ("func", "shift")
RESULT = re.compile(r"^hold typical (\w+) (-?\d+\.\d+) ns at (\S*) \((.+)\)$", re.M)

parser = argparse.ArgumentParser(description="worst hold slack at the typical corner in each mode")
parser.add_argument("database", nargs="?", default="build/flow/final.odb")
parser.add_argument("--work", default="build/checks/hold_typical")
args = parser.parse_args()

if not Path(args.database).is_file():
    sys.exit(f"check-hold-typical: FAIL, cannot read {args.database}")
work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)

# one openroad session for each mode, both at once
sessions = {}
for mode in MODES:
    env = dict(os.environ, SIGNOFF_MODE=mode, SIGNOFF_CORNER="typ_1p20V_25C", SIGNOFF_ROLE="typical",
               CHECK_DB=args.database, CHECK_WORK=str(work))
    log = open(work / f"{mode}.log", "w")
    sessions[mode] = (subprocess.Popen(
        ["openroad", "-no_init", "-no_splash", "-exit", "checks/hold_typical.tcl"],
        env=env, stdout=log, stderr=subprocess.STDOUT), log)

failed = False
for mode, (session, log) in sessions.items():
    try:
        status = session.wait(timeout=3600)
    except subprocess.TimeoutExpired:
        session.kill()
        status = "timeout"
    log.close()
    text = (work / f"{mode}.log").read_text()
    found = [match for match in RESULT.finditer(text) if match.group(1) == mode]
    if status != 0 or len(found) != 1:
        print(f"{mode:6s} no result (openroad exit {status}), see {work / mode}.log")
        failed = True
        continue
    slack = float(found[0].group(2))
    print(f"{mode:6s} worst hold slack {slack:7.3f} ns at {found[0].group(3)} ({found[0].group(4)})")
    failed |= slack < 0

print(f"check-hold-typical: {'FAIL' if failed else 'PASS'} on {args.database}")
sys.exit(1 if failed else 0)
