#!/usr/bin/env python3
"""A copy of a partition netlist with one flop of chain 2 taken out of its chain.

Usage: scan_flop_bypassed.py TABLE NETLIST OUT (TABLE as the scan chain check writes it)

The flop after it takes its scan data from the flop before it, and its own SCD is tied low.
"""

import re
import sys

CHAIN = "2"
POSITION = 100

table, source, target = sys.argv[1:4]
flops = {int(fields[1]): fields[2] for fields in (line.rstrip("\n").split("\t") for line in open(table)) if fields[0] == CHAIN}
before, flop, after = flops[POSITION - 1], flops[POSITION], flops[POSITION + 1]
text = open(source).read()


def statement(name):
    reference = "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name
    found = re.search(r"\s" + re.escape(reference) + r"\s*\(", text)
    if not found:
        sys.exit(f"no instance {name} in {source}")
    return found.start(), text.index(";", found.start())


def pin(name, pin_name):
    start, end = statement(name)
    found = re.search(r"\." + pin_name + r"\((\\\S+ |[^)]*)\)", text[start:end])
    if not found:
        sys.exit(f"{name} has no {pin_name} in {source}")
    return start + found.start(1), start + found.end(1), found.group(1)


_, _, data = pin(before, "Q")
for name, net in ((after, data), (flop, "1'b0")):
    start, end, _ = pin(name, "SCD")
    text = text[:start] + net + text[end:]
open(target, "w").write(text)
print(f"scan_flop_bypassed: {flop} taken out of chain {CHAIN}, {after} takes {data.strip()}")
