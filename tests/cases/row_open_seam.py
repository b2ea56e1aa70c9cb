# ---------------------------------------------------------------
# row_open_seam.py : port shapes without drawn metal
# ---------------------------------------------------------------

# Run by scripts/row_drc.py on the row. Removes from the macro's top cell
# one drawn shape (x/0) equal to each port shape (x/251), which undoes the
# port metal of flow/usfd/pin_metal.py. The drawn M4 of every sample bit
# then stops short of the die edge, as in a stream without that step.
removed = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    drawn = layout.find_layer(info.layer, 0)
    for port in macro.shapes(index).each():
        box = port.box if port.is_box() else port.polygon.bbox()
        twins = [] if drawn is None else [shape for shape in macro.shapes(drawn).each_overlapping(box)
                                          if shape.is_box() and shape.box == box]
        if not twins:
            raise RuntimeError("row_open_seam: no drawn %d/0 shape on the port shape at %s" % (
                info.layer, port.dbbox()))
        macro.shapes(drawn).erase(twins[0])
        removed += 1
print("row_open_seam: %d drawn shapes removed from the port shapes of %s" % (removed, macro.name))
