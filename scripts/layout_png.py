# Layout picture
#
# klayout -zz -r scripts/layout_png.py -rd def=DEF -rd lefs="A.lef B.lef" -rd png=OUT.png
#   -rd notch="X Y" [-rd title=TEXT] [-rd width=1200] [-rd routing=0]

import itertools
import re
import sys
import time

import pya

def_file = globals().get("def")
lef_files = globals().get("lefs", "").split()
png = globals().get("png")
width = int(globals().get("width", "1200"))
notch_corner = [float(value) for value in globals().get("notch", "").split()]
show_routing = globals().get("routing", "1") == "1"
title = globals().get("title", "")

if not def_file or not lef_files or not png or len(notch_corner) != 2:
    print("layout_png: FAIL usage: -rd def=DEF -rd lefs=\"LEFS\" -rd png=PNG -rd notch=\"X Y\"")
    sys.exit(1)

started = time.time()


def report(message):
    print(f"layout_png: {message} ({time.time() - started:.1f} s)", flush=True)


# Read the macro sizes
sizes = {}
for lef_file in lef_files:
    macro = None
    with open(lef_file) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE"):
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
report(f"{len(sizes)} macros and sites in {len(lef_files)} LEF files")

# Sort the cells by kind
sequential = re.compile(r"sg13g2_(s?df|dl[hl]|s?lgcp)")
buffering = re.compile(r"sg13g2_(buf|inv|dlygate|ebufn|einvn)")
filler = re.compile(r"sg13g2_(fill|decap)")


def kind(master):
    if master not in sizes:
        return None
    if not master.startswith("sg13g2_"):
        return "sram"
    if filler.match(master):
        return None
    if sequential.match(master):
        return "sequential"
    if buffering.match(master):
        return "buffer"
    return "logic"


# Read what the picture needs from the DEF: die, rows, components and the
# signal routing, skipping the power nets
point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
scale = 1000
die = None
rows = []
cells = {"sequential": [], "buffer": [], "logic": []}
srams = []
spares = {}
spare_name = re.compile(r"^(spare_g\d+)_")
wires = []
unknown = set()
section = None
statement = ""

with open(def_file) as source:
    for line in source:
        words = line.split()
        if not words:
            continue
        head = words[0]

        if section is None:
            if head == "UNITS":
                scale = int(words[3])
            elif head == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = pya.Box(min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif head == "ROW":
                if words[2] not in sizes:
                    unknown.add(words[2])
                    continue
                x, y = int(words[3]), int(words[4])
                count, step = int(words[7]), int(words[11])
                rows.append(pya.Box(x, y, x + count * step, y + round(sizes[words[2]][1] * scale)))
            elif head == "COMPONENTS":
                section = "components"
            elif head == "NETS" and show_routing:
                section = "nets"
            continue

        if head == "END":
            if section == "nets":
                break
            section = None
            continue

        if section == "components":
            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            parts = statement.split()
            statement = ""
            name, master = parts[1], parts[2]
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(parts))
            if not placed:
                continue
            group = kind(master)
            if group is None:
                if master not in sizes:
                    unknown.add(master)
                continue
            x, y, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
            cell_width, cell_height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                cell_width, cell_height = cell_height, cell_width
            box = pya.Box(x, y, x + round(cell_width * scale), y + round(cell_height * scale))
            if group == "sram":
                srams.append((name, master, box))
            else:
                cells[group].append(box)
            spare = spare_name.match(name)
            if spare:
                spares[spare.group(1)] = spares.get(spare.group(1), pya.Box()) + box

        elif section == "nets":
            if head not in ("+", "NEW"):
                continue
            if head == "+" and words[1] != "ROUTED":
                continue
            metal = words[2] if head == "+" else words[1]
            if "RECT" in words or not metal.startswith("Metal"):
                continue
            corners = point.findall(line)
            x0 = y0 = None
            for x_text, y_text in corners:
                x = x0 if x_text == "*" else int(x_text)
                y = y0 if y_text == "*" else int(y_text)
                if x0 is not None and (x, y) != (x0, y0):
                    wires.append(pya.Box(min(x, x0), min(y, y0), max(x, x0), max(y, y0)))
                x0, y0 = x, y

if die is None:
    print(f"layout_png: FAIL no DIEAREA in {def_file}")
    sys.exit(1)
if unknown:
    print(f"layout_png: FAIL masters or sites without a LEF size: {' '.join(sorted(unknown))}")
    sys.exit(1)
placed_count = sum(len(boxes) for boxes in cells.values())
report(f"{def_file}: {len(rows)} rows, {placed_count} cells, {len(srams)} SRAMs, {len(spares)} spare groups, "
       f"{len(wires)} wire segments")

# Build a flat picture layout, one layer for each thing drawn
layout = pya.Layout()
layout.dbu = 1.0 / scale
top = layout.create_cell("picture")
um = scale
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


def insert(name, shapes):
    top.shapes(layer(name)).insert(shapes)


# Draw the die less the notch, with a dark edge
notch = pya.Box(round(notch_corner[0] * um), round(notch_corner[1] * um), die.right, die.top)
outline = pya.Region(die) - pya.Region(notch)
insert("die", outline)
insert("edge", outline - outline.sized(-4 * um))

# Add the rows, the wires widened to show as hairlines, and the cells
for box in rows:
    insert("rows", box)

for box in wires:
    insert("wires", box.enlarged(100, 100))

for group, boxes in cells.items():
    for box in boxes:
        insert(group, box)

# Set the labels as polygons, so that they scale with the picture
font = pya.TextGenerator.default_generator()


def label(text, height, anchor, name, centred=True):
    glyphs = font.text(text, layout.dbu)
    glyphs.transform(pya.ICplxTrans(height / font.dheight() / um))
    box = glyphs.bbox()
    x = anchor.x - (box.center().x if centred else box.left)
    glyphs.move(round(x), round(anchor.y - box.center().y))
    insert(name, glyphs)


def short_name(instance):
    parts = [part for part in instance.replace("\\", "").split(".") if part not in ("u_sram", "u_macro")]
    return re.sub(r"^[ug]_", "", parts[0])


for name, master, box in srams:
    insert("sram", box)
    insert("sram_edge", pya.Region(box) - pya.Region(box.enlarged(-2 * um, -2 * um)))
    words = re.search(r"_(\dP)_(\d+x\d+)", master)
    kind_text = f"{words.group(1)} {words.group(2)}" if words else master
    centre = box.center()
    label(short_name(name), 22 * um, pya.Point(centre.x, centre.y + 14 * um), "sram_text")
    label(kind_text, 16 * um, pya.Point(centre.x, centre.y - 22 * um), "sram_text")

# Ring each spare cell group
for box in spares.values():
    ring = box.enlarged(18 * um, 18 * um)
    insert("spare", pya.Region(ring) - pya.Region(ring.enlarged(-6 * um, -6 * um)))

# Hatch the notch around a legend with the title, the colours and a scale
x = notch.left + 90 * um
y = notch.top - 110 * um
if title:
    label(title, 28 * um, pya.Point(x, y), "text", False)
    y -= 50 * um
label(f"notch {notch.width() / um:.0f} x {notch.height() / um:.0f} um", 22 * um, pya.Point(x, y), "text", False)
y -= 60 * um
legend = [("sequential", "flip-flops and latches"), ("buffer", "buffers and inverters"),
          ("logic", "other logic"), ("rows", "empty rows and fill"), ("wires", "signal wires"), ("sram", "SRAM"),
          ("spare", "spare cell group")]
for name, text in legend:
    if (name == "wires" and not wires) or (name == "spare" and not spares):
        continue
    insert(name, pya.Box(x, y - 14 * um, x + 40 * um, y + 14 * um))
    label(text, 22 * um, pya.Point(x + 60 * um, y), "text", False)
    y -= 44 * um
y -= 16 * um
bar = 200 * um
insert("text", pya.Box(x, y - 3 * um, x + bar, y + 3 * um))
insert("text", pya.Box(x, y - 12 * um, x + 3 * um, y + 12 * um))
insert("text", pya.Box(x + bar - 3 * um, y - 12 * um, x + bar, y + 12 * um))
label("200 um", 22 * um, pya.Point(x + bar + 20 * um, y), "text", False)
panel = pya.Box(notch.left + 60 * um, y - 50 * um, notch.right - 60 * um, notch.top - 60 * um)
insert("panel_edge", pya.Region(panel) - pya.Region(panel.enlarged(-2 * um, -2 * um)))

stripes = pya.Region()
pitch = 24 * um
for offset in range(-notch.height(), notch.width(), pitch):
    x = notch.left + offset
    stripes.insert(pya.Polygon([pya.Point(x, notch.bottom), pya.Point(x + 3 * um, notch.bottom),
                                pya.Point(x + 3 * um + notch.height(), notch.top),
                                pya.Point(x + notch.height(), notch.top)]))
insert("notch", (stripes & pya.Region(notch)) - pya.Region(panel))

report("picture layout built")

# Draw it, each layer solid in its own colour, later layers on top
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-visible", "false")
view.set_config("drawing-workers", "2")
index = view.show_layout(layout, False)
view.clear_layers()

colours = {
    "notch": 0xd6d6d6,
    "die": 0xefeee9,
    "rows": 0xdedbd0,
    "wires": 0xb4aad8,
    "logic": 0x3f6fb0,
    "buffer": 0x2f9a5c,
    "sequential": 0xe07b2e,
    "sram": 0x4b5563,
    "sram_edge": 0x1f2937,
    "sram_text": 0xffffff,
    "spare": 0xd0157a,
    "panel_edge": 0x9a9a9a,
    "text": 0x303030,
    "edge": 0x202020,
}
for name, colour in colours.items():
    if name not in layers:
        continue
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(layers[name])
    properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
margin = round(10 * um)
frame = die.enlarged(margin, margin)
height = round(width * frame.height() / frame.width())
image = view.get_image_with_options(width, height, 1, 3, 0, frame.to_dtype(layout.dbu), False)

# Map the picture to a palette of the layer colours and their blends, which
# keeps the PNG small. Qt's own 8-bit palette shifts the light greys.
base = [0xffffff] + list(colours.values())
palette = set(base)
for first, second in itertools.combinations(base, 2):
    for share in (1 / 3, 2 / 3):
        mixed = 0
        for shift in (16, 8, 0):
            channel = share * ((first >> shift) & 0xff) + (1 - share) * ((second >> shift) & 0xff)
            mixed |= round(channel) << shift
        palette.add(mixed)
image = image.convertToFormat(pya.QImage.Format_Indexed8, [0xff000000 | colour for colour in sorted(palette)][:256])
if not image.save(png, "PNG"):
    print(f"layout_png: FAIL could not write {png}")
    sys.exit(1)
report(f"wrote {png}, {width} x {height} px")
