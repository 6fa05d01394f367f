# Final layout check
#
# Reads the final GDS with KLayout and checks what the sign-off command does
# not: no shape of any metal or via layer inside the northeast notch, fill
# kept off TopMetal2, off the SRAMs and, on the device layers, off every
# cell, the global density of each filled layer over the block's area and the
# local density over the block's own part of each window, and the TopMetal2
# rule for wide parallel lines (TM2.bR: 5 um between lines wider than 5 um
# that run side by side for over 50 um). The block
# draws no TopMetal2, so that rule is measured on whatever TopMetal2 the GDS
# holds.
# Run: klayout -zz -r scripts/check_final_layout.py -rd gds=FILE
# Seen to fail on broken copies by tests/flow/bad_final_layout.sh.

import sys
import klayout.db as kdb

gds = globals().get("gds")
if not gds:
    print("check_final_layout: FAIL no GDS given (-rd gds=FILE)")
    sys.exit(1)

layout = kdb.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu
print(f"check_final_layout: {gds}, top cell {top.name}")

failures = 0


def fail(message):
    global failures
    failures += 1
    print(f"check_final_layout: FAIL {message}")


def region(layer, datatypes=(0, 2)):
    shapes = kdb.Region()
    for datatype in datatypes:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            shapes += kdb.Region(top.begin_shapes_rec(index))
    return shapes


# Die and notch, 30% of the width by 40% of the height at the northeast
die = top.dbbox()
notch = kdb.DBox(die.left + 0.7 * die.width(), die.bottom + 0.6 * die.height(), die.right, die.top)
print(f"check_final_layout: die {die.width():.1f} x {die.height():.1f} um, notch from ({notch.left:.1f}, {notch.bottom:.1f})")
notch_region = kdb.Region(notch.to_itype(dbu))

# Check the notch on the device, metal and via layers
layers = {"Metal1": 8, "Via1": 19, "Metal2": 10, "Via2": 29, "Metal3": 30, "Via3": 49,
          "Metal4": 50, "Via4": 66, "Metal5": 67, "TopVia1": 125, "TopMetal1": 126,
          "TopVia2": 133, "TopMetal2": 134}
for name, number in {"Activ": 1, "GatPoly": 5, **layers}.items():
    inside = region(number, (0, 2, 22)) & notch_region
    count = inside.count()
    if count:
        fail(f"{count} {name} shapes inside the notch")
    else:
        print(f"check_final_layout: {name} clear of the notch")

# Check the fill: none on TopMetal2, which is the chip's, no device layer
# fill over a cell, and no fill of any kind over an SRAM
top_metal2_fill = region(134, (22,))
if top_metal2_fill.count():
    fail(f"{top_metal2_fill.count()} TopMetal2 fill shapes")
else:
    print("check_final_layout: no TopMetal2 fill")

cells = kdb.Region()
memories = kdb.Region()
for instance in top.each_inst():
    cells.insert(instance.bbox())
    if instance.cell.name.startswith("RM_IHPSG13"):
        memories.insert(instance.bbox())
print(f"check_final_layout: {cells.count()} instance outlines, {memories.count()} SRAMs")
if memories.count() != 8:
    fail(f"{memories.count()} SRAM instances, expected 8")

for name, number in {"Activ": 1, "GatPoly": 5}.items():
    over = region(number, (22,)).interacting(cells)
    if over.count():
        fail(f"{over.count()} {name} fill shapes touch a cell outline")
    else:
        print(f"check_final_layout: {name} fill clear of every cell")

for name, number in layers.items():
    over = region(number, (22,)).interacting(memories)
    if over.count():
        fail(f"{over.count()} {name} fill shapes touch an SRAM")
print("check_final_layout: fill checked over the SRAMs")

# Measure TM2.bR on TopMetal2
top_metal2 = region(134, (0, 2, 22)).merged()
print(f"check_final_layout: {top_metal2.count()} TopMetal2 polygons")
half = int(round(2.5 / dbu))
wide = top_metal2.sized(-half).sized(half) & top_metal2
if wide.count():
    pairs = wide.separation_check(top_metal2 - wide, int(round(5.0 / dbu)), False,
                                  kdb.Metrics.Projection, None, int(round(50.0 / dbu)))
    pairs += wide.space_check(int(round(5.0 / dbu)), False, kdb.Metrics.Projection,
                              None, int(round(50.0 / dbu)))
    if pairs.count():
        fail(f"{pairs.count()} TopMetal2 pairs closer than 5 um beside a line wider than 5 um over 50 um")
    else:
        print(f"check_final_layout: TM2.bR holds on {wide.count()} wide TopMetal2 lines")
else:
    print("check_final_layout: TM2.bR holds, no TopMetal2 line is wider than 5 um")

# Global density of each filled layer over the block's area, with the kit
# deck's layers (drawn, filler and, on Activ, mask datatypes, less the metal
# slits) and its limit values. The kit's density rules are judged at chip
# level; this holds the block's own share of them.
global_checks = [("Activ", 1, (0, 20, 22), "AFil_g", "AFil_g1"),
                 ("GatPoly", 5, (0, 22), "GFil_g", None),
                 ("Metal1", 8, (0, 22), "M1_j", "M1_k")] + \
                [(f"Metal{level}", number, (0, 22), "Mn_j", "Mn_k")
                 for level, number in ((2, 10), (3, 30), (4, 50), (5, 67))] + \
                [("TopMetal1", 126, (0, 22), "TM1_c", "TM1_d")]


def check_global_density(values, boundary):
    block_area = boundary.area()
    for name, number, datatypes, low_key, high_key in global_checks:
        if low_key not in values or (high_key and high_key not in values):
            fail(f"no kit limit {low_key} or {high_key} for {name}")
            continue
        low = float(values[low_key])
        high = float(values[high_key]) if high_key else 1.0
        material = (region(number, datatypes).merged() - region(number, (24,)).merged()) & boundary
        ratio = material.area() / block_area
        if ratio < low or ratio > high:
            fail(f"{name} global density {100 * ratio:.2f}% of the block's area, outside "
                 f"{100 * low:.0f} to {100 * high:.0f}%")
        else:
            print(f"check_final_layout: {name} global density {100 * ratio:.2f}% of the block's area "
                  f"(limits {100 * low:.0f} to {100 * high:.0f}%)")


# Local density over the block's own part of each window. The kit deck's
# windows count the notch as empty, so the three windows that reach into it
# fail there whatever the block holds. The windows here follow the deck's
# grid and divide by the part of the window inside the block boundary.
import json
import os

kit_rules = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech",
                         "drc", "rule_decks", "sg13g2_tech_default.json")
if not os.path.isfile(kit_rules):
    fail(f"no kit rule values at {kit_rules}")
else:
    with open(kit_rules) as handle:
        values = json.load(handle)["drc_rules"]
    boundary = region(189, (0,)).merged()
    if boundary.is_empty():
        fail("no block boundary (prBoundary) in the GDS")
    else:
        check_global_density(values, boundary)
        checks = [("Activ", 1, "AFil_g_w", "AFil_g2", "AFil_g3")] + \
                 [(f"Metal{level}", number, "MFil_h_w", "MFil_h", "MFil_k")
                  for level, number in enumerate((8, 10, 30, 50, 67), start=1)]
        for name, number, size_key, low_key, high_key in checks:
            size = int(round(float(values[size_key]) / dbu))
            step = size // 2
            low, high = float(values[low_key]), float(values[high_key])
            bounds = boundary.bbox()
            xs = list(range(bounds.left, bounds.right - size + 1, step)) or [bounds.left]
            ys = list(range(bounds.bottom, bounds.top - size + 1, step)) or [bounds.bottom]
            if xs[-1] + size < bounds.right:
                xs.append(bounds.right - size)
            if ys[-1] + size < bounds.top:
                ys.append(bounds.top - size)
            material = region(number, (0, 22)).merged()
            worst_low, worst_high = 1.0, 0.0
            for x in xs:
                for y in ys:
                    window = kdb.Box(x, y, x + size, y + size)
                    inside = boundary.area(window)
                    if inside == 0:
                        continue
                    ratio = material.area(window) / inside
                    worst_low = min(worst_low, ratio)
                    worst_high = max(worst_high, ratio)
                    if ratio < low or ratio > high:
                        fail(f"{name} covers {100 * ratio:.1f}% of the block in the window at "
                             f"({x * dbu:.0f}, {y * dbu:.0f}), outside {100 * low:.0f} to {100 * high:.0f}%")
            print(f"check_final_layout: {name} local density {100 * worst_low:.1f} to {100 * worst_high:.1f}% "
                  f"over {len(xs) * len(ys)} windows (limits {100 * low:.0f} to {100 * high:.0f}%)")

if failures:
    print(f"check_final_layout: FAIL ({failures})")
    sys.exit(1)
print("check_final_layout: PASS")
