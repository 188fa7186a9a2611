#!/usr/bin/env python3
"""A copy of a DEF whose spare flop in one cluster is taken off its clock net.

Usage: spare_clock_cut.py DEF OUT_DEF

The cluster is the one left farthest from a free leaf of the ungated tree once its flop is cut.
"""

import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from spare_leaves import FANOUT, clock_nets, middle, read_def, spare_clusters, ungated_tree  # noqa: E402

source, target = sys.argv[1:3]
components, nets = read_def(source)
_, leaves = ungated_tree(components, nets)
clocks = clock_nets(nets)

worst = None
for cluster, cells in spare_clusters(components).items():
    flops = [name for name, kind, _, _ in cells if kind == "flop" and name in clocks]
    if not flops:
        continue
    x, y = middle([(cell_x, cell_y) for _, kind, cell_x, cell_y in cells if kind != "flop"])
    cut_net = clocks[flops[0]]
    nearest = math.inf
    for net, sinks, leaf_x, leaf_y in leaves:
        left = sinks - 1 if net == cut_net else sinks
        if leaf_x is None or left == 0 or left >= FANOUT:
            continue
        nearest = min(nearest, math.hypot(leaf_x - x, leaf_y - y))
    if worst is None or nearest > worst[0]:
        worst = (nearest, flops[0], cut_net)
if worst is None:
    sys.exit(f"no spare flop on a net in {source}")

nearest, flop, net = worst
text = open(source).read()
pin = re.compile(rf"\( {re.escape(flop)} CLK \)\s*")
section = re.search(r"^NETS \d+ ;\n.*?^END NETS", text, re.M | re.S)
statement = re.search(rf"^\s*- {re.escape(net)} .*?;$", section.group(0), re.M | re.S)
if not pin.search(statement.group(0)):
    sys.exit(f"{flop} CLK not found on {net} in {source}")
start = section.start() + statement.start()
end = section.start() + statement.end()
with open(target, "w") as file:
    file.write(text[:start] + pin.sub("", statement.group(0), count=1) + text[end:])
print(f"spare_clock_cut: {flop} taken off {net}, next free leaf {nearest:.1f} um from its cluster")
