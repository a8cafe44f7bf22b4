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
LIBERTY = [KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
           KIT / "sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib",
           KIT / "sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib"]
MONITOR = Path("checks/clock_gates_monitor.sv")
IDLE_TOP = Path("checks/clock_gates_idle.sv")
CLOCKS = ("core_clk", "fsb0_clk", "fsb1_clk", "cfg_clk")
GATE_CELL = "sg13g2_slgcp_1"
SRAM_CELL = re.compile(r"RM_IHPSG13_2P_\w+$")
BUILD_SECONDS = 600
RUN_SECONDS = 60
MAX_PRINTED = 30
FIELDS = ("bits", "edges", "passed", "pulses", "loads", "changed", "acted", "excused", "wasted", "missed", "moved")
GATE_LINE = re.compile(r"^gate (\S+) " + " ".join(rf"{field} (\d+)" for field in FIELDS) + "$")

# Gates whose registers are written ahead of a late decision. The monitor
# names the edges of such a write (excused), which count as used here and
# are reported as a finding. Every other gate is judged strictly.
EARLY_WRITES = [
    (re.compile(r"g_queue\[\d\]\.u_defer\.u_wait_gate$"),
     "every retirement and bus reset opens it, whether or not a wait set holds the entry"),
    (re.compile(r"g_queue\[\d\]\.u_snoop\.g_slot\[\d+\]\.u_gate$"),
     "both queues' tail slots are written for every admitted read in L4 ahead of the push decision"),
    (re.compile(r"u_tracker\.g_entry\[\d+\]\.gate$"),
     "free entries are written for every read in L1 and every admitted read in L4 ahead of the outcome"),
]

# each group must see a commanded load in the workload
GROUPS = [
    ("register file", re.compile(r"u_regfile\.")),
    ("skid queue of bus 0", re.compile(r"g_skid\[0\]\.")),
    ("skid queue of bus 1", re.compile(r"g_skid\[1\]\.")),
    ("defer-reply slots of bus 0", re.compile(r"g_queue\[0\]\.u_defer\.g_slot")),
    ("defer-reply slots of bus 1", re.compile(r"g_queue\[1\]\.u_defer\.g_slot")),
    ("wait sets of bus 0", re.compile(r"g_queue\[0\]\.u_defer\.u_wait_gate")),
    ("wait sets of bus 1", re.compile(r"g_queue\[1\]\.u_defer\.u_wait_gate")),
    ("snoop slots of bus 0", re.compile(r"g_queue\[0\]\.u_snoop\.")),
    ("snoop slots of bus 1", re.compile(r"g_queue\[1\]\.u_snoop\.")),
    ("tracker entries", re.compile(r"u_tracker\.")),
]

parser = argparse.ArgumentParser(description="clock gate enables against the loads of the registers behind them")
parser.add_argument("--rtl", nargs="+", required=True, help="RTL files, the package first")
parser.add_argument("--bench", required=True, help="the locked testbench whose workload run is the stimulus")
parser.add_argument("--work", default="build/checks/clock_gates")
parser.add_argument("--period", default="8.47")
parser.add_argument("--idle-edges", type=int, default=4000)
parser.add_argument("--jobs", type=int, default=4)
args = parser.parse_args()

work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)
(work / "duty.txt").unlink(missing_ok=True)
failures = []


def fail(message):
    failures.append(message)
    if len(failures) <= MAX_PRINTED:
        print(f"FAIL {message}")


def finish():
    if len(failures) > MAX_PRINTED:
        print(f"FAIL and {len(failures) - MAX_PRINTED} more")
    print(f"check-clock-gates: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


def early_reason(gate):
    return next((reason for pattern, reason in EARLY_WRITES if pattern.search(gate)), None)


# tools and inputs
for tool in ("verilator", "yosys"):
    if not shutil.which(tool):
        fail(f"{tool} not found")
for path in [*map(Path, args.rtl), Path(args.bench), MONITOR, IDLE_TOP, *MODELS, *LIBERTY]:
    if not path.is_file():
        fail(f"cannot read {path}")
if failures:
    finish()
rtl_folder = Path(args.rtl[-1]).parent
print(f"rtl: {len(args.rtl)} files in {rtl_folder}, bench {args.bench}")

# Register bits by clock from yosys's elaboration (read_slang, proc, flatten,
# memories mapped to flops), each gated clock traced to its clock gate.
# Every flop is kept, unused ones included, and opt_clean only joins the nets
# that flattening leaves as aliases of the clock ports.
elaboration = work / "elaboration.json"
script = work / "elaboration.ys"
script.write_text("".join(f"read_liberty -lib {path}\n" for path in LIBERTY)
                  + f"read_slang --top khovsgol_sf --ignore-assertions {' '.join(args.rtl)}\n"
                  + "hierarchy -check -top khovsgol_sf\nproc\nflatten\nmemory_collect\nmemory_map\n"
                  + "setattr -set keep 1 t:$*dff*\nopt_clean\n"
                  + f"write_json {elaboration}\n")
elaboration.unlink(missing_ok=True)
run = subprocess.run(["yosys", "-q", "-l", str(work / "elaboration.log"), "-s", str(script)],
                     capture_output=True, text=True, timeout=BUILD_SECONDS)
if run.returncode != 0 or not elaboration.is_file():
    errors = [line for line in (run.stdout + run.stderr).splitlines() if "ERROR" in line]
    fail(f"elaboration: yosys failed: {errors[0] if errors else run.returncode} (see {work / 'elaboration.log'})")
    finish()

module = json.loads(elaboration.read_text())["modules"]["khovsgol_sf"]
port_of_bit = {}
for name in CLOCKS:
    for bit in module["ports"].get(name, {}).get("bits", []):
        port_of_bit[bit] = name
gate_of_bit = {}
gate_clock = {}
for name, cell in module["cells"].items():
    if cell["type"] == GATE_CELL:
        gate = name.removesuffix(".u_cell")
        gate_of_bit[cell["connections"]["GCLK"][0]] = gate
        gate_clock[gate] = port_of_bit.get(cell["connections"]["CLK"][0], "no clock port")
gate_bits = dict.fromkeys(gate_clock, 0)
clock_bits = dict.fromkeys(CLOCKS, 0)
gated_bits = dict.fromkeys(CLOCKS, 0)
for name, cell in module["cells"].items():
    kind = cell["type"]
    if not kind.startswith("$"):
        if kind != GATE_CELL and not SRAM_CELL.match(kind):
            fail(f"elaboration: kit cell {kind} ({name}) is neither a clock gate nor an SRAM")
        continue
    if "dlatch" in kind or kind in ("$sr", "$ff"):
        fail(f"elaboration: {kind} {name} is not counted")
        continue
    if "dff" not in kind:
        continue
    width = int(cell["parameters"]["WIDTH"], 2)
    bit = cell["connections"]["CLK"][0]
    gate = gate_of_bit.get(bit)
    clock = gate_clock[gate] if gate else port_of_bit.get(bit)
    if clock not in clock_bits:
        fail(f"elaboration: register {name} is clocked by neither a clock port nor a clock gate")
        continue
    clock_bits[clock] += width
    if gate:
        gate_bits[gate] += width
        gated_bits[clock] += width
for gate, clock in gate_clock.items():
    if clock != "core_clk":
        fail(f"elaboration: {gate} gates {clock}, while the monitor counts core_clk edges")
print(f"elaboration: {len(gate_clock)} clock gates; register bits behind a gate: "
      + ", ".join(f"{name} {gated_bits[name]} of {clock_bits[name]}" for name in CLOCKS))
if failures:
    finish()

# the two runs, each built with the monitor bound into khovsgol_sf
common = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--timescale", "1ns/1ps", "-Wno-fatal",
          "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", *map(str, MODELS), *args.rtl]
runs = {
    "workload": (["--top-module", "khovsgol_sf_tb", args.bench, str(MONITOR)],
                 ["+test=workload", f"+period_ns={args.period}"], "BENCH PASS"),
    "idle": (["--top-module", "clock_gates_idle", str(IDLE_TOP), str(MONITOR)],
             [f"+period_ns={args.period}", f"+idle_edges={args.idle_edges}"], "IDLE END"),
}
results = {}
for name, (sources, plusargs, ending) in runs.items():
    objects = work / f"{name}_obj"
    shutil.rmtree(objects, ignore_errors=True)
    log = work / f"{name}_build.log"
    try:
        with open(log, "w") as output:
            status = subprocess.call([*common, *sources, "--Mdir", str(objects), "-o", f"V{name}"],
                                     stdout=output, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS)
    except subprocess.TimeoutExpired:
        status = f"no end within {BUILD_SECONDS} s"
    if status != 0:
        errors = [line for line in log.read_text().splitlines() if line.startswith("%Error")]
        fail(f"{name}: verilator failed: {errors[0] if errors else status} (see {log})")
        continue
    try:
        run = subprocess.run([str(objects / f"V{name}"), *plusargs], capture_output=True, text=True,
                             timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        fail(f"{name}: no end within {RUN_SECONDS} s")
        continue
    (work / f"{name}.log").write_text(run.stdout + run.stderr)
    lines = run.stdout.splitlines()
    told = [line for line in lines if not line.startswith(("- ", "gate "))]
    if run.returncode != 0 or not told or told[-1] != ending:
        fail(f"{name}: the run did not end in {ending} (see {work / f'{name}.log'})")
        continue
    gates = {}
    for line in lines:
        if line.startswith("gate "):
            match = GATE_LINE.match(line)
            if not match:
                fail(f"{name}: unparsed line: {line}")
                continue
            gates[match.group(1)] = dict(zip(FIELDS, map(int, match.groups()[1:])))
    results[name] = gates
    edges = max((count["edges"] for count in gates.values()), default=0)
    print(f"{name}: {ending}, {edges} core edges judged")
if failures:
    finish()

# the monitor must watch exactly the gates and bits of the elaboration
for name, gates in results.items():
    for gate in sorted(set(gate_bits) - set(gates)):
        fail(f"{gate} {name}: in the RTL but not watched by the monitor")
    for gate in sorted(set(gates) - set(gate_bits)):
        fail(f"{gate} {name}: watched by the monitor but not in the RTL")
    for gate in sorted(set(gates) & set(gate_bits)):
        if gates[gate]["bits"] != gate_bits[gate]:
            fail(f"{gate} {name}: the monitor watches {gates[gate]['bits']} bits, the elaboration has "
                 f"{gate_bits[gate]}")
if failures:
    finish()

# judgement
findings = []
for name, gates in results.items():
    for gate, count in sorted(gates.items()):
        said = f"{gate} {name}: passed {count['passed']} of {count['edges']}, changed {count['changed']}, " \
               f"acted {count['acted']}, excused {count['excused']}, wasted {count['wasted']}"
        if count["pulses"] != count["passed"]:
            fail(f"{said}; the gate pulsed {count['pulses']} times, so the monitor is out of step")
        if count["moved"]:
            fail(f"{said}; its registers changed at {count['moved']} edges that it did not pass")
        if count["missed"]:
            fail(f"{said}; {count['missed']} commanded loads while it was closed")
        if count["wasted"]:
            fail(f"{said}; {count['wasted']} wasted edges")
        if count["excused"]:
            if early_reason(gate) is None:
                fail(f"{said}; excused edges on a gate that is judged strictly")
            findings.append((gate, name, count))
        if name == "workload" and count["loads"] and not count["passed"]:
            fail(f"{said}; never passes an edge although its registers are loaded {count['loads']} times")
for group, pattern in GROUPS:
    if not any(count["loads"] for gate, count in results["workload"].items() if pattern.match(gate)):
        fail(f"workload: no commanded load of the {group}, so their gates are not exercised")

# duty and register bits for the power record
rows = [f"RTL in {rtl_folder}, workload of {args.bench}, idle run of {args.idle_edges} core edges after reset.",
        "Duty is edges passed over core edges judged. Loads are the edges at which the function commands a load,",
        "reset or clear (for the wait sets, a push). Changed, acted, excused and wasted split the passed edges.",
        "",
        f"{'gate':<40} {'bits':>5}  {'workload':>8} {'duty':>7} {'loads':>5} {'changed':>7} {'acted':>5} {'excused':>7} "
        f"{'wasted':>6}  {'idle':>5} {'duty':>7} {'wasted':>6}"]
for gate in results["workload"]:
    busy, idle = results["workload"][gate], results["idle"][gate]
    rows.append(f"{gate:<40} {gate_bits[gate]:>5}  {busy['passed']:>8} {busy['passed'] / busy['edges']:>7.2%} "
                f"{busy['loads']:>5} {busy['changed']:>7} {busy['acted']:>5} {busy['excused']:>7} {busy['wasted']:>6}  "
                f"{idle['passed']:>5} {idle['passed'] / idle['edges']:>7.2%} {idle['wasted']:>6}")
rows += ["", "Register bits of yosys's elaboration of the RTL (read_slang, proc, flatten, memory_map, every flop "
         "kept):"]
for name in CLOCKS:
    share = gated_bits[name] / clock_bits[name] if clock_bits[name] else 0.0
    rows.append(f"  {name:<9} {clock_bits[name]:>5} bits, {gated_bits[name]:>5} behind a clock gate ({share:.1%})")
rows += ["", "Register bits clocked per core edge (bits times passed edges over edges judged):"]
ungated = clock_bits["core_clk"] - gated_bits["core_clk"]
for name, gates in results.items():
    edges = max(count["edges"] for count in gates.values())
    clocked = sum(gate_bits[gate] * count["passed"] for gate, count in gates.items()) / edges
    rows.append(f"  {name:<9} {edges:>5} edges, {clocked:.1f} of {gated_bits['core_clk']} gated bits, "
                f"{ungated + clocked:.1f} of {clock_bits['core_clk']} core_clk bits")
if findings:
    rows += ["", "Passed edges that load nothing, taken as early writes (findings):"]
    for gate, name, count in findings:
        rows.append(f"  {gate} {name}: {count['excused']} of {count['passed']}, {early_reason(gate)}")
(work / "duty.txt").write_text("\n".join(rows) + "\n")
print("\n".join(rows))
finish()
