#!/usr/bin/env python3
# ---------------------------------------------------------------
# row_drc.py : deck markers added by abutting four copies
# ---------------------------------------------------------------

"""Usage: row_drc.py GDS --out DIR [--deck FILE] [--band UM] [--jobs N] [--timeout S] [--case FILE]

The copies are placed west to east at a pitch of the die width, read from
the DIEAREA layer of GDS. The deck runs on a band either side of each seam
and on the same bands at the west and east edges of one copy. A seam must
give, for every rule, the sum of the two edge bands, and no marker may lie
across a seam. Each deck run takes one thread, and N of them run at once.
"""

import argparse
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
DECK = "/opt/orfs/flow/platforms/asap7/drc/asap7.lydrc"
THREADS_LINE = re.compile(r"^threads\(\d+\)(\r?)$", re.M)
VALUE = re.compile(r"^(polygon|box|edge|edge-pair|path): \((.*)\)$")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")


class Unparsed(Exception):
    pass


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

    copies = []
    for instance in row.each_inst():
        if instance.cell_index != macro.cell_index() or instance.is_regular_array():
            raise Unparsed("row holds an instance of %s" % instance.cell.name)
        transformation = instance.dcplx_trans
        if transformation.is_mirror() or transformation.angle != 0 or transformation.mag != 1:
            raise Unparsed("copy at %s is not placed R0" % transformation.disp)
        copies.append(die.moved(transformation.disp))
    copies.sort(key=lambda box: box.left)
    if len(copies) != COPIES:
        raise Unparsed("row holds %d copies, not %d" % (len(copies), COPIES))
    return row, copies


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


# ---------------------------------------------------------------
# Check
# ---------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Deck markers added by abutting four copies")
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

        row, copies = build_row(layout, macro, die, arguments.case)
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
    crossing = []
    try:
        for name, source, windows in runs:
            for rule, box in reports[name][1]:
                index = window_of(box, windows, name)
                if name == "edges":
                    counts[rule][columns[index]] += 1
                    continue
                seam = int(name[4:])
                counts[rule]["seam %d" % seam] += 1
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

    for rule in fired:
        expected = counts[rule]["west"] + counts[rule]["east"]
        for column in columns[2:]:
            if counts[rule][column] != expected:
                failed.append(rule)
                print("FAIL %s %s: %d marker%s, the edges of one copy give %d" % (
                    column, rule, counts[rule][column], "" if counts[rule][column] == 1 else "s", expected))
    for seam, rule, box in crossing:
        failed.append(rule)
        print("FAIL seam %d %s: marker across the seam at %s" % (seam, rule, box))

    added = sum(counts[rule][column] for rule in rules for column in columns[2:]) \
        - len(seams) * sum(counts[rule]["west"] + counts[rule]["east"] for rule in rules)
    print("check_row_drc: %d seams, %d rules, %+d markers against the edges, %d across a seam, %.1f min: %s" % (
        len(seams), len(rules), added, len(crossing), (time.time() - start) / 60, "FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
