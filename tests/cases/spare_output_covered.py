#!/usr/bin/env python3
"""A copy of a routed DEF with a Metal2 wire of a clock net laid over the first spare output pin
that spare_outputs.tcl found clear.

Usage: spare_output_covered.py DEF REPORT OUT_DEF
"""

import re
import sys

source, report, target = sys.argv[1:4]
rows = [line.rstrip("\n").split("\t") for line in open(report)][1:]
clear = [row for row in rows if row[4] == "-"]
if not clear:
    sys.exit(f"no clear spare output in {report}")
pin, _, x_um, y_um, _ = clear[0]

text = open(source).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
x, y = round(float(x_um) * units), round(float(y_um) * units)
section = re.search(r"^NETS \d+ ;\n.*?^END NETS", text, re.M | re.S)
statement = re.search(r"^\s*- (\S+) [^;]*?\+ USE CLOCK[^;]*?\+ ROUTED [^;]*;$", section.group(0), re.M | re.S)
if not statement:
    sys.exit(f"no routed clock net in {source}")
wire = f"+ ROUTED Metal2 ( {x} {y - units} ) ( {x} {y + units} )\n      NEW "
start = section.start() + statement.start()
end = section.start() + statement.end()
with open(target, "w") as file:
    file.write(text[:start] + statement.group(0).replace("+ ROUTED ", wire, 1) + text[end:])
print(f"spare_output_covered: a Metal2 wire of {statement.group(1)} laid over {pin} at ({x_um}, {y_um}) um")
