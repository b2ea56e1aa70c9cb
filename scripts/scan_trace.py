#!/usr/bin/env python3
# ---------------------------------------------------------------
# scan_trace.py : scan chain lengths and inversions from a netlist
# ---------------------------------------------------------------

import argparse
import re
import sys

CHAIN_CLOCKS = ["clk"] * 7 + ["hclk"]

SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")

TOKEN = re.compile(
    r"(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|\\(?P<escaped>\S+)"
    r"|(?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d+)"
    r"|(?P<mark>\S)",
    re.S,
)


class TraceError(Exception):
    pass


# ---------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------

def read_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = directions.setdefault(match.group(1), {})
            body = re.split(r"\b(input|output|inout)\b", match.group(2))
            for direction, declared in zip(body[1::2], body[2::2]):
                declared = re.split(r"[;)]", declared)[0]
                declared = re.sub(r"\[[^\]]*\]|\b(wire|logic|reg|signed)\b", " ", declared)
                for pin in re.findall(r"[A-Za-z_][\w$]*", declared):
                    pins[pin] = direction
    return directions


# ---------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------

def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "comment":
            continue
        if kind == "escaped":
            yield "name", match.group("escaped")
        else:
            yield kind, match.group(kind)


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.stream = list(tokens(handle.read()))
        self.position = 0
        self.modules = []
        self.ports = {}
        self.instances = []
        self.aliases = []
        self.parse()

    def peek(self):
        return self.stream[self.position] if self.position < len(self.stream) else (None, None)

    def take(self, value=None):
        kind, text = self.peek()
        if kind is None:
            raise TraceError("netlist ends early")
        if value is not None and text != value:
            raise TraceError(f"netlist: expected '{value}' near token {self.position}, found '{text}'")
        self.position += 1
        return text

    def net(self):
        kind, text = self.peek()
        if kind == "constant":
            self.take()
            return "const:" + text
        if kind != "name":
            raise TraceError(f"netlist: expected a net near token {self.position}, found '{text}'")
        self.take()
        if self.peek()[1] == "[":
            self.take("[")
            index = self.take()
            self.take("]")
            return f"{text}[{index}]"
        return text

    def expression(self):
        if self.peek()[1] == ")":
            return []
        if self.peek()[1] == "{":
            self.take("{")
            nets = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                nets += self.expression()
            self.take("}")
            return nets
        return [self.net()]

    def skip_statement(self):
        while self.take() != ";":
            pass

    def parse(self):
        while self.peek()[0] is not None:
            if self.take() != "module":
                continue
            self.modules.append(self.take())
            self.skip_statement()
            while self.peek()[1] != "endmodule":
                word = self.take()
                if word in ("input", "output", "inout"):
                    width = None
                    if self.peek()[1] == "[":
                        self.take("[")
                        msb = int(self.take())
                        self.take(":")
                        lsb = int(self.take())
                        self.take("]")
                        width = (msb, lsb)
                    while True:
                        name = self.take()
                        if width is None:
                            self.ports[name] = word
                        else:
                            for bit in range(min(width), max(width) + 1):
                                self.ports[f"{name}[{bit}]"] = word
                        if self.take() == ";":
                            break
                elif word == "wire":
                    self.skip_statement()
                elif word == "assign":
                    target = self.net()
                    self.take("=")
                    source = self.net()
                    self.take(";")
                    self.aliases.append((target, source))
                else:
                    master = word
                    name = self.take()
                    self.take("(")
                    pins = {}
                    while self.peek()[1] == ".":
                        self.take(".")
                        pin = self.take()
                        self.take("(")
                        pins[pin] = self.expression()
                        self.take(")")
                        if self.peek()[1] == ",":
                            self.take(",")
                    self.take(")")
                    self.take(";")
                    self.instances.append((master, name, pins))
            self.take("endmodule")


# ---------------------------------------------------------------
# Connectivity
# ---------------------------------------------------------------

class Design:
    def __init__(self, netlist, directions):
        if netlist.modules != ["usfd"]:
            raise TraceError(f"netlist holds modules {netlist.modules}, wants the flat module usfd alone")
        missing = sorted({master for master, _, _ in netlist.instances if master not in directions})
        if missing:
            raise TraceError(f"no simulation model for {', '.join(missing)}")

        self.instances = netlist.instances
        self.ports = netlist.ports
        self.loads = {}
        self.driver = {}
        self.outputs = {}
        self.alias_loads = {}
        self.alias_source = {}
        for index, (master, name, pins) in enumerate(self.instances):
            for pin, nets in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise TraceError(f"{name}: {master} has no pin {pin}")
                for net in nets:
                    if direction == "output":
                        self.driver[net] = (index, pin)
                        self.outputs.setdefault(index, []).append(net)
                    else:
                        self.loads.setdefault(net, []).append((index, pin))
        for target, source in netlist.aliases:
            self.alias_loads.setdefault(source, []).append(target)
            self.alias_source[target] = source

    def master(self, index):
        return self.instances[index][0]

    def name(self, index):
        return self.instances[index][1]

    def pin_net(self, index, pin):
        nets = self.instances[index][2].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    # Scan inputs and scan outputs that a net reaches through buffers and
    # inverters, each with its inversion parity and the cells passed
    def scan_reach(self, net, parity):
        found = []
        seen = set()
        stack = [(net, parity, 0)]
        while stack:
            net, parity, cells = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.ports.get(net) == "output" and net.startswith("scan_out["):
                found.append(("port", net, parity, cells))
            for target in self.alias_loads.get(net, []):
                stack.append((target, parity, cells))
            for index, pin in self.loads.get(net, []):
                master = self.master(index)
                if SCAN_FLOP.match(master):
                    if pin == "SI":
                        found.append(("flop", index, parity, cells))
                elif BUFFER.match(master) or INVERTER.match(master):
                    invert = 1 if INVERTER.match(master) else 0
                    for output in self.outputs.get(index, []):
                        stack.append((output, parity ^ invert, cells + 1))
        return found

    # Clock port behind a clock pin, through buffers and clock gates
    def clock_root(self, net, cache):
        path = []
        root = None
        for _ in range(256):
            if net in cache:
                root = cache[net]
                break
            path.append(net)
            if self.ports.get(net) == "input":
                root = net
                break
            if net in self.alias_source:
                net = self.alias_source[net]
                continue
            if net not in self.driver:
                root = "undriven"
                break
            index, _ = self.driver[net]
            master = self.master(index)
            if BUFFER.match(master):
                net = self.pin_net(index, "A")
            elif CLOCK_GATE.match(master):
                net = self.pin_net(index, "CLK")
            elif INVERTER.match(master):
                root = "inverted"
                break
            else:
                root = f"logic ({self.name(index)})"
                break
            if net is None:
                root = "undriven"
                break
        for visited in path:
            cache[visited] = root
        return root

    def trace(self, chain):
        scan_in = f"scan_in[{chain}]"
        scan_out = f"scan_out[{chain}]"
        if self.ports.get(scan_in) != "input" or self.ports.get(scan_out) != "output":
            raise TraceError(f"chain {chain}: no ports {scan_in} and {scan_out}")
        members = []
        on_chain = set()
        cells = 0
        reach = self.scan_reach(scan_in, 0)
        while True:
            flops = [hit for hit in reach if hit[0] == "flop"]
            ports = [hit for hit in reach if hit[0] == "port"]
            where = f"after {self.name(members[-1])}" if members else f"at {scan_in}"
            if len(flops) == 1 and not ports:
                index, parity = flops[0][1], flops[0][2]
                cells += flops[0][3]
                if index in on_chain:
                    raise TraceError(f"chain {chain}: loops back to {self.name(index)}")
                on_chain.add(index)
                members.append(index)
                output = "QN" if "QN" in self.instances[index][2] else "Q"
                net = self.pin_net(index, output)
                if net is None:
                    raise TraceError(f"chain {chain}: {self.name(index)} has no {output} net")
                reach = self.scan_reach(net, parity ^ (1 if output == "QN" else 0))
            elif not flops and len(ports) == 1 and ports[0][1] == scan_out:
                return members, ports[0][2], cells + ports[0][3]
            elif not flops and not ports:
                raise TraceError(f"chain {chain}: broken {where}, no scan input or {scan_out} follows")
            elif len(flops) > 1:
                names = ", ".join(self.name(hit[1]) for hit in flops[:3])
                raise TraceError(f"chain {chain}: forks {where} into {len(flops)} scan inputs ({names})")
            else:
                names = ", ".join(str(hit[1]) for hit in ports)
                raise TraceError(f"chain {chain}: reaches {names} {where}")


# ---------------------------------------------------------------
# Main
# ---------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace the usfd scan chains in a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--table", required=True, help="chain table to write")
    parser.add_argument("--plusargs", required=True, help="simulation arguments to write")
    args = parser.parse_args()

    try:
        design = Design(Netlist(args.netlist), read_directions(args.models))
    except (TraceError, OSError) as error:
        print(f"FAIL netlist: {error}")
        return 1

    # Spare flip-flops whose clock pin is on a tie cell hold no state and
    # belong to no chain. A spare that an ECO has clocked counts again.
    def idle_spare(index):
        if not design.name(index).startswith("spare_"):
            return False
        net = design.pin_net(index, "CLK")
        driver = design.driver.get(net)
        return driver is not None and design.master(driver[0]).startswith("TIE")

    scan_flops = []
    idle_spares = 0
    for index, (master, _, _) in enumerate(design.instances):
        if not SCAN_FLOP.match(master):
            continue
        if idle_spare(index):
            idle_spares += 1
        else:
            scan_flops.append(index)
    print(f"trace: {len(scan_flops)} scan flip-flops, {idle_spares} idle spare flip-flops left out")
    cache = {}
    rows = []
    failed = 0
    covered = 0
    for chain, clock in enumerate(CHAIN_CLOCKS):
        try:
            members, parity, cells = design.trace(chain)
            roots = sorted({design.clock_root(design.pin_net(index, "CLK"), cache) for index in members})
            if roots != [clock]:
                raise TraceError(f"chain {chain}: clocked from {', '.join(roots)}, wants {clock}")
        except TraceError as error:
            print(f"FAIL trace: {error}")
            failed += 1
            continue
        covered += len(members)
        rows.append((chain, clock, len(members), parity, design.name(members[0]), design.name(members[-1])))
        print(f"trace chain {chain}  {clock:<4}  {len(members):5d} flip-flops  {cells:4d} buffers and inverters  "
              f"{'inverting' if parity else 'non-inverting'}")

    if covered != len(scan_flops) and not failed:
        print(f"FAIL trace: chains hold {covered} of {len(scan_flops)} scan flip-flops")
        failed += 1
    if failed:
        return 1

    with open(args.table, "w") as table:
        for row in rows:
            table.write("%d %s %d %d %s %s\n" % row)
    with open(args.plusargs, "w") as plusargs:
        for chain, _, length, parity, _, _ in rows:
            plusargs.write(f"+length{chain}={length} +invert{chain}={parity}\n")
    print(f"trace: {len(rows)} chains hold all {len(scan_flops)} scan flip-flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
