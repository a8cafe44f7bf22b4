#!/usr/bin/env python3
import argparse
import json
import os
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

CLOCK_PORTS = ("core_clk", "fsb0_clk", "fsb1_clk", "cfg_clk")
HOLD_NAME = re.compile(r"hold[0-9]+")
DELAY_MASTER = re.compile(r"sg13g2_dlygate.*")
PHYSICAL_MASTER = re.compile(r"sg13g2_(tiehi|tielo|antennanp|fill_\d+|decap_\d+)")
TOLERANCE = 0.005
GROUPS = [
    ("sram", "SRAM macros (estimate)"),
    ("clock_buffer", "clock buffers and inverters"),
    ("clock_gate", "clock gates"),
    ("register_clock", "register clock pins (estimate)"),
    ("register", "registers, rest"),
    ("combinational", "combinational logic"),
    ("hold_delay", "hold and delay cells"),
    ("physical", "tie, antenna and filler cells"),
]
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class InputError(Exception):
    pass


# {master: {"outputs": set, "clocks": set, "kind": ff|latch|icg|macro|logic}}
def read_liberty(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        starts = [match for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', text, re.M)]
        if not starts:
            raise InputError(f"no cell in {path}")
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            outputs = set()
            clocks = set()
            pins = list(re.finditer(r'^\s*(?:pin|bus)\s*\(\s*"?([\w$\[\]:]+)"?\s*\)', body, re.M))
            for number, pin in enumerate(pins):
                chunk = body[pin.end():pins[number + 1].start() if number + 1 < len(pins) else len(body)]
                name = pin.group(1).split("[")[0]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                if direction and direction.group(1) in ("output", "inout"):
                    outputs.add(name)
                if re.search(r'\bclock\s*:\s*"?true', chunk):
                    clocks.add(name)
            if "clock_gating_integrated_cell" in body:
                kind = "icg"
            elif re.search(r"^\s*ff\s*\(", body, re.M):
                kind = "ff"
            elif re.search(r"^\s*latch\s*\(", body, re.M):
                kind = "latch"
            elif re.search(r"^\s*is_macro_cell\s*:\s*true", body, re.M) or match.group(1).startswith("RM_IHPSG13"):
                kind = "macro"
            else:
                kind = "logic"
            masters[match.group(1)] = {"outputs": outputs, "clocks": clocks, "kind": kind}
    return masters


# instances {name: (master, {pin: [nets]})}, aliases {net: net} and ports
def read_netlist(path, top):
    tokens = [token for token in TOKEN.findall(Path(path).read_text()) if not token.startswith(("//", "/*"))]
    position = None
    for index in range(len(tokens) - 1):
        if tokens[index] == "module" and tokens[index + 1].lstrip("\\") == top:
            position = index
            break
    if position is None:
        raise InputError(f"module {top} not found in {path}")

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

    ports = set()
    instances = {}
    aliases = {}
    while position < len(tokens):
        keyword = tokens[position]
        if keyword == "endmodule":
            break
        end = position
        while tokens[end] != ";":
            end += 1
        if keyword in ("input", "output", "inout"):
            index = position + 1
            if tokens[index] == "[":
                index = tokens.index("]", index) + 1
            ports.update(name.lstrip("\\") for name in tokens[index:end] if name != ",")
        elif keyword == "assign":
            left, index = net_at(position + 1)
            right, index = net_at(index + 1)
            if len(left) != len(right):
                raise InputError(f"assign with unequal widths: {' '.join(tokens[position:end])[:120]}")
            for target, value in zip(left, right):
                aliases[target] = value
        elif keyword not in ("module", "wire", "reg", "supply0", "supply1") and tokens[position + 2] == "(":
            instance = tokens[position + 1].lstrip("\\")
            pins = {}
            index = position + 3
            while index < end and tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != "." or tokens[index + 2] != "(":
                    raise InputError(f"unparsed connection in {instance}: {' '.join(tokens[index:index + 4])}")
                pin = tokens[index + 1]
                nets, index = net_at(index + 3)
                pins[pin] = nets
                index += 1
            instances[instance] = (keyword, pins)
        elif keyword not in ("module", "wire", "reg", "supply0", "supply1"):
            raise InputError(f"unparsed statement: {' '.join(tokens[position:end + 1])[:120]}")
        position = end + 1
    return ports, instances, aliases


# buffers, inverters and clock gates from each clock port to the clock pins
# of registers and macros; loads that are none of these are returned as strays
def trace_clocks(ports, instances, aliases, masters):
    def canonical(net):
        while net in aliases:
            net = aliases[net]
        return net

    loads = defaultdict(list)
    for instance, (master, pins) in instances.items():
        if master not in masters:
            raise InputError(f"no Liberty cell {master} ({instance})")
        outputs = masters[master]["outputs"]
        for pin, nets in pins.items():
            if pin not in outputs:
                for net in nets:
                    loads[canonical(net)].append((instance, pin))

    buffers = {}
    gates = {}
    sinks = {}
    strays = []
    for root in CLOCK_PORTS:
        if root not in ports:
            raise InputError(f"clock port {root} not in the netlist")
        queue = [(canonical(root), None)]
        seen = set()
        while queue:
            net, gate = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in loads[net]:
                master, pins = instances[instance]
                info = masters[master]
                if info["kind"] == "icg" and pin in info["clocks"]:
                    gates[instance] = root
                    queue += [(canonical(out), instance) for output in info["outputs"] for out in pins.get(output, [])]
                elif info["kind"] in ("ff", "latch", "macro") and pin in info["clocks"]:
                    sinks[(instance, pin)] = (root, gate)
                elif re.fullmatch(r"sg13g2_(buf|inv)_\d+", master):
                    buffers[instance] = (root, gate)
                    queue += [(canonical(out), gate) for output in info["outputs"] for out in pins.get(output, [])]
                else:
                    strays.append((instance, pin, root))
    fanout = {instance: sum(len(loads[canonical(net)]) for output in masters[master]["outputs"]
                            for net in pins.get(output, []))
              for instance, (master, pins) in instances.items()}
    return buffers, gates, sinks, strays, fanout


UNITS = {"w": 1e3, "mw": 1.0, "uw": 1e-3, "nw": 1e-6}
COLUMNS = {
    "instance": ("instance", "name", "inst", "instance_name"),
    "master": ("master", "cell", "ref_name", "lib_cell", "cell_type", "type"),
    "internal": ("internal",),
    "switching": ("switching",),
    "leakage": ("leakage",),
    "total": ("total",),
}


# rows {instance: {master, internal, switching, leakage, total}} in the
# table's unit, and the unit's scale to mW where the header gives it
def read_table(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"cannot read {path}")
    lines = path.read_text().splitlines()
    if not lines:
        raise InputError(f"{path} is empty")
    header = lines[0].split("\t")
    positions = {}
    scales = set()
    for column, field in enumerate(header):
        match = re.fullmatch(r"([a-z_]+?)(?:_power)?(?:[_ ]?\(?(w|mw|uw|nw)\)?)?", field.strip().lower())
        if not match:
            continue
        name, unit = match.groups()
        for key, names in COLUMNS.items():
            if name in names and key not in positions:
                positions[key] = column
                if unit and key in ("internal", "switching", "leakage", "total"):
                    scales.add(UNITS[unit])
    missing = [key for key in COLUMNS if key not in positions and key != "master"]
    if missing:
        raise InputError(f"{path}: no column for {', '.join(missing)} in the header {header}")
    if len(scales) > 1:
        raise InputError(f"{path}: power columns in different units")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(header):
            raise InputError(f"{path} line {number}: {len(fields)} fields for {len(header)} columns")
        try:
            row = {key: float(fields[positions[key]]) for key in ("internal", "switching", "leakage", "total")}
        except ValueError:
            raise InputError(f"{path} line {number}: unparsed number in {line[:120]}")
        row["master"] = fields[positions["master"]] if "master" in positions else None
        name = fields[positions["instance"]]
        if name in rows:
            raise InputError(f"{path} line {number}: instance {name} twice")
        rows[name] = row
    if not rows:
        raise InputError(f"{path} has no rows")
    return rows, scales.pop() if scales else None


def expected_total(args):
    if args.total_mw is not None:
        return args.total_mw, "given"
    if args.report_json:
        figures = json.loads(Path(args.report_json).read_text())
        for holder in (figures, figures.get("figures", {})):
            if isinstance(holder, dict) and "power_mw" in holder:
                return float(holder["power_mw"]), f"power_mw of {args.report_json}"
        raise InputError(f"no power_mw in {args.report_json}")
    if args.groups_file:
        for line in Path(args.groups_file).read_text().splitlines():
            fields = line.split()
            if fields and fields[0] == "total":
                return float(fields[-1]), f"total of {args.groups_file}"
        raise InputError(f"no total line in {args.groups_file}")
    raise InputError("no total to compare with: give --total-mw, --report-json or --groups-file")


def hold_names(path):
    names = set()
    if path:
        if not Path(path).is_file():
            raise InputError(f"cannot read {path}")
        for line in Path(path).read_text().splitlines():
            if line.strip():
                names.add(line.split()[0])
    return names


def in_milliwatts(rows, scale):
    return {name: {**row, **{key: row[key] * scale for key in ("internal", "switching", "leakage", "total")}}
            for name, row in rows.items()}


def format_table(title, lines, total):
    text = [title, "",
            f"{'group':34} {'cells':>6} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>6}",
            f"{'':34} {'':>6} {'mW':>9} {'mW':>9} {'mW':>9} {'mW':>9} {'%':>6}"]
    for label, cells, internal, switching, leakage, power in lines:
        text.append(f"{label:34} {cells:>6} {internal:9.3f} {switching:9.3f} {leakage:9.4f} {power:9.3f} "
                    f"{100 * power / total:6.1f}")
    return text


parser = argparse.ArgumentParser(description="power of a final netlist by group, from a table of instance power")
parser.add_argument("table", help="instance power, tab separated, with a header")
parser.add_argument("--idle", required=True, help="the idle run's instance power, for the register clock pins")
parser.add_argument("--netlist", required=True)
parser.add_argument("--hold-list", help="the flow's list of hold repair cells")
parser.add_argument("--top", default="khovsgol_sf")
parser.add_argument("--total-mw", type=float)
parser.add_argument("--report-json")
parser.add_argument("--groups-file", help="idle_groups.txt of the idle analysis")
parser.add_argument("--label", default="")
parser.add_argument("--count", type=int, default=20, help="instances and masters listed for each group")
parser.add_argument("--out", help="file for the full listing")
parser.add_argument("--json", help="file for the figures")
args = parser.parse_args()

platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2"
sram_lib = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
liberty = [platform / "lib/sg13g2_stdcell_typ_1p20V_25C.lib"] + [
    sram_lib / f"RM_IHPSG13_2P_{size}_c2_bm_bist_typ_1p20V_25C.lib" for size in ("512x32", "512x16")]

try:
    masters = read_liberty(liberty)
    ports, instances, aliases = read_netlist(args.netlist, args.top)
    buffers, gates, sinks, strays, fanout = trace_clocks(ports, instances, aliases, masters)
    holds = hold_names(args.hold_list)
    rows, scale = read_table(args.table)
    idle_rows, idle_scale = read_table(args.idle)
    total_mw, total_source = expected_total(args)
except (InputError, OSError, json.JSONDecodeError) as error:
    print(error)
    sys.exit("power-groups: FAIL")

failures = []

# units: from the header, else the scale that meets the expected total
table_sum = sum(row["total"] for row in rows.values())
if scale is None:
    scale = min((1e3, 1.0, 1e-3), key=lambda factor: abs(table_sum * factor - total_mw))
    print(f"{args.table}: no unit in the header, read as {({1e3: 'W', 1.0: 'mW', 1e-3: 'uW'})[scale]}")
rows = in_milliwatts(rows, scale)
idle_rows = in_milliwatts(idle_rows, idle_scale or 1e3)
table_mw = table_sum * scale
if abs(table_mw - total_mw) > TOLERANCE * total_mw:
    failures.append(f"the instances sum to {table_mw:.3f} mW, {total_source} is {total_mw:.3f} mW "
                    f"(limit {100 * TOLERANCE:.1f}%)")
parts = sum(row["internal"] + row["switching"] + row["leakage"] for row in rows.values())
if abs(parts - table_mw) > TOLERANCE * table_mw:
    failures.append(f"internal, switching and leakage sum to {parts:.3f} mW, the total column to {table_mw:.3f} mW")

unknown = sorted(set(rows) - set(instances))
if unknown:
    power = sum(rows[name]["total"] for name in unknown)
    failures.append(f"{len(unknown)} instances of the table are not in {args.netlist} ({power:.4f} mW), "
                    f"for example {unknown[0]}")
unlisted = sorted(name for name in set(instances) - set(rows) if not PHYSICAL_MASTER.fullmatch(instances[name][0]))
if unlisted:
    failures.append(f"{len(unlisted)} instances of the netlist are not in the table, for example {unlisted[0]}")

for table, source in ((rows, args.table), (idle_rows, args.idle)):
    differing = sorted(name for name, row in table.items()
                       if row["master"] and name in instances and row["master"] != instances[name][0])
    if differing:
        failures.append(f"{len(differing)} instances of {source} have another cell than in {args.netlist}, "
                        f"for example {differing[0]}")

# groups
gated = {instance for (instance, pin), (root, gate) in sinks.items() if gate}
register_root = {instance: root for (instance, pin), (root, gate) in sinks.items()}
group_of = {}
overlaps = Counter()
for name, (master, pins) in instances.items():
    kind = masters[master]["kind"]
    is_hold = name in holds or HOLD_NAME.fullmatch(name) or DELAY_MASTER.fullmatch(master)
    if kind == "macro":
        group = "sram"
    elif kind == "icg":
        group = "clock_gate"
    elif name in buffers:
        group = "clock_buffer"
        if is_hold:
            overlaps["hold or delay cell on a clock net, counted as clock buffer"] += 1
    elif is_hold:
        group = "hold_delay"
    elif kind in ("ff", "latch"):
        group = "register"
    elif PHYSICAL_MASTER.fullmatch(master):
        group = "physical"
    else:
        group = "combinational"
    group_of[name] = group
missing_rows = [name for name in holds if name not in instances]
if missing_rows:
    overlaps[f"names in the hold list that are not in the netlist, for example {missing_rows[0]}"] += len(missing_rows)

# The clock-pin part of a register's internal power is taken from the idle
# run, where data is static. A register behind a clock gate may have been
# stopped there, so it gets the median idle value of free-running registers
# of its master, as if its gate were open every cycle; every register's part
# is capped at its own internal power in this table.
free_running = defaultdict(list)
for name, group in group_of.items():
    if group == "register" and name not in gated and name in idle_rows:
        free_running[instances[name][0]].append(idle_rows[name]["internal"])
full_rate = {master: statistics.median(values) for master, values in free_running.items()}
clock_part = {}
for name, group in group_of.items():
    if group != "register" or name not in rows:
        continue
    master = instances[name][0]
    if name in gated:
        if master not in full_rate:
            failures.append(f"no free-running register of master {master} at idle for {name}")
            continue
        estimate = full_rate[master]
    elif name in idle_rows:
        estimate = idle_rows[name]["internal"]
    else:
        failures.append(f"register {name} is not in the idle table")
        continue
    clock_part[name] = min(estimate, rows[name]["internal"])

sums = {key: [0, 0.0, 0.0, 0.0, 0.0] for key, label in GROUPS}
for name, row in rows.items():
    group = group_of.get(name)
    if group is None:
        continue
    entry = sums[group]
    entry[0] += 1
    internal = row["internal"]
    if group == "register":
        clock = clock_part.get(name, 0.0)
        internal -= clock
        sums["register_clock"][0] += 1
        sums["register_clock"][1] += clock
        sums["register_clock"][4] += clock
    entry[1] += internal
    entry[2] += row["switching"]
    entry[3] += row["leakage"]
    entry[4] += internal + row["switching"] + row["leakage"]

lines = [(label, *sums[key]) for key, label in GROUPS if sums[key][0]]
grouped = sum(entry[4] for entry in sums.values())
lines.append(("total", sum(entry[0] for key, entry in sums.items() if key != "register_clock"),
              *[sum(entry[column] for entry in sums.values()) for column in (1, 2, 3)], grouped))
if abs(grouped - total_mw) > TOLERANCE * total_mw:
    failures.append(f"the groups add up to {grouped:.3f} mW, {total_source} is {total_mw:.3f} mW")
report = format_table(f"power by group, {args.label or args.table} ({total_source} {total_mw:.3f} mW)", lines,
                      grouped)
report.append("")
hold_cells = [name for name, group in group_of.items() if group == "hold_delay"]
report.append(f"hold and delay cells: names in the hold list ({sum(1 for name in hold_cells if name in holds)}), "
              f"names matching hold[0-9]+ ({sum(1 for name in hold_cells if HOLD_NAME.fullmatch(name))}) and every "
              f"sg13g2_dlygate* instance "
              f"({sum(1 for name in hold_cells if DELAY_MASTER.fullmatch(instances[name][0]))}), "
              f"{len(hold_cells)} in all")
free_clock = sum(power for name, power in clock_part.items() if name not in gated)
report.append(f"register clock pins: free-running registers {free_clock:.3f} mW, their own internal power at idle; "
              f"registers behind clock gates {sums['register_clock'][4] - free_clock:.3f} mW, the median of "
              f"free-running registers of the master, capped at each register's internal power here "
              f"(an upper bound, as if every gate were open)")
report.append("SRAM figures rest on the kit's Liberty characterisation of the macros")

# registers behind clock gates, by clock
report += ["", f"{'clock':10} {'registers':>9} {'gated':>6} {'share':>6} {'gates':>6} {'buffers':>8}"]
registers = [name for name, group in group_of.items() if group == "register"]
for root in CLOCK_PORTS:
    on_clock = [name for name in registers if register_root.get(name) == root]
    behind = [name for name in on_clock if name in gated]
    share = 100 * len(behind) / len(on_clock) if on_clock else 0.0
    report.append(f"{root:10} {len(on_clock):9} {len(behind):6} {share:6.1f} "
                  f"{sum(1 for gate in gates.values() if gate == root):6} "
                  f"{sum(1 for buffer_root, gate in buffers.values() if buffer_root == root):8}")
unclocked = [name for name in registers if name not in register_root]
if unclocked:
    report.append(f"{len(unclocked)} registers reached from no clock port, for example {unclocked[0]}")
if strays:
    kinds = Counter(f"{instances[instance][0]}/{pin}" for instance, pin, root in strays)
    report.append(f"{len(strays)} other loads on clock nets: " +
                  ", ".join(f"{count} {kind}" for kind, count in kinds.most_common(6)))
for text, count in overlaps.items():
    report.append(f"{count} {text}")

# strong combinational cells with light loads, the first candidates for
# downsizing where their paths have slack
strong = [name for name, group in group_of.items() if group == "combinational" and name in rows
          and int((re.search(r"_(\d+)$", instances[name][0]) or [0, 1])[1]) >= 4 and fanout[name] <= 2]
if strong:
    report.append(f"combinational cells of drive 4 and up with at most two loads: {len(strong)}, "
                  f"{sum(rows[name]['total'] for name in strong):.3f} mW, "
                  f"{sum(rows[name]['leakage'] for name in strong):.4f} mW of it leakage")

# Buffers ahead of every clock gate toggle with the clock alone, so the idle
# run and this table must agree on them unless the two sessions differ.
if Path(args.idle).resolve() != Path(args.table).resolve():
    free = [name for name, (root, gate) in buffers.items() if gate is None and name in rows and name in idle_rows]
    here = sum(rows[name]["total"] for name in free)
    idle = sum(idle_rows[name]["total"] for name in free)
    report.append(f"ungated clock buffers ({len(free)}): {here:.3f} mW here, {idle:.3f} mW in the idle run "
                  f"({100 * (here - idle) / idle:+.2f}%)")

# cross-check with OpenSTA's own groups where a report gives them
if args.report_json:
    figures = json.loads(Path(args.report_json).read_text())
    figures = figures.get("figures", figures)
    own = {"clock_power_mw": sums["clock_buffer"][4] + sums["clock_gate"][4],
           "sequential_power_mw": sums["register_clock"][4] + sums["register"][4],
           "combinational_power_mw": sums["combinational"][4] + sums["hold_delay"][4] + sums["physical"][4],
           "macro_power_mw": sums["sram"][4],
           "internal_power_mw": lines[-1][2],
           "switching_power_mw": lines[-1][3],
           "leakage_power_mw": lines[-1][4]}
    for key, value in own.items():
        if key in figures:
            report.append(f"{key}: report {float(figures[key]):.3f}, here {value:.3f}")

listing = []
for key, label in GROUPS:
    source = "register" if key == "register_clock" else key
    names = [name for name, group in group_of.items() if group == source and name in rows]
    if not names:
        continue
    power = {name: clock_part.get(name, 0.0) if key == "register_clock" else
             rows[name]["total"] - (clock_part.get(name, 0.0) if key == "register" else 0.0) for name in names}
    by_master = Counter()
    for name in names:
        by_master[instances[name][0]] += power[name]
    listing += ["", f"{label}: {len(names)} cells, {sum(power.values()):.3f} mW", "  masters:"]
    listing += [f"    {master:34} {sum(1 for name in names if instances[name][0] == master):6} {mw:9.4f} mW"
                for master, mw in by_master.most_common(args.count)]
    listing.append("  instances:")
    listing += [f"    {name:60} {instances[name][0]:24} {power[name]:9.5f} mW"
                for name in sorted(names, key=power.get, reverse=True)[:args.count]]

# free-running registers by the first level of their names, the places
# where a clock gate would save the most
modules = defaultdict(lambda: [0, 0.0])
for name, power in clock_part.items():
    if name not in gated:
        entry = modules[re.split(r"[.\[$]", name)[0]]
        entry[0] += 1
        entry[1] += power
listing += ["", "free-running registers by module: clock-pin power here"]
listing += [f"    {module:40} {count:6} {power:9.4f} mW"
            for module, (count, power) in sorted(modules.items(), key=lambda item: -item[1][1])[:args.count]]

print("\n".join(report))
if args.out:
    Path(args.out).write_text("\n".join(report + listing) + "\n")
    print(f"listing by group in {args.out}")
if args.json:
    Path(args.json).write_text(json.dumps({
        "label": args.label, "total_mw": total_mw, "grouped_mw": grouped,
        "groups": {key: dict(zip(("cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw"), sums[key]))
                   for key, label in GROUPS}}, indent=1) + "\n")
for failure in failures:
    print(failure)
print(f"power-groups: {'FAIL' if failures else 'PASS'} on {args.table}")
sys.exit(1 if failures else 0)
