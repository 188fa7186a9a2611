#!/usr/bin/env python3
"""Scan chains traced in a level's netlist, against the stitching reports and the recorded changes.

Usage: scan_chains.py LEVEL TABLE PARTITION_NETLIST PARTITION_REPORT [TOP_NETLIST TOP_REPORT] [--changes FILE]

Each chain is followed from its scan_in port through the SCD pins of the scan flops to a scan_out
port, through the buffers, inverters and delay cells that the flow put in its path and, at the top,
through each partition instance along the partition's own chain. A chain must end at the scan_out
port of its own number, with no fork, loop or open end. Its length must be the stitching report's
plus the flops that the changes file adds to it, each found right behind the flop it names, and
its ends must be the report's. TABLE gets the flops of every chain in order. The chain lengths go
to standard output as the scan shift benches' plusargs. Exits 1 on any difference.
"""

import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^sg13g2_sdfrbp")
PASSING = re.compile(r"^sg13g2_(buf|inv|dlygate)")
INVERTING = re.compile(r"^sg13g2_inv")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:]")
REPORT_LINE = re.compile(r"^scan: chain (\d+) \((\S+)\) has (\d+) flops, from (\S+) to (\S+)$")
PARTITIONS = 4
PARTITION_CHAINS = 4

problems = []


def problem(text):
    problems.append(text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    """One flat module: its ports, and every instance's pins as bit nets."""

    def __init__(self, path, modules=None):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.modules = modules or {}
        self.widths = {}
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.sinks = defaultdict(list)
        self.parse()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def expect(self, token):
        found = self.next()
        if found != token:
            raise SystemExit(f"scan-chains: expected '{token}', found '{found}'")

    def range(self):
        if self.peek() != "[":
            return None
        self.next()
        high = int(self.next())
        self.expect(":")
        low = int(self.next())
        self.expect("]")
        return high, low

    def bits(self, name, span):
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        """The bit nets of a connection, most significant first."""
        token = self.next()
        if token == "{":
            nets = []
            while True:
                nets += self.expression()
                if self.next() == "}":
                    return nets
        if token == ")":
            self.position -= 1
            return []
        if "'" in token:
            return [None] * int(token.split("'")[0])
        if token.startswith("\\"):
            return [token]
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            if self.peek() == ":":
                self.next()
                low = int(self.next())
                self.expect("]")
                return self.bits(token, (high, low))
            self.expect("]")
            return [f"{token}[{high}]"]
        return self.bits(token, self.widths.get(token))

    def parse(self):
        self.expect("module")
        self.name = self.next()
        while self.next() != ";":
            pass
        while True:
            token = self.next()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                span = self.range()
                while True:
                    name = self.next()
                    self.widths[name] = span
                    if token != "wire":
                        self.ports[name] = (token, span)
                    if self.next() == ";":
                        break
                continue
            if token == "assign":
                raise SystemExit(f"scan-chains: {self.name} has an assign, which the trace does not follow")
            self.instance(token)

    def instance(self, cell):
        name = name_of(self.next())
        self.cells[name] = cell
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.next()
            self.expect("(")
            nets = self.expression()
            self.expect(")")
            if cell in self.modules:
                span = self.modules[cell].ports[pin][1]
                names = self.bits(pin, span)
                if len(names) != len(nets):
                    raise SystemExit(f"scan-chains: {name}.{pin} has {len(nets)} bits, {len(names)} expected")
            elif len(nets) == 1:
                names = [pin]
            else:
                names = self.bits(pin, (len(nets) - 1, 0))
            for bit, net in zip(names, nets):
                if net is not None:
                    pins[bit] = net
                    self.sinks[net].append((name, bit))
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        self.pins[name] = pins


def read_report(path):
    chains = {}
    for line in open(path):
        if not line.startswith("scan:"):
            continue
        found = REPORT_LINE.match(line.strip())
        if not found:
            raise SystemExit(f"scan-chains: {path}: unparsed line: {line.strip()}")
        chain, _, flops, first, last = found.groups()
        chains[int(chain)] = (int(flops), first.replace("\\", ""), last.replace("\\", ""))
    if not chains:
        raise SystemExit(f"scan-chains: {path}: no chain reported")
    return chains


def read_changes(path):
    changes = defaultdict(list)
    if path is None:
        return changes
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "level":
            continue
        if len(fields) != 4:
            raise SystemExit(f"scan-chains: {path}: unparsed line: {line.strip()}")
        level, chain, flop, after = fields
        changes[(level, int(chain))].append((flop, after))
    return changes


def next_stop(netlist, net, segments):
    """The one scan element that a net reaches through passing cells, and the inversions on the way."""
    stops = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, inversions = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in netlist.sinks.get(net, []):
            cell = netlist.cells[inst]
            if SCAN_FLOP.match(cell) and pin == "SCD":
                stops.append(("flop", inst, inversions))
            elif cell in segments and pin.startswith("scan_in["):
                stops.append(("segment", (inst, pin), inversions))
            elif PASSING.match(cell) and pin == "A":
                output = netlist.pins[inst].get("Y" if INVERTING.match(cell) else "X")
                if output is not None:
                    queue.append((output, inversions + bool(INVERTING.match(cell))))
        if net.startswith("scan_out[") and net.split("[")[0] in netlist.ports:
            stops.append(("port", net, inversions))
    return stops


def trace(netlist, chain, segments):
    """Flops of one chain in order (a partition segment as its instance and chain), and where it ends."""
    net = f"scan_in[{chain}]"
    elements = []
    visited = set()
    inverted = 0
    while True:
        stops = next_stop(netlist, net, segments)
        if len(stops) != 1:
            where = f"after {elements[-1][1] if elements else 'scan_in'}"
            kinds = ", ".join(f"{kind} {name}" for kind, name, _ in stops) or "nothing"
            problem(f"{netlist.name} chain {chain}: {where} reaches {kinds}")
            return elements, None, inverted
        kind, name, inversions = stops[0]
        inverted += inversions
        if kind == "port":
            return elements, name, inverted
        if name in visited:
            problem(f"{netlist.name} chain {chain}: loops back to {name}")
            return elements, None, inverted
        visited.add(name)
        if kind == "flop":
            elements.append(("flop", name))
            net = netlist.pins[name].get("Q")
        else:
            inst, pin = name
            index = int(pin[len("scan_in["):-1])
            flops, end = segments[netlist.cells[inst]][index]
            elements.append(("segment", f"{inst}/{index}", flops))
            net = netlist.pins[inst].get(f"scan_out[{end}]")
        if net is None:
            problem(f"{netlist.name} chain {chain}: {elements[-1][1]} drives no net")
            return elements, None, inverted


def length_of(elements):
    return sum(1 if element[0] == "flop" else element[2] for element in elements)


def check_level(level, netlist, report, changes, segments, expected_segments):
    if "scan_in" not in netlist.ports:
        raise SystemExit(f"scan-chains: {netlist.name} has no scan_in port")
    chains = len(netlist.bits("scan_in", netlist.ports["scan_in"][1]))
    traced = {}
    for chain in range(chains):
        elements, end, inverted = trace(netlist, chain, segments)
        traced[chain] = elements
        if end is None:
            continue
        if end != f"scan_out[{chain}]":
            problem(f"{level} chain {chain}: ends at {end}")
        if inverted % 2:
            problem(f"{level} chain {chain}: {inverted} inversions on the way")

    flops = [element[1] for elements in traced.values() for element in elements if element[0] == "flop"]
    if len(flops) != len(set(flops)):
        problem(f"{level}: a flop lies on two chains")

    lengths = {}
    for chain, elements in traced.items():
        length = length_of(elements)
        lengths[chain] = length
        names = [element[1] for element in elements]
        added = changes.get((level, chain), [])
        for flop, after in added:
            if flop not in names:
                problem(f"{level} chain {chain}: {flop} is not on the chain")
            elif names.index(flop) == 0 or names[names.index(flop) - 1] != after:
                problem(f"{level} chain {chain}: {flop} does not follow {after}")
        if chain in report:
            flops_reported, first, last = report[chain]
            expected = flops_reported + len(added)
            if elements and (names[0] != first or names[-1] != last):
                problem(f"{level} chain {chain}: runs from {names[0]} to {names[-1]}, reported from {first} to {last}")
            how = f"{flops_reported} reported" + (f" and {len(added)} added" if added else "")
        elif chain in expected_segments:
            instance, index, expected = expected_segments[chain]
            if names != [f"{instance}/{index}"]:
                problem(f"{level} chain {chain}: runs through {' '.join(names) or 'nothing'}, {instance} chain {index} expected")
            how = f"{instance} chain {index}"
        else:
            problem(f"{level} chain {chain}: not in the stitching report")
            continue
        if length != expected:
            problem(f"{level} chain {chain}: {length} flops traced, {expected} expected ({how})")
        print(f"scan-chains: {level} chain {chain}: {length} flops traced, {expected} expected ({how})", file=sys.stderr)
    for level_chain in changes:
        if level_chain[0] == level and level_chain[1] not in traced:
            problem(f"{level}: changes name chain {level_chain[1]}, which the netlist lacks")
    return traced, lengths


def main():
    arguments = sys.argv[1:]
    changes_path = None
    if "--changes" in arguments:
        index = arguments.index("--changes")
        changes_path = arguments[index + 1]
        del arguments[index:index + 2]
    if len(arguments) not in (4, 6):
        print(__doc__, file=sys.stderr)
        sys.exit(2)
    level, table_path, partition_path, partition_report_path = arguments[:4]
    changes = read_changes(changes_path)

    partition = Netlist(partition_path)
    partition_report = read_report(partition_report_path)
    traced, lengths = check_level("teq_partition", partition, partition_report, changes, {}, {})
    segments = {"teq_partition": {chain: (lengths[chain], chain) for chain in lengths}}

    if level == "teq_top":
        top = Netlist(arguments[4], {"teq_partition": partition})
        top_report = read_report(arguments[5])
        # Chain q of partition instance p is chain p * 4 + q of the top
        expected_segments = {instance * PARTITION_CHAINS + chain: (f"u_part{instance}", chain, lengths[chain])
                             for instance in range(PARTITIONS) for chain in lengths}
        traced, lengths = check_level("teq_top", top, top_report, changes, segments, expected_segments)
    elif level != "teq_partition":
        raise SystemExit(f"scan-chains: unknown level {level}")

    with open(table_path, "w") as table:
        table.write("chain\tposition\telement\tflops\n")
        for chain, elements in traced.items():
            for position, element in enumerate(elements):
                table.write(f"{chain}\t{position}\t{element[1]}\t{1 if element[0] == 'flop' else element[2]}\n")

    if problems:
        for text in problems:
            print(f"scan-chains: FAIL {text}", file=sys.stderr)
        sys.exit(1)
    for chain in sorted(lengths):
        print(f"+length{chain}={lengths[chain]}")


if __name__ == "__main__":
    main()
