#!/usr/bin/env python3
"""Supply sources of the top: the ends of its TopMetal2 straps at the west and east core edges.

Usage: power_sources.py FINAL.def

Prints the sources.VDD and sources.VSS lists of a sign-off configuration's [power] table. A strap
that reaches the west or the east edge of the core is fed at that end, half its width inside.
"""
import re
import sys


def main(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    core = [int(value) for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section is None:
        sys.exit(f"power_sources: no SPECIALNETS in {path}")
    edges = set()
    sources = {}
    for net in section.group(1).split(";"):
        name = re.match(r"\s*- (\S+)", net)
        if name is None:
            continue
        points = sources.setdefault(name.group(1), [])
        for width, x1, y1, x2, y2 in re.findall(
                r"TopMetal2 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", net):
            width, x1, y1, x2, y2 = (int(value) for value in (width, x1, y1, x2, y2))
            if y1 != y2:
                continue
            west, east = min(x1, x2), max(x1, x2)
            edges.update((west, east))
            points.append((west, east, y1, width))
    west_edge, east_edge = min(edges), max(edges)
    for net in ("VDD", "VSS"):
        found = []
        for west, east, y, width in sources.get(net, []):
            if west == west_edge:
                found.append(((west + width / 2) / units, y / units))
            if east == east_edge:
                found.append(((east - width / 2) / units, y / units))
        if not found:
            sys.exit(f"power_sources: no TopMetal2 strap of {net} reaches the west or east edge")
        found = sorted(set(found))
        entries = [f'["TopMetal2", {x:.2f}, {y:.2f}]' for x, y in found]
        lines = [", ".join(entries[i:i + 3]) for i in range(0, len(entries), 3)]
        print(f"sources.{net} = [\n    " + ",\n    ".join(lines) + ",\n]")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
