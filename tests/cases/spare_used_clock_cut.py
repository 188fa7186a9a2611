#!/usr/bin/env python3
"""A copy of a DEF whose spare flops in use are taken off their clock nets.

Usage: spare_used_clock_cut.py DEF OUT_DEF
"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from spare_leaves import SPARE, clock_nets, read_def, used_spares  # noqa: E402

source, target = sys.argv[1:3]
_, nets = read_def(source)
clocks = clock_nets(nets)
flops = sorted(name for name in used_spares(nets) if SPARE.match(name).group(2) == "flop" and name in clocks)
if not flops:
    sys.exit(f"no spare flop in use on a clock net in {source}")

text = open(source).read()
for flop in flops:
    section = re.search(r"^NETS \d+ ;\n.*?^END NETS", text, re.M | re.S)
    statement = re.search(rf"^\s*- {re.escape(clocks[flop])} .*?;$", section.group(0), re.M | re.S)
    start = section.start() + statement.start()
    end = section.start() + statement.end()
    text = text[:start] + re.sub(rf"\( {re.escape(flop)} CLK \)\s*", "", statement.group(0), count=1) + text[end:]
    print(f"spare_used_clock_cut: {flop} taken off {clocks[flop]}")
with open(target, "w") as file:
    file.write(text)
