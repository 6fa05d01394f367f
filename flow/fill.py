# Cutter-WDU density fill
#
# klayout -zz -r flow/fill.py -rd input=IN.gds -rd output=OUT.gds -rd notch="X Y"
#         [-rd layers=Activ,Metal1,...] [-rd report=FILL.txt] [-rd shapes=BOXES.txt]
#         [-rd nets=NETS.txt -rd def=FINAL.def [-rd net_keepout=2.0]]

import json
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya

started = time.time()


def log(message):
    print(f"fill: {message} ({time.time() - started:.0f} s)", flush=True)


def fail(message):
    print(f"fill: FAIL {message}", flush=True)
    sys.exit(1)


# Kit layer table and rule values
kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech")
layer_table = os.path.join(kit, "sg13g2.lyp")
rule_table = os.path.join(kit, "drc", "rule_decks", "sg13g2_tech_default.json")
tech_table = os.path.join(kit, "..", "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json")
for path in (layer_table, rule_table, tech_table):
    if not os.path.isfile(path):
        fail(f"missing kit file {path}")

kit_layers = {}
for properties in ElementTree.parse(layer_table).getroot().iter("properties"):
    name = properties.findtext("name") or ""
    source = properties.findtext("source") or ""
    if "/" in source and "." in name:
        number, datatype = source.split("@")[0].split("/")
        kit_layers[name] = (int(number), int(datatype))

# The kit's technology values override its defaults, as in its DRC deck
with open(rule_table) as handle:
    rules = json.load(handle)["drc_rules"]
with open(tech_table) as handle:
    rules.update(json.load(handle)["drc_rules"])


def kit_layer(name):
    if name not in kit_layers:
        fail(f"layer {name} is not in {layer_table}")
    return kit_layers[name]


def rule(name):
    if name not in rules:
        fail(f"rule value {name} is not in the kit's rule tables")
    return float(rules[name])


# Arguments
for required in ("input", "output", "notch"):
    if required not in globals():
        fail(f"missing -rd {required}=...")
notch_x, notch_y = (float(value) for value in notch.split())
chosen = globals().get("layers", "Activ,GatPoly,Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1").split(",")
report_path = globals().get("report", "")

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu
log(f"read {input}, top cell {top.name}")


def um(value):
    return int(round(value / dbu))


def area(region):
    return region.area() * dbu * dbu


def drawn(name, within=None):
    index = layout.find_layer(*kit_layer(name))
    if index is None:
        return pya.Region()
    shapes = top.begin_shapes_rec(index)
    if within is not None:
        shapes.region = within
    region = pya.Region(shapes)
    region.merge()
    return region


def grown(region, distance):
    return region.sized(um(distance), um(distance), 2)


def edge_band(region, distance):
    return grown(region, distance) - region.sized(-um(distance), -um(distance), 2)


# Block outline: the die less the notch left to the chip
die = top.bbox()
notch_box = pya.Box(um(notch_x), um(notch_y), die.right, die.top)
outline = pya.Region(die) - pya.Region(notch_box)
outline_area = area(outline)
log(f"outline {area(pya.Region(die)):.0f} um2 less notch {area(pya.Region(notch_box)):.0f} um2 = {outline_area:.0f} um2")

# Cell outlines: device layers stay off every cell, and all fill off the SRAMs
cells = pya.Region()
memories = pya.Region()
for instance in top.each_inst():
    cells.insert(instance.bbox())
    if instance.cell.name.startswith("RM_IHPSG13"):
        memories.insert(instance.bbox())
cells.merge()
memories.merge()
log(f"{memories.count()} SRAMs, cells cover {area(cells):.0f} um2")

# Wires of the nets near their transition limit, from the final DEF. The
# metal fill keeps net_keepout (um) from them on their own layer and on the
# layers above and below.
net_keepout = float(globals().get("net_keepout", "2.0"))
net_wires = {}
nets_path = globals().get("nets", "")
if nets_path:
    def_path = globals().get("def", "")
    if not os.path.isfile(nets_path) or not os.path.isfile(def_path):
        fail(f"-rd nets needs the net list and -rd def=FINAL.def ({nets_path}, {def_path})")
    with open(nets_path) as handle:
        wanted = {line.strip().replace("\\", "") for line in handle if line.strip()}
    units = 1000.0
    section = False
    current = None
    layer_name = None
    previous = None
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                units = float(words[words.index("MICRONS") + 1])
            elif words[0] == "NETS":
                section = True
            elif words[:2] == ["END", "NETS"]:
                break
            elif section and words[0] == "-":
                current = words[1].replace("\\", "") if words[1].replace("\\", "") in wanted else None
                layer_name = None
                previous = None
            if not section or current is None:
                continue
            position = 0
            while position < len(words):
                word = words[position]
                if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer_name = words[position + 1]
                    previous = None
                    position += 2
                    continue
                if word == "(" and layer_name:
                    x, y = words[position + 1], words[position + 2]
                    x = previous[0] if x == "*" else float(x) / units
                    y = previous[1] if y == "*" else float(y) / units
                    if previous is not None:
                        box = pya.Box(um(min(x, previous[0])), um(min(y, previous[1])),
                                      um(max(x, previous[0])), um(max(y, previous[1])))
                        net_wires.setdefault(layer_name, pya.Region()).insert(box.enlarged(um(0.005)))
                    previous = (x, y)
                    position = words.index(")", position) + 1
                    continue
                if word == "RECT":
                    position = words.index(")", position) + 1
                    continue
                position += 1
    count = sum(region.count() for region in net_wires.values())
    log(f"{len(wanted)} nets near their transition limit, {count} wire segments kept clear by {net_keepout:g} um")
    if wanted and count == 0:
        fail(f"no wires found in {def_path} for the nets in {nets_path}")


def near_guarded(levels):
    region = pya.Region()
    for name in levels:
        region += net_wires.get(name, pya.Region())
    return grown(region, net_keepout)


trans = drawn("TRANS.drawing")
no_metal_fill = drawn("NoMetFiller.drawing")


def chop(region, width, height, gap_x, gap_y, offset_x=0.0, offset_y=0.0):
    """Cut a region into pieces no larger than width by height, gap_x and gap_y
    apart, on a grid moved by offset_x and offset_y."""
    pitch_x = um(width + gap_x)
    pitch_y = um(height + gap_y)
    bounds = region.bbox()
    cuts = pya.Region()
    start_x = (bounds.left // pitch_x) * pitch_x - pitch_x + um(offset_x)
    start_y = (bounds.bottom // pitch_y) * pitch_y - pitch_y + um(offset_y)
    for x in range(start_x, bounds.right + pitch_x, pitch_x):
        cuts.insert(pya.Box(x + um(width), bounds.bottom - pitch_y, x + pitch_x, bounds.top + pitch_y))
    for y in range(start_y, bounds.top + pitch_y, pitch_y):
        cuts.insert(pya.Box(bounds.left - pitch_x, y + um(height), bounds.right + pitch_x, y + pitch_y))
    return region - cuts


def keep_wide(region, min_width, min_space, min_area):
    """Keep the parts of a region at least min_width wide and min_area large."""
    half = um(min_width / 2.0) - 1
    opened = region.sized(-half, -half, 2).sized(half, half, 2) & region
    kept = opened.with_area(int(min_area / (dbu * dbu)), None, False)
    kept.merge()

    # Drop the pieces that still break width or space, such as two wide
    # parts joined through a narrow neck where keep-outs meet at a corner
    errors = kept.width_check(um(min_width), False, pya.Metrics.Euclidian).edges()
    errors += kept.space_check(um(min_space), False, pya.Metrics.Euclidian).edges()
    return kept.not_interacting(errors)


results = {}
fill_layers = {}


def place(name, fill):
    target = kit_layer(f"{name}.filler")
    index = layout.layer(*target)
    top.shapes(index).insert(fill)
    fill_layers[name] = fill


def density(name, fill, material=None):
    if material is None:
        material = drawn(f"{name}.drawing")
    if name == "Activ":
        material += drawn("Activ.mask")
    material.merge()
    total = area(material) + area(fill)
    results[name] = (area(material) / outline_area, total / outline_area, fill.count())
    log(f"{name}: {100 * results[name][0]:.1f}% drawn, {100 * results[name][1]:.1f}% with {fill.count()} fill shapes")


# Activ fill, off every cell outline
# Only shapes near the space between cells can bind the device layer fill
free = outline - cells
near_free = free.sized(um(5.0), um(5.0), 2)
log(f"space between cells {area(free):.0f} um2")

if "Activ" in chosen:
    keepout = (grown(drawn("Activ.drawing", near_free), rule("AFil_c1"))
               + grown(drawn("Cont.drawing", near_free) + drawn("GatPoly.drawing", near_free), rule("AFil_c"))
               + edge_band(drawn("NWell.drawing", near_free) + drawn("nBuLay.drawing", near_free), rule("AFil_d"))
               + grown(trans, rule("AFil_e"))
               + edge_band(drawn("PWell.block"), rule("AFil_i"))
               + drawn("Activ.nofill")
               + grown(cells, rule("AFil_b")))
    edge = max(rule("AFil_c"), rule("AFil_c1"), rule("AFil_d"))
    space = (free & outline.sized(-um(edge), -um(edge), 2)) - keepout
    # Squares of the largest width (AFil.a, 5 um) 0.6 um apart. The kit deck
    # holds Activ fill to 0.42 um of space (AFil.b in sg13g2_maximal.drc;
    # the rule table's AFil_b of 1.0 um is not what the deck checks). With
    # the release 1.2 tree's smaller clock cells the drawn Activ fell by 0.4
    # points, and squares 1.0 um apart on a fixed grid left the block at
    # 34.9% against the kit's 35% (runs/20). Of nine grid offsets the one
    # that places the most fill is taken.
    gap = 0.6
    best = None
    for offset_x in (0.0, 2.0, 4.0):
        for offset_y in (0.0, 2.0, 4.0):
            pieces = chop(space, rule("AFil_a"), rule("AFil_a"), gap, gap, offset_x, offset_y)
            trial = keep_wide(pieces, rule("AFil_a1"), gap, rule("AFil_a1") ** 2)
            if best is None or area(trial) > best[0]:
                best = (area(trial), trial, offset_x, offset_y)
    fill = best[1]
    log(f"Activ: grid offset {best[2]:g} {best[3]:g} um of nine places the most fill")
    place("Activ", fill)
    density("Activ", fill)

# GatPoly fill, off every cell outline and away from the Activ fill
if "GatPoly" in chosen:
    devices = pya.Region()
    for name in ("Activ.drawing", "GatPoly.drawing", "Cont.drawing", "pSD.drawing", "nSD.block", "SalBlock.drawing"):
        devices += drawn(name, near_free)
    devices += fill_layers.get("Activ", pya.Region())
    keepout = (grown(devices, rule("GFil_d"))
               + edge_band(drawn("NWell.drawing", near_free) + drawn("nBuLay.drawing", near_free), rule("GFil_e"))
               + grown(trans, rule("GFil_f"))
               + drawn("GatPoly.nofill")
               + grown(cells, rule("GFil_c")))
    edge = max(rule("GFil_d"), rule("GFil_e"))
    space = (free & outline.sized(-um(edge), -um(edge), 2)) - keepout
    pieces = chop(space, rule("GFil_a"), rule("GFil_a"), rule("GFil_c"), rule("GFil_c"))
    fill = keep_wide(pieces, rule("GFil_b"), rule("GFil_c"), rule("GFil_b") ** 2)
    place("GatPoly", fill)
    density("GatPoly", fill)

# Metal fill takes the sparsest of the kit's patterns that reaches five
# points over the minimum density, to add as little coupling as it can.
# Pieces are cut across only where they would grow past the largest fill
# width, so that the gaps between the Metal1 rails keep their full height.
def metal_pieces(space, width, height, gap):
    widest = rule("MFil_a2")
    strips = chop(space, width, 1.0e6, gap, gap)
    tall = strips.with_bbox_height(um(widest) + 1, None, False)
    return (strips - tall) + chop(tall, width, height, gap, gap)


patterns = [
    (rule("MFil_size_x"), rule("MFil_size_y"), rule("MFil_space")),
    (rule("MFil_a2"), rule("MFil_a2"), rule("MFil_space")),
    (rule("MFil_a2"), rule("MFil_a2"), rule("MFil_b")),
]
for level in range(1, 6):
    name = f"Metal{level}"
    if name not in chosen:
        continue
    metal = drawn(f"{name}.drawing")
    goal = rule("M1_j" if level == 1 else "Mn_j") + 0.05
    keepout = (grown(metal, rule("MFil_c"))
               + near_guarded([f"Metal{number}" for number in (level - 1, level, level + 1)]
                              + (["TopMetal1"] if level == 5 else []))
               + grown(trans, rule("MFil_d"))
               + drawn(f"{name}.nofill") + drawn(f"{name}.slit") + no_metal_fill
               + grown(memories, rule("MFil_c")))
    space = outline.sized(-um(rule("MFil_c")), -um(rule("MFil_c")), 2) - keepout
    for width, height, gap in patterns:
        fill = keep_wide(metal_pieces(space, width, height, gap), rule("MFil_a1"), rule("MFil_b"), rule("MFil_a"))
        reached = (area(metal) + area(fill)) / outline_area
        log(f"{name}: {width:g} x {height:g} um at {gap:g} um reaches {100 * reached:.1f}%")
        if reached >= goal:
            break
    place(name, fill)
    density(name, fill, metal)

# TopMetal1 fill between the supply straps
if "TopMetal1" in chosen:
    strap = drawn("TopMetal1.drawing")
    keepout = (grown(strap, rule("TM1Fil_c"))
               + near_guarded(["Metal5", "TopMetal1"])
               + grown(trans, rule("TM1Fil_d"))
               + drawn("TopMetal1.nofill") + drawn("TopMetal1.slit") + no_metal_fill
               + grown(memories, rule("TM1Fil_c")))
    space = outline.sized(-um(rule("TM1Fil_c")), -um(rule("TM1Fil_c")), 2) - keepout
    pieces = chop(space, rule("TM1Fil_size_x"), rule("TM1Fil_size_y"), rule("TM1Fil_space"), rule("TM1Fil_space"))
    fill = keep_wide(pieces, rule("TM1Fil_a"), rule("TM1Fil_b"), rule("TM1Fil_a") ** 2)
    place("TopMetal1", fill)
    density("TopMetal1", fill, strap)

# Block boundary for the density rules, which otherwise count the notch
boundary = layout.layer(*kit_layer("prBoundary.drawing"))
top.shapes(boundary).insert(outline)

layout.write(output)

# Metal fill as boxes in um, for the extraction that bounds its coupling
shapes_path = globals().get("shapes", "")
if shapes_path:
    with open(shapes_path, "w") as handle:
        for name, fill in fill_layers.items():
            if not name.startswith(("Metal", "TopMetal")):
                continue
            boxes = fill.decompose_trapezoids_to_region(pya.Polygon.TD_simple)
            for polygon in boxes.each():
                box = polygon.bbox()
                handle.write(f"{name} {box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f}\n")
    log(f"wrote {shapes_path}")
log(f"wrote {output}")

lines = [f"outline_um2 {outline_area:.0f}"]
for name, (before, after, count) in results.items():
    lines.append(f"{name} drawn_pct {100 * before:.2f} filled_pct {100 * after:.2f} shapes {count}")
if report_path:
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
