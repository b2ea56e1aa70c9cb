# ---------------------------------------------------------------
# row_metal_bridge.py : thin M4 bar across the second seam
# ---------------------------------------------------------------

# Run by scripts/row_drc.py on the row. The bar is 16 nm wide, under the
# M4 minimum, reaches 1 um either side of the seam between the second and
# third copies and runs 16 nm north of the smp_out[17] and smp_in[17] wires.
pin_layer = layout.find_layer(40, 251)
pins = sorted((shape.dbbox() for shape in macro.shapes(pin_layer).each()
               if abs(shape.dbbox().right - die.right) < 1e-6), key=lambda box: box.bottom)
if len(pins) != 36:
    raise RuntimeError("row_metal_bridge: %d M4 pins at the east edge, not 36" % len(pins))

seam = die.left + 2 * die.width()
bit = pins[17]
row.shapes(layout.layer(40, 0)).insert(db.DBox(seam - 1, bit.top + 0.016, seam + 1, bit.top + 0.032))
print("row_metal_bridge: M4 bar from x = %.3f to %.3f um at y = %.3f um" % (seam - 1, seam + 1, bit.top + 0.016))
