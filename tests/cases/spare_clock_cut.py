#!/usr/bin/env python3
"""A copy of a DEF whose first spare flop on a clock net is taken off it.

Usage: spare_clock_cut.py DEF OUT_DEF
"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from spare_leaves import clock_nets, read_def  # noqa: E402

source, target = sys.argv[1:3]
_, nets = read_def(source)
clocks = clock_nets(nets)
flops = sorted((name for name in clocks if re.match(r"^spare_\d+_flop_\d+$", name)), key=lambda name: int(name.split("_")[1]))
if not flops:
    sys.exit(f"no spare flop on a net in {source}")
flop, net = flops[0], clocks[flops[0]]

text = open(source).read()
section = re.search(r"^NETS \d+ ;\n.*?^END NETS", text, re.M | re.S)
statement = re.search(rf"^\s*- {re.escape(net)} .*?;$", section.group(0), re.M | re.S)
pin = re.compile(rf"\( {re.escape(flop)} CLK \)\s*")
if not pin.search(statement.group(0)):
    sys.exit(f"{flop} CLK not found on {net} in {source}")
start = section.start() + statement.start()
end = section.start() + statement.end()
with open(target, "w") as file:
    file.write(text[:start] + pin.sub("", statement.group(0), count=1) + text[end:])
print(f"spare_clock_cut: {flop} taken off {net}")
