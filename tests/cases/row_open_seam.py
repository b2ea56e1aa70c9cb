# ---------------------------------------------------------------
# row_open_seam.py : port shapes without drawn metal
# ---------------------------------------------------------------

# Run by scripts/row_drc.py on the row. Cuts every port shape (x/251) out
# of the drawn metal (x/0) of the macro's top cell, which undoes the port
# wires that the flow carries to the die edge. The drawn M4 of every sample
# bit then stops short of the die edge, as in a stream without them.
import klayout.db as db

cut = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    ports = db.Region(macro.shapes(index))
    if ports.is_empty():
        continue
    drawn = layout.find_layer(info.layer, 0)
    if drawn is None:
        raise RuntimeError("row_open_seam: no drawn layer %d/0 under the port shapes" % info.layer)
    metal = db.Region(macro.shapes(drawn))
    touched = metal.interacting(ports)
    if touched.is_empty():
        raise RuntimeError("row_open_seam: no drawn %d/0 metal on the port shapes" % info.layer)
    kept = metal - ports
    macro.shapes(drawn).clear()
    macro.shapes(drawn).insert(kept)
    cut += ports.count()
print("row_open_seam: drawn metal cut out of %d port shapes of %s" % (cut, macro.name))
