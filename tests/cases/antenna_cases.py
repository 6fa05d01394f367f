# Small GDS cases for the antenna check (scripts/check_antennas.py)
#
# Each case is a top cell named cutter_wdu with gates of 0.2 um2 (Activ under
# a 0.2 um GatPoly line), each contacted to a Metal1 wire of 0.2 um width:
#   clean      a short wire (ratio about 40) and a long one (about 300) with
#              a diode joined on Metal1
#   long       clean, plus a long wire (about 300) with no diode
#   standing   clean, plus a wire at about 205, above the limit of 200 and
#              within the 220 that stands
#   late_diode clean, plus a long Metal1 wire whose diode joins it only
#              through Metal2, which the kit's deck as it stands passes
# Run: klayout -zz -r tests/cases/antenna_cases.py -rd out=DIR

import os
import klayout.db as kdb

out = globals().get("out") or "build/flowtest/antennas"
os.makedirs(out, exist_ok=True)


def write(name, structures):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("cutter_wdu")

    def box(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(layer, 0)).insert(kdb.DBox(x1, y1, x2, y2))

    for x0, length, diode in structures:
        box(1, x0, 0, x0 + 1.0, 1.0)                    # Activ
        box(5, x0 + 0.4, -0.3, x0 + 0.6, 1.3)           # GatPoly over it: gate 0.2 um2
        box(5, x0 + 0.3, 1.3, x0 + 0.7, 1.7)            # poly landing
        box(6, x0 + 0.41, 1.41, x0 + 0.59, 1.59)        # Cont
        box(8, x0 + 0.3, 1.3, x0 + 0.7, 1.7)            # Metal1 landing
        box(8, x0 + 0.3, 1.3, x0 + 0.5, 1.3 + length)   # Metal1 wire
        if diode in ("metal1", "metal2"):
            box(1, x0 + 2.0, 1.0, x0 + 3.0, 2.0)        # diffusion
            box(6, x0 + 2.41, 1.41, x0 + 2.59, 1.59)
        if diode == "metal1":
            box(8, x0 + 0.3, 1.3, x0 + 3.0, 1.7)
        if diode == "metal2":
            box(8, x0 + 2.3, 1.3, x0 + 2.7, 1.7)        # the diode's own Metal1
            box(19, x0 + 0.31, 1.41, x0 + 0.49, 1.59)   # Via1 on the wire's landing
            box(19, x0 + 2.41, 1.41, x0 + 2.59, 1.59)   # Via1 on the diode
            box(10, x0 + 0.3, 1.35, x0 + 2.7, 1.65)     # Metal2 between them
    layout.write(os.path.join(out, f"{name}.gds"))


clean = [(0.0, 8.0, None), (10.0, 300.0, "metal1")]
write("clean", clean)
write("long", clean + [(20.0, 300.0, None)])
write("standing", clean + [(20.0, 205.0, None)])
write("late_diode", clean + [(20.0, 300.0, "metal2")])
