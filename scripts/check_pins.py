#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_pins.py : sample pins, supplies and free layers of the abstract
# ---------------------------------------------------------------

"""Usage: check_pins.py LEF [--macro usfd] [--bits 36]

Bit k of smp_out must leave the east edge at exactly the offset and layer
at which bit k of smp_in enters the west edge. Two copies placed side by
side, the second at x = the macro width, must then connect on every sample
pin and nowhere else. No obstruction or pin shape may lie above M7, and
VDD and VSS must be supply pins with their shapes on M7.
"""

import argparse
import re
import sys


class Unparsed(Exception):
    pass


# ---------------------------------------------------------------
# LEF reader
# ---------------------------------------------------------------

# Statements that the abstract may hold and that the check does not need
PIN_STATEMENTS = {"DIRECTION", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR",
                  "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}
ANTENNA = re.compile(r"^ANTENNA[A-Z]+$")
MACRO_STATEMENTS = {"CLASS", "SYMMETRY", "SITE", "EEQ", "SOURCE"}

# Layer stack of the ASAP7 technology LEF, bottom to top
LAYERS = ["LVTN", "LVTP", "RVTN", "RVTP", "SLVTN", "SLVTP", "nwell", "pwell", "Gate", "Active",
          "V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7",
          "V7", "M8", "V8", "M9", "V9", "Pad"]
TOP_LAYER = "M7"
CHIP_LAYERS = LAYERS[LAYERS.index(TOP_LAYER) + 1:]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def tokens(text):
    """Tokens with their line numbers, comments removed."""
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0]
        for token in re.findall(r'"[^"]*"|;|[^\s;]+', line):
            yield number, token


class Reader:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.position = 0

    def peek(self):
        if self.position >= len(self.stream):
            return None, None
        return self.stream[self.position]

    def next(self):
        if self.position >= len(self.stream):
            raise Unparsed("unexpected end of file")
        item = self.stream[self.position]
        self.position += 1
        return item

    def statement(self):
        """Tokens up to the closing semicolon."""
        words = []
        while True:
            number, token = self.next()
            if token == ";":
                return words
            words.append(token)

    def expect_end(self, name):
        number, token = self.next()
        if token != "END":
            raise Unparsed("line %d: %s where END was expected" % (number, token))
        number, word = self.next()
        if word != name:
            raise Unparsed("line %d: END %s closes %s" % (number, word, name))


def number_of(word, line):
    try:
        return float(word)
    except ValueError:
        raise Unparsed("line %d: %s is not a number" % (line, word))


def read_geometry(reader, owner):
    """LAYER and RECT statements up to END; shapes as (layer, x1, y1, x2, y2)."""
    shapes = []
    layer = None
    while True:
        number, token = reader.peek()
        if token == "END":
            reader.next()
            return shapes
        reader.next()
        words = reader.statement()
        if token == "LAYER":
            if not words:
                raise Unparsed("line %d: LAYER without a name" % number)
            layer = words[0]
        elif token == "RECT":
            if words and words[0] == "MASK":
                words = words[2:]
            if len(words) != 4 or layer is None:
                raise Unparsed("line %d: RECT in %s unparsed" % (number, owner))
            x1, y1, x2, y2 = (number_of(word, number) for word in words)
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        else:
            raise Unparsed("line %d: %s in %s is not read by this check" % (number, token, owner))


def read_macro(reader, name):
    macro = {"name": name, "origin": (0.0, 0.0), "size": None, "pins": {}, "uses": {},
             "obstructions": []}
    while True:
        number, token = reader.next()
        if token == "END":
            number, word = reader.next()
            if word != name:
                raise Unparsed("line %d: END %s closes MACRO %s" % (number, word, name))
            return macro
        if token == "PIN":
            pin_name = reader.next()[1]
            macro["pins"][pin_name], macro["uses"][pin_name] = read_pin(reader, pin_name)
        elif token == "OBS":
            macro["obstructions"].extend(read_geometry(reader, "OBS"))
        elif token == "SIZE":
            words = reader.statement()
            if len(words) != 3 or words[1] != "BY":
                raise Unparsed("line %d: SIZE unparsed" % number)
            macro["size"] = (number_of(words[0], number), number_of(words[2], number))
        elif token == "ORIGIN":
            words = reader.statement()
            if len(words) != 2:
                raise Unparsed("line %d: ORIGIN unparsed" % number)
            macro["origin"] = (number_of(words[0], number), number_of(words[1], number))
        elif token == "FOREIGN" or token in MACRO_STATEMENTS:
            reader.statement()
        else:
            raise Unparsed("line %d: %s in MACRO %s is not read by this check" % (number, token, name))


def read_pin(reader, name):
    shapes = []
    use = None
    while True:
        number, token = reader.next()
        if token == "END":
            number, word = reader.next()
            if word != name:
                raise Unparsed("line %d: END %s closes PIN %s" % (number, word, name))
            return shapes, use
        if token == "PORT":
            shapes.extend(read_geometry(reader, "PIN " + name))
        elif token == "USE":
            words = reader.statement()
            if len(words) != 1:
                raise Unparsed("line %d: USE in PIN %s unparsed" % (number, name))
            use = words[0]
        elif token in PIN_STATEMENTS or ANTENNA.match(token):
            reader.statement()
        else:
            raise Unparsed("line %d: %s in PIN %s is not read by this check" % (number, token, name))


def read_lef(text):
    reader = Reader(text)
    macros = {}
    units = None
    while True:
        number, token = reader.next()
        if token == "END":
            number, word = reader.next()
            if word != "LIBRARY":
                raise Unparsed("line %d: END %s at the top level" % (number, word))
            break
        if token in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            reader.statement()
        elif token == "UNITS":
            while reader.peek()[1] != "END":
                number, word = reader.next()
                words = reader.statement()
                if word == "DATABASE" and len(words) == 2 and words[0] == "MICRONS":
                    units = int(number_of(words[1], number))
                else:
                    raise Unparsed("line %d: %s in UNITS is not read by this check" % (number, word))
            reader.next()
            number, word = reader.next()
            if word != "UNITS":
                raise Unparsed("line %d: END %s closes UNITS" % (number, word))
        elif token == "MACRO":
            name = reader.next()[1]
            macros[name] = read_macro(reader, name)
        else:
            raise Unparsed("line %d: %s is not read by this check" % (number, token))
    number, token = reader.peek()
    if token is not None:
        raise Unparsed("line %d: %s after END LIBRARY" % (number, token))
    if units is None:
        raise Unparsed("no UNITS DATABASE MICRONS statement")
    return units, macros


# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------

def to_grid(value, units, what):
    scaled = value * units
    if abs(scaled - round(scaled)) > 1e-6:
        raise Unparsed("%s at %.6f um is off the %d-per-um grid" % (what, value, units))
    return int(round(scaled))


def placed(shapes, origin, units, what):
    """Shapes in database units from the lower left corner of the outline."""
    origin_x, origin_y = origin
    found = []
    for layer, x1, y1, x2, y2 in shapes:
        if layer not in LAYERS:
            raise Unparsed("%s has a shape on %s, which is not an ASAP7 layer" % (what, layer))
        found.append((layer,
                      to_grid(x1 + origin_x, units, what), to_grid(y1 + origin_y, units, what),
                      to_grid(x2 + origin_x, units, what), to_grid(y2 + origin_y, units, what)))
    return found


def touch(a, b):
    """Closed rectangles on one layer that share at least a point."""
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def main():
    parser = argparse.ArgumentParser(description="Sample pins, supplies and free layers of the LEF abstract")
    parser.add_argument("lef")
    parser.add_argument("--macro", default="usfd")
    parser.add_argument("--bits", type=int, default=36)
    arguments = parser.parse_args()

    failed = []

    def report(ok, text):
        print(("PASS " if ok else "FAIL ") + text)
        if not ok:
            failed.append(text)

    try:
        with open(arguments.lef) as lef:
            units, macros = read_lef(lef.read())
        if arguments.macro not in macros:
            raise Unparsed("no MACRO %s" % arguments.macro)
        macro = macros[arguments.macro]
        if macro["size"] is None:
            raise Unparsed("MACRO %s has no SIZE" % arguments.macro)
        width = to_grid(macro["size"][0], units, "width")
        height = to_grid(macro["size"][1], units, "height")
        pins = {name: placed(shapes, macro["origin"], units, name)
                for name, shapes in macro["pins"].items()}
        obstructions = placed(macro["obstructions"], macro["origin"], units, "OBS")
        uses = macro["uses"]
    except (OSError, Unparsed) as error:
        print("FAIL %s: %s" % (arguments.lef, error))
        print("check_pins: could not run")
        return 1

    def um(value):
        return value / units

    # ---------------------------------------------------------------
    # West and east sample pins at one offset and layer
    # ---------------------------------------------------------------

    bits = {"smp_in": {}, "smp_out": {}}
    for name in pins:
        match = re.fullmatch(r"(smp_in|smp_out)\[(\d+)\]", name)
        if match:
            bits[match.group(1)][int(match.group(2))] = name
    for bus in ("smp_in", "smp_out"):
        report(sorted(bits[bus]) == list(range(arguments.bits)),
               "%s has %d bits, %d expected" % (bus, len(bits[bus]), arguments.bits))

    for bit in sorted(set(bits["smp_in"]) | set(bits["smp_out"])):
        west_name = "smp_in[%d]" % bit
        east_name = "smp_out[%d]" % bit
        if west_name not in pins or east_name not in pins:
            report(False, "%s and %s are not both present" % (west_name, east_name))
            continue
        west = sorted((layer, y1, y2) for layer, x1, y1, x2, y2 in pins[west_name] if x1 == 0)
        east = sorted((layer, y1, y2) for layer, x1, y1, x2, y2 in pins[east_name] if x2 == width)
        where = ", ".join("%s y %.3f-%.3f" % (layer, um(y1), um(y2)) for layer, y1, y2 in west) or "none"
        if not west or not east:
            report(False, "%s/%s: west edge shapes %d, east edge shapes %d"
                   % (west_name, east_name, len(west), len(east)))
        elif west != east:
            there = ", ".join("%s y %.3f-%.3f" % (layer, um(y1), um(y2)) for layer, y1, y2 in east)
            report(False, "%s at %s, %s at %s" % (west_name, where, east_name, there))
        else:
            report(True, "%s/%s at %s" % (west_name, east_name, where))

    # ---------------------------------------------------------------
    # Pins of one copy
    # ---------------------------------------------------------------

    shapes = [(name, shape) for name in sorted(pins) for shape in pins[name]]
    outside = [name for name, (layer, x1, y1, x2, y2) in shapes
               if x1 < 0 or y1 < 0 or x2 > width or y2 > height]
    report(not outside, "%d pin shapes inside the %.3f x %.3f um outline; outside: %s"
           % (len(shapes), um(width), um(height), " ".join(sorted(set(outside))) or "none"))
    overlaps = set()
    for index, (name, shape) in enumerate(shapes):
        for other, other_shape in shapes[index + 1:]:
            if other != name and touch(shape, other_shape):
                overlaps.add((name, other))
    for name, other in sorted(overlaps):
        report(False, "%s touches %s in one copy" % (name, other))

    # ---------------------------------------------------------------
    # Two copies side by side
    # ---------------------------------------------------------------

    west_copy = shapes
    east_copy = [(name, (layer, x1 + width, y1, x2 + width, y2))
                 for name, (layer, x1, y1, x2, y2) in shapes]
    contacts = {}
    for name, shape in west_copy:
        for other, other_shape in east_copy:
            if touch(shape, other_shape):
                length = min(shape[4], other_shape[4]) - max(shape[2], other_shape[2])
                key = (name, other)
                contacts[key] = max(contacts.get(key, -1), length)

    connected = 0
    for bit in sorted(bits["smp_out"]):
        out_name = "smp_out[%d]" % bit
        in_name = "smp_in[%d]" % bit
        length = contacts.pop((out_name, in_name), None)
        if length is None or length <= 0:
            report(False, "abutment: %s of the west copy does not connect to %s of the east copy"
                   % (out_name, in_name))
        else:
            connected += 1
    report(connected == arguments.bits and connected == len(bits["smp_out"]),
           "abutment: %d of %d sample pins connected" % (connected, arguments.bits))
    for (name, other), length in sorted(contacts.items()):
        report(False, "abutment: %s of the west copy touches %s of the east copy" % (name, other))
    report(not contacts, "abutment: %d other pin contacts" % len(contacts))

    # ---------------------------------------------------------------
    # Layers above M7 left to the chip grid
    # ---------------------------------------------------------------

    def extent(boxes):
        x1, y1 = min(box[1] for box in boxes), min(box[2] for box in boxes)
        x2, y2 = max(box[3] for box in boxes), max(box[4] for box in boxes)
        return "x %.3f-%.3f y %.3f-%.3f" % (um(x1), um(x2), um(y1), um(y2))

    def rectangles(count):
        return "%d rectangle%s" % (count, "" if count == 1 else "s")

    above = 0
    for layer in CHIP_LAYERS:
        boxes = [box for box in obstructions if box[0] == layer]
        if boxes:
            report(False, "obstruction on %s: %s, %s" % (layer, rectangles(len(boxes)), extent(boxes)))
            above += len(boxes)
    layers = sorted({box[0] for box in obstructions}, key=LAYERS.index)
    report(not above, "obstruction layers: %s, rectangles above %s: %d"
           % (" ".join(layers) or "none", TOP_LAYER, above))

    above = 0
    for name in sorted(pins):
        for layer in CHIP_LAYERS:
            boxes = [box for box in pins[name] if box[0] == layer]
            if boxes:
                report(False, "pin %s on %s: %s, %s" % (name, layer, rectangles(len(boxes)), extent(boxes)))
                above += len(boxes)
    report(not above, "pin rectangles above %s: %d" % (TOP_LAYER, above))

    # ---------------------------------------------------------------
    # Supply pins on M7
    # ---------------------------------------------------------------

    for name, use in sorted(SUPPLIES.items()):
        if name not in pins:
            report(False, "%s: no such pin, USE %s on %s expected" % (name, use, TOP_LAYER))
            continue
        straps = [box for box in pins[name] if box[0] == TOP_LAYER]
        if uses[name] != use:
            report(False, "%s: USE %s, %s expected" % (name, uses[name] or "missing", use))
        elif not straps:
            report(False, "%s: USE %s, no shape on %s" % (name, use, TOP_LAYER))
        else:
            widths = sorted({box[3] - box[1] for box in straps})
            report(True, "%s: USE %s, %s on %s, width %s um, %s"
                   % (name, use, rectangles(len(straps)), TOP_LAYER,
                      "/".join("%.3f" % um(size) for size in widths), extent(straps)))
    for name in sorted(pins):
        if uses[name] in ("POWER", "GROUND") and name not in SUPPLIES:
            report(False, "%s: USE %s, not a supply of the block" % (name, uses[name]))

    print("check_pins %s: %d sample bits, %d connected, %d failed: %s"
          % (arguments.lef, arguments.bits, connected, len(failed), "FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
