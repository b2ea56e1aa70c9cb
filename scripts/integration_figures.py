#!/usr/bin/env python3
# ---------------------------------------------------------------
# integration_figures.py : placement tables of the integration notes
# ---------------------------------------------------------------

"""Usage: integration_figures.py BUILD --run RUN [--signoff DIR] [--sources FILE] [--doc FILE] [--print]

BUILD is the build folder of one run (build/usfd). Each block between
".. begin integration_figures.py NAME" and ".. end integration_figures.py"
in the document is replaced, or printed with --print.
"""

import argparse
import hashlib
import json
import os
import re
import sys

from check_pins import Unparsed, read_lef
from pin_table import figure, prose, table

CORNERS = ["ss", "tt", "ff"]
CLOCKS = ["clk", "hclk"]
COPIES = 4
COPY_WORDS = {2: "two", 3: "three", 4: "four"}

# Tool messages between the lines that a check writes
TOOL_LINE = re.compile(r"^\[(WARNING|INFO) [A-Z]+-\d+\]")


def read(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        raise Unparsed("cannot read %s (%s)" % (path, error.strerror))


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unparsed("%s: '%s' is no number" % (where, text))


def grouped(value):
    return "{:,}".format(int(round(value)))


# ---------------------------------------------------------------
# Nominal clock-pin slew of section 4
# ---------------------------------------------------------------

def nominal_slews(doc_text, doc):
    match = re.search(r"^4\. Input and clock slews\n=+\n(.*?)^5\. ", doc_text, re.M | re.S)
    if not match:
        raise Unparsed("%s: no section 4 (Input and clock slews)" % doc)
    slews = {}
    for line in match.group(1).splitlines():
        words = line.split()
        if words and words[0] in ("SS", "TT", "FF"):
            if len(words) != 5:
                raise Unparsed("%s: unparsed slew row '%s'" % (doc, line.strip()))
            slews[words[0].lower()] = number(words[2], doc)
    if sorted(slews) != sorted(CORNERS):
        raise Unparsed("%s: section 4 gives slews for %s, not SS, TT and FF" % (doc, " ".join(sorted(slews)) or "no corner"))
    return slews


# ---------------------------------------------------------------
# Insertion delay from the Liberty models
# ---------------------------------------------------------------

def group(text, start, path, what):
    """Body of the brace group that opens just before start."""
    depth = 1
    index = start
    while depth:
        opening = text.find("{", index)
        closing = text.find("}", index)
        if closing < 0:
            raise Unparsed("%s: %s is not closed" % (path, what))
        if 0 <= opening < closing:
            depth += 1
            index = opening + 1
        else:
            depth -= 1
            index = closing + 1
    return text[start:index - 1]


def insertion(path, clock, kind, slew):
    text = read(path)
    pin = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % clock, text)
    if not pin:
        raise Unparsed("%s: no pin %s" % (path, clock))
    body = group(text, pin.end(), path, "pin %s" % clock)
    tables = []
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
        arc = group(body, timing.end(), path, "a timing group of %s" % clock)
        if re.search(r"timing_type\s*:\s*%s\s*;" % kind, arc):
            tables.append(arc)
    if len(tables) != 1:
        raise Unparsed("%s: %d %s groups on pin %s, one expected" % (path, len(tables), kind, clock))
    rise = re.search(r"cell_rise\s*\(\s*\w+\s*\)\s*\{\s*index_1\s*\(\s*\"([^\"]*)\"\s*\)\s*;"
                     r"\s*values\s*\(\s*\"([^\"]*)\"\s*\)\s*;\s*\}", tables[0])
    if not rise:
        raise Unparsed("%s: unparsed cell_rise table of %s on pin %s" % (path, kind, clock))
    where = "%s %s %s" % (path, clock, kind)
    axis = [number(value, where) for value in rise.group(1).split(",")]
    values = [number(value, where) for value in rise.group(2).split(",")]
    if len(axis) != len(values) or len(axis) < 2 or axis != sorted(axis):
        raise Unparsed("%s: index_1 and values of %s on pin %s do not match" % (path, kind, clock))
    if not axis[0] <= slew <= axis[-1]:
        raise Unparsed("%s: slew %s ps lies outside the table of %s (%s to %s ps)"
                       % (path, figure(slew), clock, figure(axis[0]), figure(axis[-1])))

    # Linear between the two points around the slew, as a timer reads it
    for low, high, first, second in zip(axis, axis[1:], values, values[1:]):
        if low <= slew <= high:
            return first + (second - first) * (slew - low) / (high - low)


# ---------------------------------------------------------------
# Logs of the project's own checks
# ---------------------------------------------------------------

def log_lines(path, patterns):
    """Every line must be a tool message or match one of the named patterns."""
    found = {}
    for index, line in enumerate(read(path).splitlines(), 1):
        if not line.strip() or TOOL_LINE.match(line):
            continue
        for name, pattern in patterns:
            match = re.fullmatch(pattern, line)
            if match:
                found.setdefault(name, []).append(match.groups())
                break
        else:
            raise Unparsed("%s line %d: unparsed line '%s'" % (path, index, line))
    return found


def single(found, name, path):
    if len(found.get(name, [])) != 1:
        raise Unparsed("%s: %d '%s' lines, one expected" % (path, len(found.get(name, [])), name))
    return found[name][0]


def clock_check(path):
    found = log_lines(path, [
        ("source", r"(database|parasitics): \S+"),
        ("tree", r"clock tree: (\d+) buffers, (\d+) clock gates"),
        ("sram", r"(clk|hclk) +(\S+/clk) +([\d.]+) ps"),
        ("registers", r"(clk|hclk) +registers +(\d+) +earliest +([\d.]+) ps +latest +([\d.]+) ps +SRAM pins (\d+)"),
        ("hclk", r"hclk insertion ([\d.]+) ps, skew ([\d.]+) ps \(no limit\)"),
        ("limit", r"(PASS|FAIL) clock: clk (insertion|skew) ([\d.]+) ps, limit (\d+) ps"),
        ("verdict", r"(PASS|FAIL) clock: clk insertion ([\d.]+) ps, skew ([\d.]+) ps at (SS|TT|FF) with (\d+)% OCV"),
    ])
    verdict, _, _, corner, derate = single(found, "verdict", path)
    if verdict != "PASS":
        raise Unparsed("%s: the clock check did not pass" % path)
    registers = {}
    for clock, count, earliest, latest, srams in found.get("registers", []):
        registers[clock] = (int(count), number(earliest, path), number(latest, path))
    if sorted(registers) != sorted(CLOCKS):
        raise Unparsed("%s: register lines for %s, clk and hclk expected" % (path, " ".join(sorted(registers)) or "no clock"))
    return corner, int(derate), registers


def power_check(path):
    found = log_lines(path, [
        ("windows", r"full load (\d+) to (\d+) ns \((\d+) clk cycles\), idle (\d+) to (\d+) ns \((\d+) clk cycles\)"),
        ("source", r"(database|parasitics): \S+"),
        ("annotated", r"Annotated (\d+) pin activities\."),
        ("window", r"(load|idle) window:"),
        ("counts", r"(vcd|unannotated) +(\d+)"),
        ("heading", r"Group +Internal +Switching +Leakage +Total"),
        ("heading", r" +Power +Power +Power +Power \(Watts\)"),
        ("rule", r"-+"),
        ("group", r"(Sequential|Combinational|Clock|Macro|Pad|Total) +(\S+) +(\S+) +(\S+) +(\S+) +[\d.]+%"),
        ("shares", r" +[\d.]+% +[\d.]+% +[\d.]+%"),
        ("cells", r"standard-cell power: full load ([\d.]+) mW, idle ([\d.]+) mW"),
        ("spares", r"spare cells counted in the standard-cell power: (\d+)"),
        ("verdict", r"(PASS|FAIL) power: idle ([\d.]+)% of full load, limit ([\d.]+)%"),
    ])
    verdict, share, limit = single(found, "verdict", path)
    if verdict != "PASS":
        raise Unparsed("%s: the power check did not pass" % path)

    # The cell libraries' names carry the corner of the session.
    corners = set(re.findall(r"_(SS|TT|FF)_nldm_", read(path)))
    if len(corners) != 1:
        raise Unparsed("%s: cell libraries of %s corners named, one expected" % (path, len(corners)))

    names = [name for (name,) in found.get("window", [])]
    groups = found.get("group", [])
    if names != ["load", "idle"] or len(groups) != 12:
        raise Unparsed("%s: a load and an idle power table expected" % path)
    tables = {}
    for name, rows in zip(names, (groups[:6], groups[6:])):
        tables[name] = {row[0]: number(row[4], path) * 1e3 for row in rows}
        if sorted(tables[name]) != sorted(["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]):
            raise Unparsed("%s: the %s power table lacks a group" % (path, name))
    load, idle = (number(value, path) for value in single(found, "cells", path))
    for name, cells in (("load", load), ("idle", idle)):
        table_cells = tables[name]["Total"] - tables[name]["Macro"] - tables[name]["Pad"]
        if abs(table_cells - cells) > 0.002:
            raise Unparsed("%s: the %s table gives %.3f mW of standard cells, the summary %.3f mW"
                           % (path, name, table_cells, cells))
    return {
        "corner": corners.pop(),
        "windows": [int(value) for value in single(found, "windows", path)],
        "load": load,
        "idle": idle,
        "tables": tables,
        "share": number(share, path),
        "limit": number(limit, path),
    }


# ---------------------------------------------------------------
# Sign-off record of the run
# ---------------------------------------------------------------

def item(check, name, pattern, path):
    for entry in check.get("items", []):
        if entry.get("name") == name:
            match = re.fullmatch(pattern, entry.get("text", ""))
            if not match:
                raise Unparsed("%s: unparsed item %s: '%s'" % (path, name, entry.get("text", "")))
            return match.groups()
    raise Unparsed("%s: no item %s" % (path, name))


def signoff_record(folder, database):
    path = os.path.join(folder, "report.json")
    try:
        record = json.loads(read(path))
    except ValueError as error:
        raise Unparsed("%s: %s" % (path, error))
    try:
        figures = record["figures"]
        checks = record["checks"]
        inputs = record["inputs"]
    except (KeyError, TypeError):
        raise Unparsed("%s: no figures, checks or inputs" % path)

    # The record must judge this build's database.
    hashes = [value for key, value in inputs.items() if key.endswith("/final.odb")]
    if len(hashes) != 1:
        raise Unparsed("%s: %d final.odb inputs, one expected" % (path, len(hashes)))
    digest = hashlib.sha256()
    try:
        with open(database, "rb") as odb:
            for block in iter(lambda: odb.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise Unparsed("cannot read %s (%s)" % (database, error.strerror))
    if digest.hexdigest() != hashes[0]:
        raise Unparsed("%s judged another database than %s" % (path, database))

    power = checks.get("power", {})
    ir = checks.get("ir", {})
    total, workload, mode, corner = item(power, "total", r"([\d.]+) mW on the run (\S+), mode (\w+), corner (\w+)", path)
    drops = {}
    for net in ("VDD", "VSS"):
        percent, limit, volts, where = item(
            ir, "drop/" + net, r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \([\d.]+, [\d.]+\)", path)
        drops[net] = (number(percent, path), number(limit, path), number(volts, path), where)
    points = {}
    for note in ir.get("notes", []):
        for net, count in re.findall(r"(VDD|VSS) at the (\d+) points of power\.sources", note):
            points[net] = int(count)
    if sorted(points) != ["VDD", "VSS"]:
        raise Unparsed("%s: the IR note names no feed points of VDD and VSS" % path)
    for key in ("power_mw", "macro_power_mw", "workload_ns", "die_width_um", "die_height_um"):
        if not isinstance(figures.get(key), (int, float)):
            raise Unparsed("%s: no figure %s" % (path, key))
    return {
        "total": figures["power_mw"],
        "srams": figures["macro_power_mw"],
        "workload": workload,
        "workload_ns": figures["workload_ns"],
        "mode": mode,
        "corner": corner,
        "drops": drops,
        "points": points,
        "die": (figures["die_width_um"], figures["die_height_um"]),
    }


# ---------------------------------------------------------------
# Feed points of the sign-off configuration
# ---------------------------------------------------------------

def feed_points(path):
    points = {}
    net = None
    for index, line in enumerate(read(path).splitlines(), 1):
        stripped = line.strip()
        opening = re.fullmatch(r"sources\.(VDD|VSS) = \[", stripped)
        point = re.fullmatch(r'\["(M\d)", ([\d.]+), ([\d.]+)\],?', stripped)
        if not stripped or stripped.startswith("#") or stripped == "[power]":
            continue
        if opening and net is None:
            net = opening.group(1)
            points[net] = []
        elif point and net is not None:
            points[net].append((point.group(1), number(point.group(2), path), number(point.group(3), path)))
        elif stripped == "]" and net is not None:
            net = None
        else:
            raise Unparsed("%s line %d: unparsed line '%s'" % (path, index, stripped))
    if sorted(points) != ["VDD", "VSS"] or net is not None:
        raise Unparsed("%s: sources.VDD and sources.VSS expected" % path)
    return points


def span(values):
    values = sorted(set(values))
    steps = sorted(set(round(b - a, 3) for a, b in zip(values, values[1:])))
    pitch = figure(steps[0]) if len(steps) == 1 else "%s to %s" % (figure(steps[0]), figure(steps[-1]))
    return "%s to %s" % (figure(values[0]), figure(values[-1])), pitch, len(values)


# ---------------------------------------------------------------
# Blocks of the document
# ---------------------------------------------------------------

def blocks(build, record_folder, sources, doc_text, doc, run):
    views = os.path.join(build, "views")
    slews = nominal_slews(doc_text, doc)
    found = {}

    # Insertion delay
    rows = []
    models = {}
    for clock in CLOCKS:
        for corner in CORNERS:
            early = "usfd_%s_min.lib" % corner
            late = "usfd_%s.lib" % corner
            low = insertion(os.path.join(views, early), clock, "min_clock_tree_path", slews[corner])
            high = insertion(os.path.join(views, late), clock, "max_clock_tree_path", slews[corner])
            models[clock, corner] = (low, high)
            rows.append((clock, corner.upper(), figure(slews[corner]), "%.1f" % low, early, "%.1f" % high, late))
    found["insertion"] = prose(
        "The insertion delay of run %s at a rising clock edge is listed in the following table, "
        "read from the views at the nominal clock-pin slew of section 4. The minimum is the "
        "min_clock_tree_path table of the early model and the maximum the max_clock_tree_path "
        "table of the late model." % run
    ) + table(["Clock", "Corner", "Slew (ps)", "Minimum (ps)", "Early model", "Maximum (ps)", "Late model"], rows)

    # Clock check against the models
    clock_log = os.path.join(build, "checks", "clock.log")
    corner, derate, registers = clock_check(clock_log)
    rows = []
    for clock in CLOCKS:
        count, earliest, latest = registers[clock]
        low, high = models[clock, corner.lower()]
        rows.append((clock, "latest", "%.1f" % latest, "%.1f" % high, "max_clock_tree_path"))
        rows.append((clock, "earliest", "%.1f" % earliest, "%.1f" % low, "min_clock_tree_path"))
    found["clock_check"] = prose(
        "The clock check of run %s reports the late arrival at the earliest and the latest "
        "register of each clock at %s with %d%% derates. The following table sets it against "
        "the models at %s." % (run, corner, derate, corner)
    ) + table(["Clock", "Register", "Clock check (ps)", "Model (ps)", "Model table"], rows)

    # Power
    power = power_check(os.path.join(build, "checks", "power.log"))
    record = signoff_record(record_folder, os.path.join(build, "final.odb"))
    load_start, load_end, load_cycles, idle_start, idle_end, idle_cycles = power["windows"]
    tables = power["tables"]
    cells = record["total"] - record["srams"]
    rows = [
        ("Full load", "check_power", power["corner"], "%s to %s ns (%s cycles)"
         % (grouped(load_start), grouped(load_end), grouped(load_cycles)),
         "%.3f" % power["load"], "%.3f" % tables["load"]["Macro"], "%.3f" % tables["load"]["Total"]),
        ("Idle", "check_power", power["corner"], "%s to %s ns (%s cycles)"
         % (grouped(idle_start), grouped(idle_end), grouped(idle_cycles)),
         "%.3f" % power["idle"], "%.3f" % tables["idle"]["Macro"], "%.3f" % tables["idle"]["Total"]),
        ("Whole run", "sign-off", record["corner"], "0 to %s ns" % grouped(record["workload_ns"]),
         "%.2f" % cells, "%.2f" % record["srams"], "%.2f" % record["total"]),
    ]

    # The row of copies at full load and over the whole run
    rows += [
        ("%s copies, full load" % COPY_WORDS[COPIES].capitalize(), "check_power", power["corner"],
         rows[0][3], "%.3f" % (COPIES * power["load"]), "%.3f" % (COPIES * tables["load"]["Macro"]),
         "%.3f" % (COPIES * tables["load"]["Total"])),
        ("%s copies, whole run" % COPY_WORDS[COPIES].capitalize(), "sign-off", record["corner"], rows[2][3],
         "%.2f" % (COPIES * cells), "%.2f" % (COPIES * record["srams"]), "%.2f" % (COPIES * record["total"])),
    ]
    found["power"] = prose(
        "The power of run %s on the %s run of the testbench, mode %s, is listed in the "
        "following table, for one copy and for the %s copies of the row, which the chip "
        "budgets at %.1f mW at full load. Idle standard-cell power is %s%% of full load, "
        "against a limit of %s%%." % (run, record["workload"], record["mode"], COPY_WORDS[COPIES],
                                     COPIES * tables["load"]["Total"],
                                     figure(power["share"]), figure(power["limit"]))
    ) + table(["Load", "Source", "Corner", "Window", "Cells (mW)", "SRAMs (mW)", "Total (mW)"], rows)

    # Feed points and IR drop
    points = feed_points(sources)
    rows = []
    for net in ("VDD", "VSS"):
        layers = sorted(set(layer for layer, x, y in points[net]))
        if len(points[net]) != record["points"][net]:
            raise Unparsed("%s holds %d %s feed points, the sign-off record %d"
                           % (sources, len(points[net]), net, record["points"][net]))
        straps, strap_pitch, strap_count = span(x for layer, x, y in points[net])
        rails, rail_pitch, rail_count = span(y for layer, x, y in points[net])
        percent, limit, volts, where = record["drops"][net]
        rows.append((net, "%d, %s, every %s" % (rail_count, rails, rail_pitch),
                     "%d, %s, every %s" % (strap_count, straps, strap_pitch), "/".join(layers),
                     str(len(points[net])), "%.3f%% (%.2f mV)" % (percent, volts), where))
    limits = set(record["drops"][net][1] for net in record["drops"])
    if len(limits) != 1:
        raise Unparsed("%s: the IR-drop limits of VDD and VSS differ" % record_folder)
    found["ir"] = prose(
        "The feed points of run %s and the worst static IR drop that sign-off found on each rail "
        "are listed in the following table, against a limit of %s%% a rail. The M8 straps are "
        "given by count and y from the south die edge, the M7 straps by count and x from the "
        "west die edge, in um. The drop is judged at the %.2f mW of the whole run above."
        % (run, figure(limits.pop()), record["total"])
    ) + table(["Net", "M8 straps", "M7 straps", "Layer", "Feed points", "Worst drop", "At"], rows)

    # Abutted row
    lef = os.path.join(views, "usfd.lef")
    units, macros = read_lef(read(lef))
    if "usfd" not in macros:
        raise Unparsed("%s: no MACRO usfd" % lef)
    width, height = macros["usfd"]["size"]
    if (round(width, 3), round(height, 3)) != (round(record["die"][0], 3), round(record["die"][1], 3)):
        raise Unparsed("%s: SIZE %s BY %s, the sign-off record's die %s x %s um"
                       % (lef, figure(width), figure(height), figure(record["die"][0]), figure(record["die"][1])))
    rows = []
    for copy in range(COPIES):
        west = "the chip" if copy == 0 else "u_copy%d" % copy
        east = "the chip" if copy == COPIES - 1 else "u_copy%d" % (copy + 2)
        rows.append(("u_copy%d" % (copy + 1), "%s, 0" % figure(copy * width), "R0 (N)", west, east))
    found["abutment"] = prose(
        "The die of run %s measures %s x %s um (SIZE of the LEF), so the row of %s copies measures "
        "%s x %s um with %d feed points of each net. The origins of the copies relative to the "
        "row's south-west corner are listed in the following table."
        % (run, figure(width), figure(height), COPY_WORDS[COPIES], figure(COPIES * width), figure(height),
           COPIES * len(points["VDD"]))
    ) + table(["Copy", "Origin x, y (um)", "Orientation", "smp_in from", "smp_out to"], rows)
    return found


def main():
    parser = argparse.ArgumentParser(description="Placement tables of the integration notes")
    parser.add_argument("build")
    parser.add_argument("--run", required=True)
    parser.add_argument("--signoff", help="sign-off record of the run (default: BUILD/../signoff/usfd)")
    parser.add_argument("--sources", default="signoff/usfd_power.toml")
    parser.add_argument("--doc", default="doc/integration.rst")
    parser.add_argument("--print", action="store_true", dest="show")
    arguments = parser.parse_args()
    record_folder = arguments.signoff or os.path.join(os.path.dirname(os.path.abspath(arguments.build)), "signoff", "usfd")

    try:
        text = read(arguments.doc)
        found = blocks(arguments.build, record_folder, arguments.sources, text, arguments.doc, arguments.run)
    except Unparsed as error:
        print("integration_figures: FAIL %s" % error, file=sys.stderr)
        return 1
    if arguments.show:
        for name, lines in found.items():
            print(".. begin integration_figures.py %s\n\n%s\n\n.. end integration_figures.py\n" % (name, "\n".join(lines)))
        return 0

    # Blocks in the document
    pattern = re.compile(r"^\.\. begin integration_figures\.py (\w+)\n.*?^\.\. end integration_figures\.py$", re.M | re.S)
    replaced = []

    def fill(match):
        name = match.group(1)
        if name not in found:
            raise Unparsed("%s: unknown block %s" % (arguments.doc, name))
        replaced.append(name)
        return ".. begin integration_figures.py %s\n\n%s\n\n.. end integration_figures.py" % (name, "\n".join(found[name]))

    try:
        text = pattern.sub(fill, text)
    except Unparsed as error:
        print("integration_figures: FAIL %s" % error, file=sys.stderr)
        return 1
    missing = sorted(set(found) - set(replaced))
    if missing:
        print("integration_figures: FAIL %s has no block %s" % (arguments.doc, " ".join(missing)), file=sys.stderr)
        return 1
    with open(arguments.doc, "w") as output:
        output.write(text)
    print("integration_figures: %s blocks %s from %s (run %s)"
          % (arguments.doc, " ".join(replaced), arguments.build, arguments.run))
    return 0


if __name__ == "__main__":
    sys.exit(main())
