#!/usr/bin/env python3
"""Antenna ratios measured on the GDS, with the gates and wires inside the
SRAMs, where a driver's diffusion or a diode protects a gate only from the
metal that joins it.

The kit's deck (libs.tech/klayout/tech/drc/rule_decks/antenna.drc) counts
any diffusion on a net as a diode for every layer, so a gate whose driver
only a higher metal joins passes it. This check writes a run-time copy of
that deck into its work folder with three changes, as 'signoff help closing'
(section ihp-sg13g2) gives them: the diode flag is always 0, so the limit
without a diode (Ant.b, 200; Ant.d, 20 for vias) applies, and each layer's
area counts for a gate only while no diode of more than 0.16 um2 is joined
to it up to that layer. The same section lets a ratio up to 220 stand: a
metal ratio above 200 and up to 220 is listed as standing, one above 220
fails, and so does a via ratio over 20 or a marker of any other antenna rule.

    python3 checks/antenna_gds.py GDS --top khovsgol_sf --work DIR [--def DEF]

A missing deck, a substitution that finds nothing to change, a crash, a
time-out, a missing report or an unread marker fails.
"""
import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ET
from pathlib import Path

LIMIT = 200.0
STAND = 220.0
TIMEOUT = 3 * 3600

parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
parser.add_argument("gds")
parser.add_argument("--top", default="khovsgol_sf")
parser.add_argument("--work", default="build/checks/antenna_gds")
parser.add_argument("--def", dest="def_file", help="placed DEF, to name the SRAM that holds a marker")
parser.add_argument("--threads", type=int, default=8)
args = parser.parse_args()


def fail(message):
    print(f"check-antenna-gds: FAIL, {message}")
    sys.exit(1)


if not Path(args.gds).is_file():
    fail(f"cannot read {args.gds}")
pdk = os.environ.get("PDK_ROOT")
if not pdk:
    fail("PDK_ROOT is not set")
decks = Path(pdk) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
kit_deck = decks / "antenna.drc"
if not kit_deck.is_file():
    fail(f"no kit deck at {kit_deck}")
work = Path(args.work).resolve()
work.mkdir(parents=True, exist_ok=True)

# the three changes, each of which must find its text in the kit's deck
text = kit_deck.read_text()
changes = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", lambda m: "area(d) > 0.16 ? 0 : " + m.group(0)),
    (r"(?m)^ *script_dir = .*$", f"  script_dir = '{decks}'"),
]
for pattern, replacement in changes:
    text, count = re.subn(pattern, replacement, text)
    if count == 0:
        fail(f"the kit's deck has no '{pattern}' to change; the strict copy would not be strict")
deck = work / "strict.drc"
deck.write_text(text)

report = work / "antenna.lyrdb"
report.unlink(missing_ok=True)
log_path = work / "klayout.log"
start = time.time()
with open(log_path, "w") as log:
    try:
        run = subprocess.run(
            ["klayout", "-b", "-r", str(deck), "-rd", f"input={Path(args.gds).resolve()}", "-rd", f"topcell={args.top}",
             "-rd", f"report={report}", "-rd", f"threads={args.threads}"],
            stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        fail(f"klayout ran over {TIMEOUT} s ({log_path})")
    except FileNotFoundError:
        fail("klayout is not on PATH")
if run.returncode != 0:
    fail(f"klayout ended with {run.returncode} ({log_path})")
if not report.is_file():
    fail(f"klayout wrote no report ({log_path})")
if "Executing rule Ant.i" not in log_path.read_text():
    fail(f"the deck did not reach its last rule ({log_path})")
elapsed = time.time() - start


# the SRAMs' boxes from the DEF, to name the one that holds a marker
def sram_boxes(def_file):
    sizes = {}
    lef_dir = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    boxes = []
    units = None
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(RM_IHPSG13_\S+)\s+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for line in Path(def_file).read_text().splitlines():
        found = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = int(found.group(1))
        found = pattern.match(line)
        if not found:
            continue
        name, master, x, y, orient = found.groups()
        if master not in sizes:
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", (lef_dir / f"{master}.lef").read_text())
            sizes[master] = (float(size.group(1)), float(size.group(2)))
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x0, y0 = int(x) / units, int(y) / units
        boxes.append((name.replace("\\", ""), x0, y0, x0 + w, y0 + h))
    return boxes


boxes = sram_boxes(args.def_file) if args.def_file else []


def where(x, y):
    for name, x0, y0, x1, y1 in boxes:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return f"inside {name}"
    return "among the standard cells"


# each marker: its rule, the ratio that the rule compares, and its gate
ratio_of = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
            "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
            "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
            "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
try:
    root = ET.parse(report).getroot()
except ET.ParseError as error:
    fail(f"cannot read {report}: {error}")
items = root.find("items")
if items is None:
    fail(f"{report} has no items section")
gates = {}      # gate polygon: {rule kind: (worst ratio, first layer)}
others = []     # markers of rules without a ratio
for item in items:
    category = item.findtext("category", "").strip("'")
    values = [v.text or "" for v in item.find("values")]
    shape = next((v for v in values if v.startswith(("polygon:", "box:", "edge-pair:", "edge:"))), None)
    if shape is None:
        fail(f"a marker of {category} has no shape")
    found = re.match(r"Ant\.([bd])_(\w+)$", category)
    if not found:
        others.append((category, shape))
        continue
    kind, layer = found.groups()
    props = dict(re.findall(r"\[#(\w+)\] float: ([-\d.eE+]+)", " ".join(values)))
    if layer not in ratio_of or ratio_of[layer] not in props:
        fail(f"a marker of {category} carries no {ratio_of.get(layer, 'ratio')}")
    ratio = float(props[ratio_of[layer]])
    worst = gates.setdefault(shape, {}).get(kind)
    if worst is None:
        gates[shape][kind] = (ratio, layer)
    elif ratio > worst[0]:
        gates[shape][kind] = (ratio, worst[1])

limits = {"b": (LIMIT, STAND, "metal"), "d": (20.0, 20.0, "via")}
failed = []
standing = []
for shape, kinds in gates.items():
    points = [float(v) for v in re.findall(r"-?\d+\.?\d*", shape.split(":", 1)[1])]
    x = sum(points[0::2]) / len(points[0::2])
    y = sum(points[1::2]) / len(points[1::2])
    for kind, (ratio, layer) in kinds.items():
        limit, stand, what = limits[kind]
        line = (f"gate at ({x:.2f}, {y:.2f}) {where(x, y)}: cumulative {what} ratio {ratio:.0f} "
                f"from {layer} on, against {limit:.0f}")
        (standing if ratio <= stand else failed).append((ratio, line))

print(f"check-antenna-gds: {args.gds}, strict copy of the kit's antenna deck, {elapsed:.0f} s")
print(f"  {len(gates)} gates over a limit, {len(others)} markers of other antenna rules")
for ratio, line in sorted(standing, reverse=True):
    print(f"  stands (up to {STAND:.0f}): {line}")
for ratio, line in sorted(failed, reverse=True):
    print(f"  over: {line}")
for category, shape in others:
    print(f"  {category}: {shape}")
if failed or others:
    print(f"check-antenna-gds: FAIL, {len(failed)} gates over the limit by more than the standing "
          f"allowance, {len(others)} other markers")
    sys.exit(1)
print(f"check-antenna-gds: PASS, no gate over {STAND:.0f}; {len(standing)} between {LIMIT:.0f} and {STAND:.0f}")
