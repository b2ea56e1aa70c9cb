# ---------------------------------------------------------------
# pin_metal.py : port shapes drawn as metal in the stream
# ---------------------------------------------------------------
#
# The stream writes each port shape on its metal's pin purpose only (M4.PIN
# 40/251), and the router ends a port's wire at its access point, 0.16 to
# 0.18 um inside the die edge. The mask layers then stop short of the edge,
# and the sample bus of two abutted copies is open. Each port shape of the
# top cell is therefore copied to its metal's drawing layer.
#
# Run with: klayout -b -r pin_metal.py -rd input=IN.gds -rd output=OUT.gds

import sys

import klayout.db as db

PIN_DATATYPE = 251
DRAWING_DATATYPE = 0
METALS = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9"}


def fail(message):
    print("pin_metal: FAIL " + message)
    sys.exit(1)


layout = db.Layout()
layout.read(input)
tops = layout.top_cells()
if len(tops) != 1:
    fail("%d top cells in %s" % (len(tops), input))
top = tops[0]

# Port shapes by metal
copied = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != PIN_DATATYPE:
        continue
    pins = top.shapes(index)
    if pins.size() == 0:
        continue
    if info.layer not in METALS:
        fail("port shapes on layer %d/%d, which is no metal" % (info.layer, info.datatype))
    drawing = layout.layer(info.layer, DRAWING_DATATYPE)
    for shape in pins.each():
        if not (shape.is_box() or shape.is_polygon() or shape.is_path()):
            fail("port shape of type %s on %s" % (shape.to_s(), METALS[info.layer]))
        top.shapes(drawing).insert(shape)
    copied[METALS[info.layer]] = pins.size()

if not copied:
    fail("no port shape in %s" % input)

layout.write(output)
print("pin_metal: %s drawn on the metal (%d shapes) into %s" % (
    ", ".join("%s %d" % (metal, count) for metal, count in sorted(copied.items())),
    sum(copied.values()), output))
