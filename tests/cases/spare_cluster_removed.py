#!/usr/bin/env python3
"""A copy of a DEF without the spare cluster that is nearest to the most registers.

Usage: spare_cluster_removed.py DEF REPORT OUT_DEF (REPORT as the spare distance check writes it)
"""

import re
import sys

source, report, target = sys.argv[1:4]
rows = [line.split("\t") for line in open(report) if line.strip() and not line.startswith("#")]
cluster = max(rows, key=lambda row: int(row[4]))[0]

text = open(source).read()
section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
entries = [entry for entry in re.split(r"(?<=;)\n", section.group(2)) if entry.strip()]
kept = [entry for entry in entries if not re.match(rf"\s*- {cluster}_\S+ ", entry)]
if len(kept) == len(entries):
    sys.exit(f"no component of {cluster} in {source}")
body = f"COMPONENTS {len(kept)} ;\n" + "\n".join(kept) + "\n"
with open(target, "w") as file:
    file.write(text[:section.start()] + body + text[section.start(2) + len(section.group(2)):])
print(f"spare_cluster_removed: {cluster} left out, {len(entries) - len(kept)} cells")
