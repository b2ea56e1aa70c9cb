#!/usr/bin/env python3
# ---------------------------------------------------------------
# register_activity.py : open and holding cycles per register
# ---------------------------------------------------------------

"""Usage: register_activity.py --map CSV --vcd FILE --workload LOG --window NAME --out PREFIX [--run RUN]

The map is the flip-flop table of register_map.tcl. The VCD is read as a
stream over the window NAME (load or idle) of the workload log, and
PREFIX_groups.csv, PREFIX_units.csv and PREFIX_roots.csv are written.
"""

import argparse
import csv
import json
import os
import re
import sys

import numpy as np

NOTE = ("a register reloaded with its own value counts as holding, so the "
        "open-and-holding share is an upper bound of the cycles in which it is not loaded")

SCALAR = frozenset(b"01xzXZ")
TIME_UNITS = {"s": 10 ** 12, "ms": 10 ** 9, "us": 10 ** 6, "ns": 10 ** 3, "ps": 1}
HEADER_SKIP = {"$date", "$version", "$comment"}


class Refused(Exception):
    pass


# ---------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------

def read_map(path):
    try:
        with open(path, newline="") as handle:
            lines = [line for line in handle if not line.startswith("#")]
    except OSError as error:
        raise Refused("cannot read %s (%s)" % (path, error.strerror))
    rows = list(csv.DictReader(lines))
    need = {"instance", "root", "clock_net", "output_net", "group"}
    if not rows or not need <= set(rows[0]):
        raise Refused("%s has no flip-flop table with columns %s" % (path, ", ".join(sorted(need))))
    flops = [row for row in rows if row["root"] != "spare"]
    if not flops:
        raise Refused("%s names no flip-flop" % path)
    return flops


def read_window(path, window):
    figures = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^FIGURE (\w+) ([0-9]+)$", line.strip())
                if match:
                    figures[match.group(1)] = int(match.group(2))
    except OSError as error:
        raise Refused("cannot read %s (%s)" % (path, error.strerror))
    names = ["%s_start_ns" % window, "%s_end_ns" % window]
    for name in names:
        if name not in figures:
            raise Refused("no FIGURE %s in %s" % (name, path))
    start, end = (figures[name] for name in names)
    if end <= start:
        raise Refused("%s window of %s ends at %d ns before it starts" % (window, path, end))
    return start, end


def read_periods(path):
    try:
        with open(path) as handle:
            clocks = json.load(handle)["clocks"]
        return {clock["port"]: float(clock["period_ns"]) for clock in clocks}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Refused("no clock periods in %s (%s)" % (path, error))


# ---------------------------------------------------------------
# VCD header
# ---------------------------------------------------------------

def header_tokens(handle):
    number = 0
    for raw in handle:
        number += 1
        if raw.endswith(b"\r\n"):
            raise Refused("line %d ends in CR LF" % number)
        for token in raw.split():
            yield number, token.decode("ascii", "strict")


def read_header(handle, scope):
    """Returns the signals of one scope by name, the time unit in ps and the line count."""
    signals = {}
    path = []
    tokens = header_tokens(handle)
    number = 0

    def until_end():
        words = []
        for number, token in tokens:
            if token == "$end":
                return words
            words.append(token)
        raise Refused("header ends inside a command")

    timescale = None
    for number, token in tokens:
        if token in HEADER_SKIP:
            until_end()
        elif token == "$timescale":
            text = "".join(until_end())
            match = re.match(r"^(1|10|100)(s|ms|us|ns|ps)$", text)
            if not match:
                raise Refused("line %d: timescale '%s' not in whole ps" % (number, text))
            timescale = int(match.group(1)) * TIME_UNITS[match.group(2)]
        elif token == "$scope":
            words = until_end()
            if len(words) != 2:
                raise Refused("line %d: unparsed scope %s" % (number, " ".join(words)))
            path.append(words[1])
        elif token == "$upscope":
            if until_end() or not path:
                raise Refused("line %d: unparsed upscope" % number)
            path.pop()
        elif token == "$var":
            words = until_end()
            if len(words) not in (4, 5) or not words[1].isdigit():
                raise Refused("line %d: unparsed var %s" % (number, " ".join(words)))
            if ".".join(path) != scope:
                continue
            kind, width, code, name = words[0], int(words[1]), words[2], words[3]
            if name.startswith("\\"):
                name = name[1:]
            if len(words) == 5:
                name += words[4]
            signals.setdefault(name, []).append((kind, width, code))
        elif token == "$enddefinitions":
            until_end()
            break
        else:
            raise Refused("line %d: unparsed header token '%s'" % (number, token))
    else:
        raise Refused("no $enddefinitions in the header")
    if timescale is None:
        raise Refused("no timescale in the header")
    if not signals:
        raise Refused("no signal in scope %s" % scope)
    return signals, timescale, number


def resolve(signals, name):
    """Returns (code, width, offset from the right) of one net, or None."""
    found = signals.get(name)
    if found:
        if len({code for _, _, code in found}) > 1:
            raise Refused("net %s is declared twice with other codes" % name)
        kind, width, code = found[0]
        if kind == "real":
            raise Refused("net %s is declared as real" % name)
        if width == 1:
            return code, 1, 0
    match = re.match(r"^(.*)\[([0-9]+)\]$", name)
    if not match:
        return None
    for vector, declared in signals.items():
        ranged = re.match(r"^(.*)\[([0-9]+):([0-9]+)\]$", vector)
        if not ranged or ranged.group(1) != match.group(1):
            continue
        kind, width, code = declared[0]
        msb, lsb, bit = int(ranged.group(2)), int(ranged.group(3)), int(match.group(2))
        if min(msb, lsb) <= bit <= max(msb, lsb):
            return code, width, (bit - lsb) if msb >= lsb else (lsb - bit)
    return None


# ---------------------------------------------------------------
# VCD body
# ---------------------------------------------------------------

class Window:
    """Rising clock edges and output changes binned by the cycle of each root clock."""

    def __init__(self, flops, signals, scope, timescale, start_ps, end_ps, periods):
        self.timescale = timescale
        self.start = start_ps
        self.end = end_ps

        # Slots: one for each net read, roots first
        self.slots = {}
        self.scalar = {}
        self.vector = {}
        missing = []
        roots = sorted({flop["root"] for flop in flops})
        for root in roots:
            if not root.startswith("u_gate_") and root not in periods:
                raise Refused("root %s is neither a root gate nor a clock port" % root)
        self.root_ports = {root: root if root in periods else "clk" for root in roots}
        names = sorted(set(self.root_ports.values()))
        names += sorted({flop["clock_net"] for flop in flops} | {flop["output_net"] for flop in flops})
        for name in names:
            if name in self.slots:
                continue
            place = resolve(signals, name)
            if place is None:
                missing.append(name)
                continue
            slot = len(self.slots)
            self.slots[name] = slot
            code, width, offset = place
            code = code.encode("ascii")
            if width == 1:
                self.scalar[code] = slot
            else:
                self.vector.setdefault(code, []).append((slot, width, offset))
        if missing:
            raise Refused("%s of the table not in scope %s of the VCD (%s)" % (
                "1 net" if len(missing) == 1 else "%d nets" % len(missing), scope, ", ".join(missing[:5])))

        # Cycle arrays, two spare cycles for the partial ones at the ends
        self.ports = sorted(set(self.root_ports.values()))
        self.port_slot = {port: self.slots[port] for port in self.ports}
        self.cycles = {port: 0 for port in self.ports}
        self.size = {port: int((end_ps - start_ps) / (periods[port] * 1000)) + 2 for port in self.ports}
        self.clock_port = {}
        self.output_port = {}
        for flop in flops:
            port = self.root_ports[flop["root"]]
            for net, table in ((flop["clock_net"], self.clock_port), (flop["output_net"], self.output_port)):
                slot = self.slots[net]
                if table.get(slot, port) != port:
                    raise Refused("net %s is under two clock roots" % net)
                table[slot] = port
        self.opened = {slot: np.zeros(self.size[port], np.uint8) for slot, port in self.clock_port.items()}
        self.changed = {slot: np.zeros(self.size[port], np.uint8) for slot, port in self.output_port.items()}
        self.value = [None] * len(self.slots)
        self.early_changes = 0
        self.off_edge_clocks = 0
        self.off_edge_changes = 0
        self.first_time = None
        self.last_time = None

    def settle(self, pending):
        """Applies the changes of one time step: root edges first, then pins."""
        if self.first_time == self.last_time:
            for slot, new in pending.items():
                self.value[slot] = new
            return
        rose = set()
        for port, slot in self.port_slot.items():
            new = pending.get(slot)
            if new == b"1" and self.value[slot] == b"0":
                self.cycles[port] += 1
                if self.cycles[port] > self.size[port]:
                    raise Refused("%s rises more often than its period allows" % port)
                rose.add(port)
        for slot, new in pending.items():
            old = self.value[slot]
            if new == old:
                continue
            self.value[slot] = new
            port = self.clock_port.get(slot)
            if port is not None and old == b"0" and new == b"1":
                cycle = self.cycles[port] - 1
                if cycle < 0:
                    self.early_changes += 1
                else:
                    self.opened[slot][cycle] = 1
                if port not in rose:
                    self.off_edge_clocks += 1
            port = self.output_port.get(slot)
            if port is not None:
                cycle = self.cycles[port] - 1
                if cycle < 0:
                    self.early_changes += 1
                else:
                    self.changed[slot][cycle] = 1
                if port not in rose:
                    self.off_edge_changes += 1

    def read(self, handle, line):
        scalar = self.scalar
        vector = self.vector
        pending = {}
        in_comment = False
        number = line
        text = b""
        for text in handle:
            number += 1
            first = text[0]
            if first in SCALAR:
                slot = scalar.get(text[1:-1])
                if slot is not None:
                    pending[slot] = text[0:1]
                elif len(text) < 3 and text[-1:] == b"\n":
                    raise Refused("line %d: value change without a code" % number)
                continue
            if first == 35:
                try:
                    time = int(text[1:]) * self.timescale
                except ValueError:
                    raise Refused("line %d: unparsed time %r" % (number, text))
                if self.first_time is None:
                    self.first_time = time
                    self.last_time = time
                    if time != self.start:
                        raise Refused("VCD starts at #%d ps, not at the window start #%d" % (time, self.start))
                    continue
                if time <= self.last_time:
                    raise Refused("line %d: time #%d does not advance" % (number, time))
                self.settle(pending)
                pending = {}
                self.last_time = time
                if time > self.end:
                    return
                continue
            if first in (98, 66):
                words = text[1:].split()
                if len(words) != 2 or words[0].strip(b"01xzXZ"):
                    raise Refused("line %d: unparsed vector change %r" % (number, text))
                for slot, width, offset in vector.get(words[1], ()):
                    bits = words[0]
                    if len(bits) < width:
                        pad = b"0" if bits[0:1] == b"1" else bits[0:1]
                        bits = pad * (width - len(bits)) + bits
                    pending[slot] = bits[len(bits) - 1 - offset:len(bits) - offset]
                continue
            if first in (114, 82):
                words = text[1:].split()
                if len(words) != 2:
                    raise Refused("line %d: unparsed real change %r" % (number, text))
                continue
            words = text.split()
            if not words:
                continue
            if in_comment:
                in_comment = words[-1] != b"$end"
                continue
            if words[0] == b"$comment":
                in_comment = words[-1] != b"$end" or len(words) == 1
                continue
            if words[0] in (b"$dumpvars", b"$dumpall", b"$dumpon", b"$dumpoff", b"$end") and len(words) == 1:
                continue
            raise Refused("line %d: unparsed line %r" % (number, text[:60]))
        if text and not text.endswith(b"\n"):
            raise Refused("line %d: VCD cut inside a line" % number)
        if self.first_time is None:
            raise Refused("VCD has no time step")
        self.settle(pending)
        if self.last_time < self.end:
            raise Refused("VCD ends at #%d ps, before the window end #%d ps" % (self.last_time, self.end))


# ---------------------------------------------------------------
# Groups
# ---------------------------------------------------------------

def unit_of(group):
    return group.split("/")[0] if "/" in group else "top"


def group_table(flops, window):
    members = {}
    for flop in flops:
        members.setdefault(flop["group"], []).append(flop)
    rows = []
    for group, bits in sorted(members.items()):
        root = bits[0]["root"]
        if any(bit["root"] != root for bit in bits):
            raise Refused("group %s spans several clock roots" % group)
        port = window.root_ports[root]
        cycles = window.cycles[port]
        opened = np.array([window.opened[window.slots[bit["clock_net"]]][:cycles] for bit in bits], bool)
        changed = np.array([window.changed[window.slots[bit["output_net"]]][:cycles] for bit in bits], bool)
        open_bits = opened.sum(axis=1)
        any_open = opened.any(axis=0)
        any_changed = changed.any(axis=0)
        holding = int((any_open & ~any_changed).sum())
        rows.append({
            "group": group,
            "unit": unit_of(group),
            "root": root,
            "flops": len(bits),
            "cycles": cycles,
            "open_cycles": int(open_bits.max()),
            "open_cycles_min": int(open_bits.min()),
            "changed_cycles": int(any_changed.sum()),
            "changed_closed_cycles": int((any_changed & ~any_open).sum()),
            "holding_cycles": holding,
            "removable_flop_cycles": holding * len(bits),
        })
    for row in rows:
        row["open_share"] = share(row["open_cycles"], row["cycles"])
        row["holding_share"] = share(row["holding_cycles"], row["cycles"])
        row["holding_share_open"] = share(row["holding_cycles"], row["open_cycles"])
    return rows


def share(part, whole):
    return "%.4f" % (part / whole) if whole else "-"


def aggregate(rows, key):
    totals = {}
    for row in rows:
        for name in (row[key], "all"):
            total = totals.setdefault(name, {key: name, "groups": 0, "flops": 0, "flop_cycles": 0,
                                             "open_flop_cycles": 0, "removable_flop_cycles": 0})
            total["groups"] += 1
            total["flops"] += row["flops"]
            total["flop_cycles"] += row["flops"] * row["cycles"]
            total["open_flop_cycles"] += row["flops"] * row["open_cycles"]
            total["removable_flop_cycles"] += row["removable_flop_cycles"]
    out = [totals[name] for name in sorted(totals) if name != "all"] + [totals["all"]]
    for total in out:
        total["open_share"] = share(total["open_flop_cycles"], total["flop_cycles"])
        total["holding_share"] = share(total["removable_flop_cycles"], total["flop_cycles"])
        total["holding_share_open"] = share(total["removable_flop_cycles"], total["open_flop_cycles"])
    return out


def write_csv(path, rows, columns, comment):
    with open(path, "w", newline="") as handle:
        handle.write("# %s\n" % comment)
        writer = csv.DictWriter(handle, columns, extrasaction="ignore", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


GROUP_COLUMNS = ["group", "unit", "root", "flops", "cycles", "open_cycles", "open_cycles_min",
                 "changed_cycles", "changed_closed_cycles", "holding_cycles", "open_share",
                 "holding_share", "holding_share_open", "removable_flop_cycles"]
TOTAL_COLUMNS = ["groups", "flops", "flop_cycles", "open_flop_cycles", "removable_flop_cycles",
                 "open_share", "holding_share", "holding_share_open"]


# ---------------------------------------------------------------
# Main
# ---------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--map", required=True)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--workload", required=True)
    parser.add_argument("--window", required=True, choices=["load", "idle"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--scope", default="usfd_tb.dut")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--top", type=int, default=30)
    parser.add_argument("--run", default="")
    args = parser.parse_args()

    try:
        flops = read_map(args.map)
        start, end = read_window(args.workload, args.window)
        periods = read_periods(args.design)
        try:
            handle = open(args.vcd, "rb")
        except OSError as error:
            raise Refused("cannot read %s (%s)" % (args.vcd, error.strerror))
        with handle:
            signals, timescale, line = read_header(handle, args.scope)
            window = Window(flops, signals, args.scope, timescale, start * 1000, end * 1000, periods)
            window.read(handle, line)
        groups = group_table(flops, window)
    except Refused as error:
        print("FAIL register_activity: %s" % error)
        return 1

    # Tables
    source = "register_activity.py, %s%s window %d to %d ns of %s" % (
        "run %s, " % args.run if args.run else "", args.window, start, end, args.vcd)
    comment = "%s; note: %s" % (source, NOTE)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    units = aggregate(groups, "unit")
    roots = aggregate(groups, "root")
    write_csv(args.out + "_groups.csv", groups, GROUP_COLUMNS, comment)
    write_csv(args.out + "_units.csv", units, ["unit"] + TOTAL_COLUMNS, comment)
    write_csv(args.out + "_roots.csv", roots, ["root"] + TOTAL_COLUMNS, comment)

    # Summary
    print(source)
    print("note: %s" % NOTE)
    print("flip-flops: %d in %d groups, nets read: %d" % (len(flops), len(groups), len(window.slots)))
    for port in window.ports:
        print("cycles of %s: %d" % (port, window.cycles[port]))
    print("changes before the first root edge: %d, clock pins rising off a root edge: %d, "
          "outputs changing off a root edge: %d" % (
              window.early_changes, window.off_edge_clocks, window.off_edge_changes))
    uneven = [row["group"] for row in groups if row["open_cycles"] != row["open_cycles_min"]]
    print("groups whose bits see different open cycles: %d%s" % (
        len(uneven), (" (%s)" % ", ".join(uneven[:10])) if uneven else ""))
    closed = [row["group"] for row in groups if row["changed_closed_cycles"]]
    print("groups changing in a cycle without a clock edge: %d%s" % (
        len(closed), (" (%s)" % ", ".join(closed[:10])) if closed else ""))
    for key, table in (("root", roots), ("unit", units)):
        print("%-14s %6s %12s %6s %8s %8s %12s" % (key, "flops", "flop-cycles", "open", "hold", "hold/op", "removable"))
        for total in table:
            print("%-14s %6d %12d %6s %8s %8s %12d" % (
                total[key], total["flops"], total["flop_cycles"], total["open_share"],
                total["holding_share"], total["holding_share_open"], total["removable_flop_cycles"]))
    print("largest groups by removable flop-cycles:")
    for row in sorted(groups, key=lambda row: (-row["removable_flop_cycles"], row["group"]))[:args.top]:
        print("  %-36s %-14s %5d %6s %6s %6s %10d" % (
            row["group"], row["root"], row["flops"], row["open_share"], row["holding_share"],
            row["holding_share_open"], row["removable_flop_cycles"]))
    print("tables: %s_{groups,units,roots}.csv" % args.out)
    print("PASS register_activity: %s window, %d groups" % (args.window, len(groups)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
