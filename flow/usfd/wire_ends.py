# ---------------------------------------------------------------
# wire_ends.py : wire ends that stop short inside a pin
# ---------------------------------------------------------------

# The router ends some M2 wires on a scan flop's M2 pin with a step of a
# few nm and no extension. Written to DEF and read back, the path splits at
# the pin, and the piece before the step gets the default extension, which
# reaches past the end that the GDS draws (run r11, seven ends on SDFHx1
# pins). Where that extension lies inside the same pin's own shape, the
# step is dropped. The metal is unchanged, and every reading of the wire
# then ends at the same place.
#
# Usage: openroad -python -no_init wire_ends.py DATABASE

import sys

import odb

D = odb.dbWireDecoder

path = sys.argv[1]
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()


def pin_boxes(iterm, layer):
    return [rect for pin_layer, rect in iterm.getGeometries() if pin_layer.getName() == layer.getName()]


def covered(rect, boxes):
    return any(b.xMin() <= rect.xMin() and rect.xMax() <= b.xMax()
               and b.yMin() <= rect.yMin() and rect.yMax() <= b.yMax() for b in boxes)


def decode(wire):
    decoder = D()
    decoder.begin(wire)
    ops = []
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            return ops
        entry = {"op": op, "layer": decoder.getLayer()}
        if op in (D.PATH, D.SHORT, D.VWIRE, D.JUNCTION):
            entry["type"] = decoder.getWireType()
            if op == D.JUNCTION:
                entry["from"] = decoder.getJunctionValue()
        if op == D.POINT:
            entry["point"] = decoder.getPoint()
        elif op == D.POINT_EXT:
            entry["point"] = decoder.getPoint_ext()
        elif op == D.VIA:
            entry["via"] = decoder.getVia()
        elif op == D.TECH_VIA:
            entry["via"] = decoder.getTechVia()
        elif op == D.RECT:
            entry["rect"] = decoder.getRect()
        elif op == D.ITERM:
            entry["iterm"] = decoder.getITerm()
        elif op == D.BTERM:
            entry["bterm"] = decoder.getBTerm()
        elif op == D.RULE:
            entry["rule"] = decoder.getRule()
        elif op == D.SHORT or op == D.VWIRE:
            entry["from"] = decoder.getJunctionValue()
        if op in (D.POINT, D.POINT_EXT, D.VIA, D.TECH_VIA):
            entry["id"] = decoder.getJunctionId()
        ops.append(entry)


def short_steps(ops):
    """Indices of end points that step back into a pin shorter than the extension."""
    found = []
    for index, entry in enumerate(ops):
        if entry["op"] != D.POINT_EXT or entry["point"][2] != 0 or index < 2:
            continue
        if index + 1 < len(ops) and ops[index + 1]["op"] in (D.POINT, D.POINT_EXT, D.VIA, D.TECH_VIA, D.RECT):
            continue
        pin = ops[index - 1]
        before = ops[index - 2]
        if pin["op"] != D.ITERM or before["op"] != D.POINT:
            continue
        (x0, y0), (x1, y1, _) = before["point"], entry["point"]
        layer = entry["layer"]
        half = layer.getWidth() // 2
        if x0 != x1 and y0 != y1:
            continue
        if max(abs(x1 - x0), abs(y1 - y0)) >= half:
            continue
        if any(other.get("from") == entry["id"] for other in ops):
            continue
        if x0 == x1:
            low, high = sorted((y0 - half, y0 + half))
            rect = odb.Rect(x0 - half, min(low, y1), x0 + half, max(high, y1))
        else:
            low, high = sorted((x0 - half, x0 + half))
            rect = odb.Rect(min(low, x1), y0 - half, max(high, x1), y0 + half)
        if covered(rect, pin_boxes(pin["iterm"], layer)):
            found.append(index)
    return found


def encode(wire, ops, dropped):
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    ids = {}
    branch = None
    for index, entry in enumerate(ops):
        if index in dropped:
            continue
        op = entry["op"]
        # A branch starts at its junction, which the decoder gives again as
        # the branch's first point.
        if branch is not None and op in (D.POINT, D.POINT_EXT):
            ids[entry["id"]] = ids[branch]
            branch = None
            continue
        if op in (D.JUNCTION, D.SHORT, D.VWIRE):
            branch = entry["from"]
        elif op != D.RULE:
            branch = None
        rule = []
        if index + 1 < len(ops) and ops[index + 1]["op"] == D.RULE:
            rule = [ops[index + 1]["rule"]]
        if op == D.PATH:
            encoder.newPath(entry["layer"], entry["type"], *rule)
        elif op == D.JUNCTION:
            encoder.newPath(ids[entry["from"]], entry["type"], *rule)
        elif op == D.SHORT:
            encoder.newPathShort(ids[entry["from"]], entry["layer"], entry["type"], *rule)
        elif op == D.VWIRE:
            encoder.newPathVirtualWire(ids[entry["from"]], entry["layer"], entry["type"], *rule)
        elif op == D.RULE:
            continue
        elif op == D.POINT:
            x, y = entry["point"]
            ids[entry["id"]] = encoder.addPoint(x, y)
        elif op == D.POINT_EXT:
            x, y, ext = entry["point"]
            ids[entry["id"]] = encoder.addPoint(x, y, ext)
        elif op == D.VIA:
            ids[entry["id"]] = encoder.addVia(entry["via"])
        elif op == D.TECH_VIA:
            ids[entry["id"]] = encoder.addTechVia(entry["via"])
        elif op == D.RECT:
            encoder.addRect(*entry["rect"])
        elif op == D.ITERM:
            encoder.addITerm(entry["iterm"])
        elif op == D.BTERM:
            encoder.addBTerm(entry["bterm"])
        else:
            raise RuntimeError(f"wire_ends: wire op {op} is not handled")
    encoder.end()


def summary(ops):
    return [(entry["op"], entry.get("point")) for entry in ops]


changed = 0
for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue
    ops = decode(wire)
    steps = short_steps(ops)
    if not steps:
        continue

    # The pin is marked again after the step, and that mark goes with it.
    dropped = set(steps)
    for index in steps:
        after = ops[index + 1] if index + 1 < len(ops) else None
        if after and after["op"] == D.ITERM and after["iterm"].getId() == ops[index - 1]["iterm"].getId():
            dropped.add(index + 1)

    encode(wire, ops, dropped)
    kept = [entry for index, entry in enumerate(ops) if index not in dropped]
    if summary(decode(wire)) != summary(kept):
        raise RuntimeError(f"wire_ends: {net.getName()} did not encode back")
    for index in steps:
        x, y, _ = ops[index]["point"]
        iterm = ops[index - 1]["iterm"]
        print(f"wire_ends: {net.getName()} ends at {x / 1000:.3f} {y / 1000:.3f} um on "
              f"{ops[index]['layer'].getName()} inside {iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
    changed += len(steps)

print(f"wire_ends: {changed} wire ends moved to their pin")
odb.write_db(database, path)
