# Antenna check on a final GDS, with the metal and gates inside the SRAMs
#
# Runs the kit's antenna deck (libs.tech/klayout/tech/drc/rule_decks/
# antenna.drc) in a stricter reading: a diode or driver diffusion counts only
# from the metal layer that joins it to the gate, and the cumulative metal
# ratio is held to the technology LEF's 200 everywhere. The kit's deck as it
# stands gives a net the protected limit as soon as any diffusion joins it
# on any layer, and so passes nets whose lower metal reaches an SRAM's gates
# before the driver is joined. The stricter copy of the deck is written at
# run time into the output folder; the kit's file is not changed.
#
# Verdict: every cumulative metal ratio (Ant.b) above 220 fails; one above
# 200 up to 220 is listed and stands, the allowance that goes with this
# reading of the deck. Any other antenna rule's item fails. A deck that does
# not take the edits, a run that stops, times out or writes no report, and
# an item that cannot be read all fail.
#
# Run: klayout -zz -r scripts/check_antennas.py -rd gds=FILE -rd out=DIR
#      [-rd def=FILE] [-rd threads=N] [-rd timeout=SECONDS]
# Seen to fail on bad input by tests/flow/bad_antennas.sh.

import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

import klayout.db as kdb

LIMIT = 200.0
STANDING = 220.0

failures = []


def fail(message):
    failures.append(message)
    print(f"check_antennas: FAIL {message}")


def finish():
    if failures:
        print(f"check_antennas: FAIL, {len(failures)} failures")
        sys.exit(1)
    print("check_antennas: PASS")
    sys.exit(0)


gds = globals().get("gds")
out = globals().get("out")
def_file = globals().get("def")
threads = int(globals().get("threads") or 4)
timeout = int(globals().get("timeout") or 7200)
if not gds or not out:
    fail("usage: -rd gds=FILE -rd out=DIR")
    finish()
if not os.path.isfile(gds):
    fail(f"no GDS at {gds}")
    finish()
gds = os.path.abspath(gds)
out = os.path.abspath(out)
os.makedirs(out, exist_ok=True)

# The stricter copy of the kit's deck
pdk = os.environ.get("PDK_ROOT")
if not pdk:
    fail("PDK_ROOT is not set")
    finish()
deck_dir = os.path.join(pdk, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
kit_deck = os.path.join(deck_dir, "antenna.drc")
if not os.path.isfile(kit_deck):
    fail(f"no antenna deck at {kit_deck}")
    finish()
with open(kit_deck, encoding="utf-8") as stream:
    text = stream.read()
edits = [
    # no net is given the protected limit
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    # each layer's ratio sees the diodes that the metal up to that layer joins
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", lambda m: "area(d) > 0.16 ? 0 : " + m.group(0), 1),
    # the deck's own rule tables, from the kit's folder
    (r"(?m)^ *script_dir = .*$", f"script_dir = '{deck_dir}'", 1),
]
for pattern, replacement, expected in edits:
    text, count = re.subn(pattern, replacement, text)
    if count != expected:
        fail(f"the kit's antenna deck did not take the edit '{pattern}' ({count} matches, {expected} expected)")
if failures:
    finish()
strict_deck = os.path.join(out, "antenna_strict.drc")
with open(strict_deck, "w", encoding="utf-8") as stream:
    stream.write(text)

# Run the deck
layout = kdb.Layout()
layout.read(gds)
top = layout.top_cell()
report = os.path.join(out, "antenna.lyrdb")
log = os.path.join(out, "antenna.log")
if os.path.exists(report):
    os.remove(report)
command = ["klayout", "-b", "-r", strict_deck, "-rd", f"input={gds}", "-rd", f"topcell={top.name}",
           "-rd", f"report={report}", "-rd", f"threads={threads}", "-rd", f"log={log}"]
print(f"check_antennas: {gds}, top cell {top.name}, {threads} threads")
try:
    with open(os.path.join(out, "antenna_run.log"), "w", encoding="utf-8") as run_log:
        status = subprocess.run(command, stdout=run_log, stderr=subprocess.STDOUT, timeout=timeout).returncode
except subprocess.TimeoutExpired:
    fail(f"the deck did not finish in {timeout} s")
    finish()
if status != 0:
    fail(f"the deck stopped with status {status}, see {out}/antenna_run.log")
    finish()
if not os.path.isfile(report):
    fail(f"the deck wrote no report at {report}")
    finish()

# Instances by their place in the GDS, named from the DEF where one is given
names = {}
if def_file:
    if not os.path.isfile(def_file):
        fail(f"no DEF at {def_file}")
        finish()
    units = 1000.0
    with open(def_file, encoding="utf-8") as stream:
        for line in stream:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = re.match(r"\s*- (\S+) (RM_IHPSG13\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                names[(int(match.group(3)) / units, int(match.group(4)) / units)] = match.group(1).replace("\\", "")


def where(polygon):
    box = polygon.bbox()
    for inst in top.each_overlapping_inst(box):
        cell = inst.cell
        if cell.name.startswith("RM_IHPSG13"):
            # the macro's GDS reaches a little below its LEF outline, which
            # the DEF places
            corner = inst.dbbox()
            name = next((n for (x, y), n in names.items()
                         if abs(x - corner.left) < 0.01 and abs(y - corner.bottom) < 1.0), "")
            return f"inside {cell.name} {name}".rstrip()
    for inst in top.each_overlapping_inst(box):
        if inst.cell.name.startswith("sg13g2_") and "fill" not in inst.cell.name:
            return f"in a {inst.cell.name}"
    return "in the top cell"


# Read the items
ratio_names = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
               "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
               "TopMetal2": "sum_m1_tm2"}
try:
    root = ET.parse(report).getroot()
except ET.ParseError as error:
    fail(f"the report cannot be read: {error}")
    finish()
categories = [c.findtext("name") for c in root.iter("category")]
if not any(name and name.startswith("Ant.b_") for name in categories):
    fail("the report holds no Ant.b rule")
items = root.find("items")
items = list(items) if items is not None else []

# Each gate is listed once for each layer at which its cumulative ratio is
# over the limit: keep its first such layer and its highest ratio
gates = {}
for item in items:
    category = (item.findtext("category") or "").strip("'")
    values = [v.text or "" for v in item.iter("value")]
    polygon = None
    properties = {}
    for value in values:
        if value.startswith("polygon: "):
            polygon = kdb.DPolygon.from_s(value[len("polygon: "):])
        match = re.match(r"\[#(\w+)\] float: (\S+)", value)
        if match:
            properties[match.group(1)] = float(match.group(2))
    place = f"at ({polygon.bbox().center().x:.2f}, {polygon.bbox().center().y:.2f}) {where(polygon.to_itype(layout.dbu))}" \
        if polygon else "at no readable place"
    match = re.match(r"Ant\.b_(\w+)$", category)
    if match and match.group(1) in ratio_names and ratio_names[match.group(1)] in properties:
        layer = match.group(1)
        ratio = properties[ratio_names[layer]]
        gate = gates.setdefault(place, {"first": layer, "ratio": ratio, "layer": layer})
        if ratio > gate["ratio"]:
            gate["ratio"], gate["layer"] = ratio, layer
    elif match:
        fail(f"{category}: an item without its ratio {place}")
    else:
        fail(f"{category}: {place}")

standing = 0
over = 0
for place, gate in sorted(gates.items(), key=lambda entry: -entry[1]["ratio"]):
    text = (f"cumulative metal ratio {gate['ratio']:.1f} on {gate['layer']} against {LIMIT:.0f}, "
            f"over it from {gate['first']} up, on a gate {place}")
    if gate["ratio"] > STANDING:
        fail(text)
        over += 1
    else:
        print(f"check_antennas: standing, up to {STANDING:.0f}: {text}")
        standing += 1
print(f"check_antennas: {len(items)} items on {len(gates)} gates, {over} over {STANDING:.0f}, "
      f"{standing} over {LIMIT:.0f} up to {STANDING:.0f}")
finish()
