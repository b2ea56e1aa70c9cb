#!/usr/bin/env python3
# ---------------------------------------------------------------
# row_drc.py : sample bus and deck markers at the row seams
# ---------------------------------------------------------------

"""Usage: row_drc.py GDS --out DIR [--deck FILE] [--band UM] [--jobs N] [--timeout S] [--case FILE]

The copies are placed west to east at a pitch of the die width, read from
the DIEAREA layer of GDS. At every seam each port shape on the east edge of
one copy must face exactly one port shape on the west edge of the next, as
smp_out[i] against smp_in[i], and the drawn metal of the two copies must
join there. The deck runs on a band either side of each seam and on the
same bands at the west and east edges of one copy. Every seam marker must
repeat a marker of the edge bands at the same place, and no marker may lie
across a seam. Each deck run takes one thread, and N of them run at once.
"""

import argparse
import collections
import concurrent.futures
import os
import re
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

COPIES = 4
DIE_AREA = (235, 0)
DRAWN = 0
LABEL = 2
PORT = 251
REACH = 1.0
MATCH = 0.001
SAMPLE_OUT = re.compile(r"^smp_out\[(\d+)\]$")
SAMPLE_IN = re.compile(r"^smp_in\[(\d+)\]$")
DECK = "/opt/orfs/flow/platforms/asap7/drc/asap7.lydrc"
THREADS_LINE = re.compile(r"^threads\(\d+\)(\r?)$", re.M)
VALUE = re.compile(r"^(polygon|box|edge|edge-pair|path): \((.*)\)$")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")


class Unparsed(Exception):
    pass


Port = collections.namedtuple("Port", "layer name box")


def um(value):
    return ("%.3f" % value).rstrip("0").rstrip(".")


# ---------------------------------------------------------------
# Macro and row
# ---------------------------------------------------------------

def die_box(layout, cell, path):
    layer = layout.find_layer(*DIE_AREA)
    if layer is None:
        raise Unparsed("%s has no DIEAREA layer %d/%d" % (path, *DIE_AREA))
    boxes = [shape for shape in cell.shapes(layer).each()]
    if len(boxes) != 1 or not (boxes[0].is_box() or boxes[0].polygon.is_box()):
        raise Unparsed("%s: DIEAREA of %s is not one rectangle (%d shapes)" % (path, cell.name, len(boxes)))
    return boxes[0].dbbox()


def build_row(layout, macro, die, case):
    row = layout.create_cell("usfd_row")
    for index in range(COPIES):
        row.insert(db.DCellInstArray(macro.cell_index(), db.DTrans(index * die.width(), 0)))

    if case:
        with open(case) as source:
            code = compile(source.read(), case, "exec")
        exec(code, {"db": db, "layout": layout, "row": row, "macro": macro, "die": die})

    placements = []
    for instance in row.each_inst():
        if instance.cell_index != macro.cell_index() or instance.is_regular_array():
            raise Unparsed("row holds an instance of %s" % instance.cell.name)
        transformation = instance.dcplx_trans
        if transformation.is_mirror() or transformation.angle != 0 or transformation.mag != 1:
            raise Unparsed("copy at %s is not placed R0" % transformation.disp)
        placements.append(transformation)
    placements.sort(key=lambda transformation: transformation.disp.x)
    if len(placements) != COPIES:
        raise Unparsed("row holds %d copies, not %d" % (len(placements), COPIES))
    return row, placements


def flat_windows(layout, source, boxes, name):
    """One flat top cell holding the clipped content of source in each box."""
    top = layout.create_cell(name)
    for box in boxes:
        clipped = layout.clip(source.cell_index(), box)
        top.insert(db.CellInstArray(clipped, db.Trans()))
    layout.flatten(top.cell_index(), -1, True)
    return top


def write_cell(layout, cell, path):
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.select_cell(cell.cell_index())
    layout.write(path, options)


# ---------------------------------------------------------------
# Sample bus across the seams
# ---------------------------------------------------------------

def edge_ports(layout, macro, die):
    """Labelled port shapes of the top cell that touch the west or east die edge."""
    ports = {"west": [], "east": []}
    tolerance = 0.5 * layout.dbu
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PORT:
            continue
        label_layer = layout.find_layer(info.layer, LABEL)
        labels = [] if label_layer is None else [
            shape.dtext for shape in macro.shapes(label_layer).each() if shape.is_text()]
        for shape in macro.shapes(index).each():
            box = shape.dbbox()
            if abs(box.right - die.right) < tolerance:
                side = "east"
            elif abs(box.left - die.left) < tolerance:
                side = "west"
            else:
                continue
            names = sorted({label.string for label in labels if box.contains(db.DPoint(label.x, label.y))})
            if len(names) != 1:
                raise Unparsed("port shape %d/%d at %s on the %s edge has %d labels on %d/%d (%s)" % (
                    info.layer, PORT, box, side, len(names), info.layer, LABEL, " ".join(names)))
            ports[side].append(Port(info.layer, names[0], box))
    return ports


def drawn_metal(layout, macro, placement, window, layers):
    """Merged drawn metal of one copy inside window (macro coordinates), in row coordinates."""
    clip = db.Region(window.to_itype(layout.dbu))
    metal = {}
    for layer in layers:
        index = layout.find_layer(layer, DRAWN)
        shapes = db.Region() if index is None else db.Region(macro.begin_shapes_rec_overlapping(index, window))
        metal[layer] = (shapes & clip).transformed(placement.to_itrans(layout.dbu))
    return metal


def seam_bits(layout, macro, die, west_copy, east_copy, ports, seam):
    """Sample bits joined in drawn metal at one seam, and the failures there."""
    dbu = layout.dbu
    layers = sorted({port.layer for side in ports.values() for port in side})
    west_metal = drawn_metal(layout, macro, west_copy,
                             db.DBox(die.right - REACH, die.bottom, die.right + REACH, die.top), layers)
    east_metal = drawn_metal(layout, macro, east_copy,
                             db.DBox(die.left - REACH, die.bottom, die.left + REACH, die.top), layers)
    outputs = [port._replace(box=port.box.transformed(west_copy)) for port in ports["east"]]
    inputs = [port._replace(box=port.box.transformed(east_copy)) for port in ports["west"]]

    def under(metal, port):
        return metal[port.layer].interacting(db.Region(port.box.to_itype(dbu)))

    reaches = [under(east_metal, port) for port in inputs]
    failures = []
    partnered = set()
    bits = 0
    for output in outputs:
        facing = [index for index, port in enumerate(inputs) if port.layer == output.layer
                  and min(port.box.top, output.box.top) > max(port.box.bottom, output.box.bottom)]
        if len(facing) != 1:
            failures.append("seam %d: %s on %d/%d faces %s on the west edge of the next copy" % (
                seam, output.name, output.layer, PORT,
                " and ".join(inputs[index].name for index in facing) if facing else "no port shape"))
            continue
        index = facing[0]
        partner = inputs[index]
        partnered.add(index)
        east_bit = SAMPLE_OUT.match(output.name)
        west_bit = SAMPLE_IN.match(partner.name)
        if not east_bit or not west_bit or east_bit.group(1) != west_bit.group(1):
            failures.append("seam %d: %s meets %s, not its sample partner" % (seam, output.name, partner.name))
            continue

        own = under(west_metal, output)
        if own.is_empty() or reaches[index].is_empty():
            failures.append("seam %d: %s to %s open, no drawn %d/%d at the %s port" % (
                seam, output.name, partner.name, output.layer, DRAWN,
                "east" if own.is_empty() else "west"))
            continue

        # Merging drops a contact at a corner alone, so such a pair stays open.
        joined = (own + reaches[index]).merged().overlapping(own)
        if joined.overlapping(reaches[index]).is_empty():
            failures.append("seam %d: %s to %s open in drawn %d/%d, %s um apart" % (
                seam, output.name, partner.name, output.layer, DRAWN,
                um((reaches[index].bbox().left - own.bbox().right) * dbu)))
            continue
        shorted = [inputs[other].name for other, reach in enumerate(reaches)
                   if other != index and not reach.is_empty() and not joined.overlapping(reach).is_empty()]
        if shorted:
            failures.append("seam %d: %s joins %s and also %s in drawn %d/%d" % (
                seam, output.name, partner.name, " and ".join(shorted), output.layer, DRAWN))
            continue
        bits += 1

    for index, port in enumerate(inputs):
        if index not in partnered:
            failures.append("seam %d: %s on %d/%d faces no port shape on the east edge of the copy before" % (
                seam, port.name, port.layer, PORT))
    return bits, failures


# ---------------------------------------------------------------
# Deck runs
# ---------------------------------------------------------------

def single_thread_deck(deck, path):
    with open(deck) as source:
        text = source.read()
    for variable in ("$in_gds", "$report_file"):
        if variable not in text:
            raise Unparsed("%s does not read %s" % (deck, variable))
    if len(THREADS_LINE.findall(text)) != 1:
        raise Unparsed("%s does not set threads on exactly one line" % deck)
    with open(path, "w") as target:
        target.write(THREADS_LINE.sub(lambda match: "threads(1)" + match.group(1), text))


def run_deck(deck, gds, report, log, deadline):
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", "in_gds=" + gds, "-rd", "report_file=" + report]
    start = time.time()
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        while True:
            pid, status, usage = os.wait4(process.pid, os.WNOHANG)
            if pid:
                break
            if time.time() > deadline:
                os.killpg(process.pid, signal.SIGKILL)
                os.wait4(process.pid, 0)
                raise Unparsed("deck on %s stopped at the time limit (%s)" % (gds, log))
            time.sleep(1)
    if os.waitstatus_to_exitcode(status) != 0:
        raise Unparsed("deck on %s exited with %d (%s)" % (gds, os.waitstatus_to_exitcode(status), log))

    # The deck exits with 0 even when it stops on an error.
    with open(log, errors="replace") as output:
        for line in output:
            if line.startswith("ERROR"):
                raise Unparsed("deck on %s: %s" % (gds, line.strip()))
    if not os.path.exists(report):
        raise Unparsed("deck on %s wrote no report %s" % (gds, report))
    return time.time() - start, usage.ru_utime + usage.ru_stime


def read_report(path, top):
    """Rule name and marker box of every item, and the rule names of the deck."""
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise Unparsed("%s: %s" % (path, error))
    if root.tag != "report-database":
        raise Unparsed("%s is no report database" % path)

    rules = {}
    for category in root.iterfind("categories/category"):
        name = category.findtext("name", "").strip("'")
        description = category.findtext("description", "")
        # One output of the deck names its rule only in the description.
        rules[name] = name.strip() or description.split(" : ")[0].strip()
    if not rules:
        raise Unparsed("%s lists no rule" % path)

    markers = []
    for item in root.iterfind("items/item"):
        name = item.findtext("category", "").strip("'")
        if name not in rules:
            raise Unparsed("%s: item of unknown rule '%s'" % (path, name))
        cell = item.findtext("cell", "")
        if cell != top:
            raise Unparsed("%s: %s marker in cell %s, not in the flat top %s" % (path, rules[name], cell, top))
        multiplicity = int(item.findtext("multiplicity", "1"))
        values = [value.text or "" for value in item.iterfind("values/value")]
        if len(values) != 1:
            raise Unparsed("%s: %s marker with %d values" % (path, rules[name], len(values)))
        match = VALUE.match(values[0].strip())
        if not match:
            raise Unparsed("%s: %s marker '%s'" % (path, rules[name], values[0][:80]))
        numbers = [float(text) for text in NUMBER.findall(match.group(2))]
        if len(numbers) < 4 or len(numbers) % 2:
            raise Unparsed("%s: %s marker '%s'" % (path, rules[name], values[0][:80]))
        box = db.DBox()
        for x, y in zip(numbers[0::2], numbers[1::2]):
            box += db.DPoint(x, y)
        markers.extend([(rules[name], box)] * multiplicity)
    return sorted(set(rules.values())), markers


def window_of(box, windows, path):
    for index, window in enumerate(windows):
        if window.left - 1e-6 <= box.left and box.right <= window.right + 1e-6:
            return index
    raise Unparsed("%s: marker at %s lies in no window" % (path, box))


def match_markers(markers, references):
    """Markers without a reference of the same rule and box, and the references left over."""
    buckets = collections.defaultdict(list)
    for index, (rule, box) in enumerate(references):
        buckets[(rule, round(box.left / MATCH), round(box.bottom / MATCH))].append(index)
    used = set()
    unmatched = []
    for rule, box in markers:
        x = round(box.left / MATCH)
        y = round(box.bottom / MATCH)
        found = None
        for key in ((rule, x + dx, y + dy) for dx in (-1, 0, 1) for dy in (-1, 0, 1)):
            for index in buckets.get(key, ()):
                other = references[index][1]
                if index not in used and all(abs(a - b) <= MATCH + 1e-9 for a, b in zip(
                        (box.left, box.bottom, box.right, box.top),
                        (other.left, other.bottom, other.right, other.top))):
                    found = index
                    break
            if found is not None:
                break
        if found is None:
            unmatched.append((rule, box))
        else:
            used.add(found)
    return unmatched, [reference for index, reference in enumerate(references) if index not in used]


# ---------------------------------------------------------------
# Check
# ---------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Sample bus and deck markers at the seams of four abutted copies")
    parser.add_argument("gds")
    parser.add_argument("--out", required=True)
    parser.add_argument("--deck", default=DECK)
    parser.add_argument("--band", type=float, default=5.0)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--case")
    arguments = parser.parse_args()

    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    start = time.time()
    deadline = start + arguments.timeout
    band = arguments.band

    failed = []

    def stop(error):
        print("FAIL %s" % error)
        print("check_row_drc: could not run (%.1f min)" % ((time.time() - start) / 60))
        return 1

    try:
        # Macro and row
        layout = db.Layout()
        layout.read(arguments.gds)
        tops = layout.top_cells()
        if len(tops) != 1:
            raise Unparsed("%s has %d top cells" % (arguments.gds, len(tops)))
        macro = tops[0]
        die = die_box(layout, macro, arguments.gds)
        print("row_drc: die %s x %s um from DIEAREA %d/%d of %s" % (
            um(die.width()), um(die.height()), *DIE_AREA, arguments.gds))

        row, placements = build_row(layout, macro, die, arguments.case)
        copies = [die.moved(placement.disp) for placement in placements]
        print("row_drc: copies of %s at x = %s um, R0" % (
            macro.name, ", ".join(um(box.left) for box in copies)))
        write_cell(layout, row, os.path.join(out, "row.gds"))

        # Abutment of the die areas
        seams = [(west.right, east.left) for west, east in zip(copies, copies[1:])]
        for index, (west, east) in enumerate(seams):
            if abs(east - west) > 0.5 * layout.dbu:
                failed.append("pitch")
                print("FAIL seam %d: %s of %s um between the die areas" % (
                    index + 1, "overlap" if east < west else "gap", um(abs(east - west))))
        if any(abs(box.bottom - die.bottom) > 0.5 * layout.dbu for box in copies):
            failed.append("row")
            print("FAIL copies at y = %s um, not in one row" % ", ".join(um(box.bottom) for box in copies))

        # Sample bus across the seams
        ports = edge_ports(layout, macro, die)
        for side in ("east", "west"):
            layers = collections.Counter(port.layer for port in ports[side])
            print("row_drc: %d port shapes on the %s edge (%s)" % (len(ports[side]), side, ", ".join(
                "%d on %d/%d" % (count, layer, PORT) for layer, count in sorted(layers.items())) or "none"))
        if not ports["east"]:
            failed.append("ports")
            print("FAIL no port shape on the east edge, so no sample bit can cross a seam")
        connected = []
        for index, (west_copy, east_copy) in enumerate(zip(placements, placements[1:])):
            bits, failures = seam_bits(layout, macro, die, west_copy, east_copy, ports, index + 1)
            connected.append(bits)
            for failure in failures:
                print("FAIL " + failure)
            if failures or not bits:
                failed.append("bits")
            print("%sseam %d: %d of %d sample bits joined in drawn metal" % (
                "FAIL " if failures or not bits else "", index + 1, bits, len(ports["east"])))

        # Edge bands of one copy and a band either side of each seam
        runs = [("edges", macro, [db.DBox(die.left, die.bottom, die.left + band, die.top),
                                  db.DBox(die.right - band, die.bottom, die.right, die.top)])]
        for index, (west, east) in enumerate(seams):
            runs.append(("seam%d" % (index + 1), row, [db.DBox(west - band, die.bottom, east + band, die.top)]))
        for name, source, windows in runs:
            cell = flat_windows(layout, source, [box.to_itype(layout.dbu) for box in windows], "usfd_" + name)
            write_cell(layout, cell, os.path.join(out, name + ".gds"))
        print("row_drc: bands of %s um at the west and east edges of one copy and either side of each seam" % um(band))

        # Deck runs
        deck = os.path.join(out, "deck.lydrc")
        single_thread_deck(arguments.deck, deck)

        def deck_run(name):
            return run_deck(deck, os.path.join(out, name + ".gds"), os.path.join(out, name + ".lyrdb"),
                            os.path.join(out, name + ".log"), deadline)

        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = {name: pool.submit(deck_run, name) for name, source, windows in runs}
            for name, future in futures.items():
                wall, cpu = future.result()
                print("row_drc: deck on %s, %.1f s, %.1f s of CPU" % (name, wall, cpu))
        reports = {name: read_report(os.path.join(out, name + ".lyrdb"), "usfd_" + name)
                   for name, source, windows in runs}
        rules = reports["edges"][0]
        for name, (listed, markers) in reports.items():
            if listed != rules:
                raise Unparsed("%s.lyrdb lists other rules than edges.lyrdb" % name)
    except (OSError, Unparsed, RuntimeError, ValueError) as error:
        return stop(error)

    # ---------------------------------------------------------------
    # Markers per rule and band
    # ---------------------------------------------------------------

    columns = ["west", "east"] + ["seam %d" % (index + 1) for index in range(len(seams))]
    counts = {rule: dict.fromkeys(columns, 0) for rule in rules}
    edge_markers = {"west": [], "east": []}
    seam_markers = collections.defaultdict(list)
    crossing = []
    try:
        for name, source, windows in runs:
            for rule, box in reports[name][1]:
                index = window_of(box, windows, name)
                if name == "edges":
                    counts[rule][columns[index]] += 1
                    edge_markers[columns[index]].append((rule, box))
                    continue
                seam = int(name[4:])
                counts[rule]["seam %d" % seam] += 1
                seam_markers[seam].append((rule, box))
                low, high = sorted(seams[seam - 1])
                if box.left < low and box.right > high:
                    crossing.append((seam, rule, box))
    except Unparsed as error:
        return stop(error)

    fired = [rule for rule in rules if any(counts[rule].values())]
    print()
    print("%-24s" % "rule" + "".join("%8s" % column for column in columns))
    for rule in fired:
        print("%-24s" % rule + "".join("%8d" % counts[rule][column] for column in columns))
    print("%-24s" % "total" + "".join("%8d" % sum(counts[rule][column] for rule in rules) for column in columns))
    print("%d of %d rules gave no marker in any band" % (len(rules) - len(fired), len(rules)))
    print()

    # West band of the copy east of the seam, east band of the copy west of it
    added = 0
    removed = 0
    for seam in range(1, len(seams) + 1):
        references = [(rule, box.transformed(placements[seam - 1])) for rule, box in edge_markers["east"]] \
            + [(rule, box.transformed(placements[seam])) for rule, box in edge_markers["west"]]
        unmatched, missing = match_markers(seam_markers[seam], references)
        added += len(unmatched)
        removed += len(missing)
        extra = collections.defaultdict(list)
        for rule, box in unmatched:
            extra[rule].append(box)
        for rule in sorted(extra):
            failed.append(rule)
            print("FAIL seam %d %s: %d marker%s that no edge band holds, first at %s" % (
                seam, rule, len(extra[rule]), "" if len(extra[rule]) == 1 else "s", extra[rule][0]))
        for rule, count in sorted(collections.Counter(rule for rule, box in missing).items()):
            print("seam %d %s: %d marker%s of the edge bands gone" % (seam, rule, count, "" if count == 1 else "s"))
    for seam, rule, box in crossing:
        failed.append(rule)
        print("FAIL seam %d %s: marker across the seam at %s" % (seam, rule, box))

    print("check_row_drc: %d seams, %d rules, %d markers added and %d gone against the edges, %d across a seam, "
          "%s of %d sample bits joined, %.1f min: %s" % (
              len(seams), len(rules), added, removed, len(crossing), "/".join(str(bits) for bits in connected),
              len(ports["east"]), (time.time() - start) / 60, "FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
