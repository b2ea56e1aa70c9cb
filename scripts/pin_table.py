#!/usr/bin/env python3
# ---------------------------------------------------------------
# pin_table.py : abstract, supply and pin tables from the LEF
# ---------------------------------------------------------------

"""Usage: pin_table.py LEF --run RUN [--doc FILE] [--macro usfd]

Without --doc the blocks are printed. With --doc each block between
".. begin pin_table.py NAME" and ".. end pin_table.py" in FILE is replaced.
"""

import argparse
import re
import sys
import textwrap

from check_pins import CHIP_LAYERS, LAYERS, SUPPLIES, TOP_LAYER, Unparsed, placed, read_lef

INTERFACES = [
    ("Clock", r"clk|hclk"),
    ("Reset", r"rst_n|hresetn"),
    ("Scan", r"scan_.*"),
    ("Sample", r"smp_.*"),
    ("Result", r"res_.*"),
    ("Interrupt", r"irq"),
    ("AHB-Lite", r"h.*"),
]
IMPLANTS = ["LVTN", "LVTP", "RVTN", "RVTP", "SLVTN", "SLVTP", "nwell", "pwell", "Gate", "Active"]
EDGES = ["west", "east", "north", "south"]


def interface_of(bus):
    for interface, pattern in INTERFACES:
        if re.fullmatch(pattern, bus):
            return interface
    raise Unparsed("pin %s belongs to no interface" % bus)


def prose(text):
    return textwrap.wrap(text, 76) + [""]


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def figure(value):
    return ("%.3f" % value).rstrip("0").rstrip(".")


def spread(values):
    low, high = min(values), max(values)
    return figure(low) if abs(high - low) < 1e-9 else "%s to %s" % (figure(low), figure(high))


def layer_span(layers):
    return layers[0] if len(layers) == 1 else "%s to %s" % (layers[0], layers[-1])


# ---------------------------------------------------------------
# LEF lines quoted as they stand
# ---------------------------------------------------------------

def quote(text, macro_name, supply):
    lines = text.splitlines()
    found = []

    def block(start, stop):
        first = next(index for index, line in enumerate(lines) if re.fullmatch(start, line.strip()))
        last = next(index for index in range(first, len(lines)) if re.fullmatch(stop, lines[index].strip()))
        return lines[first:last + 1]

    try:
        found.append(next(line for line in lines if line.strip().startswith("SIZE ")))
        found.append("  ...")
        pin = block(r"PIN %s" % supply, r"END %s" % supply)
        rects = [index for index, line in enumerate(pin) if line.strip().startswith("RECT")]
        found.extend(pin[:rects[0] + 2])
        found.append("        ...")
        found.extend(pin[rects[-1]:])
        found.extend(block(r"OBS", r"END"))
        found.append("END %s" % macro_name)
    except StopIteration:
        raise Unparsed("SIZE, PIN %s or OBS not found for the quotation" % supply)
    return ["::", ""] + ["  " + line for line in found]


# ---------------------------------------------------------------
# Tables
# ---------------------------------------------------------------

def obstruction_rows(obstructions, width, height, units):
    def content(layer):
        boxes = sorted(box[1:] for box in obstructions if box[0] == layer)
        if not boxes:
            return "none"
        if boxes == [(0, 0, width, height)]:
            return "whole outline"
        x1, y1 = min(box[0] for box in boxes), min(box[1] for box in boxes)
        x2, y2 = max(box[2] for box in boxes), max(box[3] for box in boxes)
        return "%d rectangles within x %s-%s y %s-%s" % (len(boxes), figure(x1 / units), figure(x2 / units),
                                                        figure(y1 / units), figure(y2 / units))

    classes = [("Implant and base", IMPLANTS),
               ("Routing", [layer for layer in LAYERS if layer.startswith("M") or layer == "Pad"]),
               ("Via", [layer for layer in LAYERS if layer.startswith("V")])]
    rows = []
    for kind, layers in classes:
        group = []
        for layer in layers + [None]:
            if group and (layer is None or content(layer) != content(group[0])):
                rows.append((kind, layer_span(group), content(group[0])))
                group = []
            if layer is not None:
                group.append(layer)
    return rows


def supply_rows(pins, uses, units):
    rows = []
    for name, use in sorted(SUPPLIES.items()):
        straps = sorted(box for box in pins.get(name, []) if box[0] == TOP_LAYER)
        if not straps:
            raise Unparsed("%s has no shape on %s" % (name, TOP_LAYER))
        centres = sorted((box[1] + box[3]) / 2 / units for box in straps)
        pitch = spread([b - a for a, b in zip(centres, centres[1:])]) if len(centres) > 1 else ""
        rows.append((name, uses[name] or "", TOP_LAYER, str(len(straps)),
                     spread([(box[3] - box[1]) / units for box in straps]),
                     "%s to %s" % (figure(centres[0]), figure(centres[-1])), pitch,
                     "%s to %s" % (figure(min(box[2] for box in straps) / units),
                                   figure(max(box[4] for box in straps) / units))))
    return rows


def signal_rows(pins, uses, width, height, units):
    buses = {}
    for name, shapes in pins.items():
        if uses[name] in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        bus, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        if len(shapes) != 1:
            raise Unparsed("pin %s has %d shapes, one expected" % (name, len(shapes)))
        layer, x1, y1, x2, y2 = shapes[0]
        edges = [edge for edge, on in zip(EDGES, (x1 == 0, x2 == width, y2 == height, y1 == 0)) if on]
        if len(edges) != 1:
            raise Unparsed("pin %s lies on %s" % (name, " and ".join(edges) or "no edge"))
        buses.setdefault((bus, edges[0], layer), []).append((bit, shapes[0]))

    rows = []
    sizes = set()
    for (bus, edge, layer), bits in buses.items():
        along = 2 if edge in ("west", "east") else 1
        axis = "y" if along == 2 else "x"
        bits.sort(key=lambda item: item[1][along])
        centres = [(shape[along] + shape[along + 2]) / 2 / units for bit, shape in bits]
        low = min(shape[along] for bit, shape in bits) / units
        high = max(shape[along + 2] for bit, shape in bits) / units
        pitch = spread([b - a for a, b in zip(centres, centres[1:])]) if len(bits) > 1 else ""
        order = ""
        numbers = [bit for bit, shape in bits]
        if len(bits) > 1 and None not in numbers:
            ends = ("south", "north") if axis == "y" else ("west", "east")
            if numbers == sorted(numbers):
                order = ends[0]
            elif numbers == sorted(numbers, reverse=True):
                order = ends[1]
            else:
                order = "mixed"
        name = bus if len(bits) == 1 and bits[0][0] is None else "%s[%d:0]" % (bus, len(bits) - 1)
        rows.append((EDGES.index(edge), low, edge, layer, name, interface_of(bus),
                     "%s %s-%s" % (axis, figure(low), figure(high)), pitch, order))
        for bit, (layer, x1, y1, x2, y2) in bits:
            across = (x2 - x1, y2 - y1) if along == 1 else (y2 - y1, x2 - x1)
            sizes.add(across)
    rows.sort()
    return [row[2:] for row in rows], sizes


# ---------------------------------------------------------------
# Blocks of the document
# ---------------------------------------------------------------

def blocks(path, run, macro_name):
    with open(path) as lef:
        text = lef.read()
    units, macros = read_lef(text)
    if macro_name not in macros:
        raise Unparsed("no MACRO %s" % macro_name)
    macro = macros[macro_name]
    width, height = (round(size * units) for size in macro["size"])
    pins = {name: placed(shapes, macro["origin"], units, name) for name, shapes in macro["pins"].items()}
    obstructions = placed(macro["obstructions"], macro["origin"], units, "OBS")
    uses = macro["uses"]
    outline = "%s x %s um" % (figure(width / units), figure(height / units))
    found = {}

    found["abstract"] = prose(
        "The following lines are quoted from the LEF of run %s (outline %s)." % (run, outline)
    ) + quote(text, macro_name, "VDD")

    found["obstructions"] = prose(
        "The obstruction of run %s covers the layers in the following table." % run
    ) + table(["Class", "Layers", "Obstruction"], obstruction_rows(obstructions, width, height, units))

    found["supplies"] = prose(
        "The supply pins of run %s are listed in the following table, with the x positions "
        "of the strap centres." % run
    ) + table(["Pin", "Use", "Layer", "Straps", "Width (um)", "x (um)", "Pitch (um)", "y (um)"],
              supply_rows(pins, uses, units))

    rows, sizes = signal_rows(pins, uses, width, height, units)
    if len(sizes) == 1:
        wide, deep = next(iter(sizes))
        size = ("Every signal pin of run %s is %s um wide along the edge and %s um deep."
                % (run, figure(wide / units), figure(deep / units)))
    else:
        size = "The signal pins of run %s come in %d sizes." % (run, len(sizes))
    found["signals"] = prose(
        "The signal pins of run %s are listed in the following table by edge, from the west or "
        "south end. The range runs over the pin shapes and the pitch is taken between the "
        "centres of neighbouring pins of one port. %s" % (run, size)
    ) + table(["Edge", "Layer", "Pins", "Interface", "Range (um)", "Pitch (um)", "Bit 0 at"], rows)
    return found


def main():
    parser = argparse.ArgumentParser(description="Abstract, supply and pin tables from the LEF")
    parser.add_argument("lef")
    parser.add_argument("--run", required=True)
    parser.add_argument("--doc")
    parser.add_argument("--macro", default="usfd")
    arguments = parser.parse_args()

    try:
        found = blocks(arguments.lef, arguments.run, arguments.macro)
    except (OSError, Unparsed) as error:
        print("pin_table: %s: %s" % (arguments.lef, error), file=sys.stderr)
        return 1
    if not arguments.doc:
        for name, lines in found.items():
            print(".. begin pin_table.py %s\n\n%s\n\n.. end pin_table.py\n" % (name, "\n".join(lines)))
        return 0

    # Blocks in the document
    with open(arguments.doc) as doc:
        text = doc.read()
    pattern = re.compile(r"^\.\. begin pin_table\.py (\w+)\n.*?^\.\. end pin_table\.py$", re.M | re.S)
    replaced = []

    def fill(match):
        name = match.group(1)
        if name not in found:
            raise Unparsed("%s: unknown block %s" % (arguments.doc, name))
        replaced.append(name)
        return ".. begin pin_table.py %s\n\n%s\n\n.. end pin_table.py" % (name, "\n".join(found[name]))

    try:
        text = pattern.sub(fill, text)
    except Unparsed as error:
        print("pin_table: %s" % error, file=sys.stderr)
        return 1
    missing = sorted(set(found) - set(replaced))
    if missing:
        print("pin_table: %s has no block %s" % (arguments.doc, " ".join(missing)), file=sys.stderr)
        return 1
    with open(arguments.doc, "w") as doc:
        doc.write(text)
    print("pin_table: %s blocks %s from %s (run %s)"
          % (arguments.doc, " ".join(replaced), arguments.lef, arguments.run))
    return 0


if __name__ == "__main__":
    sys.exit(main())
