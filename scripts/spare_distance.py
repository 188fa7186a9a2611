#!/usr/bin/env python3
"""Distance from every register of a placed level to its nearest spare cell cluster.

Usage: spare_distance.py LEVEL DEF REPORT LIMIT_UM LEF...

Clusters are the components named spare_N_KIND_INDEX, and a cluster's place is the middle of its
cells. Every cluster must hold the same mix of cells. REPORT gets a row for each cluster with the
registers it is nearest to. Exits 1 if a register lies farther than LIMIT_UM from every cluster.

A spare cell that a metal change put to use has a pin on a net other than its cluster's tie nets
and a flop's clock. It stays in its cluster's mix and place, since the change moved no cell, and a
spare flop in use is also counted among the registers. The cells in use are listed, with the
largest distance from a register to a cluster whose flop is still free.
"""

import collections
import math
import re
import sys

REGISTER = re.compile(r"^sg13g2_(s?dfrbp|dll|dlh)")
SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
HEAD = re.compile(r"^- (\S+) (\S+)(?: |$)")
PLACE = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
TIE = re.compile(r"^spare_\d+_low_\d+$")
PIN = re.compile(r"\( (\S+) (\S+) \)")


def fail(message):
    print(f"spare-distance: FAIL {message}")
    sys.exit(1)


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def read_components(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{path}: no UNITS line")
    dbu = int(units.group(1))
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path}: no COMPONENTS section")
    entries = [" ".join(entry.split()) for entry in section.group(2).split(";") if entry.strip()]
    if len(entries) != int(section.group(1)):
        fail(f"{path}: {len(entries)} components read, {section.group(1)} declared")
    components = []
    for entry in entries:
        head = HEAD.match(entry)
        if not head:
            fail(f"{path}: unparsed component: {entry}")
        place = PLACE.search(entry)
        if not place:
            fail(f"{path}: component not placed: {entry}")
        x, y = int(place.group(2)) / dbu, int(place.group(3)) / dbu
        components.append((head.group(1).replace("\\", ""), head.group(2), x, y, place.group(4)))
    return components


def used_spares(path):
    """Spare cells with a pin on a net other than their cluster's tie nets and a flop's clock."""
    text = open(path).read()
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        return set()
    used = set()
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-" or TIE.match(words[1]):
            continue
        for inst, pin in PIN.findall(entry.split(" + ")[0]):
            spare = SPARE.match(inst)
            if spare and not (spare.group(2) == "flop" and pin == "CLK"):
                used.add(inst)
    return used


def main():
    if len(sys.argv) < 6:
        print(__doc__)
        sys.exit(2)
    level, def_path, report_path, limit = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    sizes = read_sizes(sys.argv[5:])

    used = used_spares(def_path)
    free_flops = set()
    registers = []
    clusters = collections.defaultdict(list)
    for name, master, x, y, orientation in read_components(def_path):
        if master not in sizes:
            if SPARE.match(name) or REGISTER.match(master):
                fail(f"{def_path}: no LEF size for {master}")
            continue
        width, height = sizes[master]
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        centre = (x + width / 2, y + height / 2)
        spare = SPARE.match(name)
        if spare:
            clusters[int(spare.group(1))].append((spare.group(2), master, centre))
            if spare.group(2) == "flop" and name not in used:
                free_flops.add(int(spare.group(1)))
        if REGISTER.match(master) and (not spare or name in used):
            registers.append((name, centre))

    if not registers:
        fail(f"{def_path}: no register found")
    if not clusters:
        fail(f"{def_path}: no spare cluster found")

    mixes = collections.Counter(tuple(sorted((kind, master) for kind, master, _ in cells)) for cells in clusters.values())
    mix, _ = mixes.most_common(1)[0]
    for number, cells in sorted(clusters.items()):
        if tuple(sorted((kind, master) for kind, master, _ in cells)) != mix:
            fail(f"cluster spare_{number} does not hold the mix of the others")

    places = {}
    spread = 0.0
    for number, cells in clusters.items():
        x = sum(centre[0] for _, _, centre in cells) / len(cells)
        y = sum(centre[1] for _, _, centre in cells) / len(cells)
        places[number] = (x, y)
        spread = max(spread, max(math.dist((x, y), centre) for _, _, centre in cells))

    served = collections.Counter()
    largest = (-1.0, None, None)
    for name, centre in registers:
        number, distance = min(((n, math.dist(centre, place)) for n, place in places.items()), key=lambda item: item[1])
        served[number] += 1
        if distance > largest[0]:
            largest = (distance, name, number)

    with open(report_path, "w") as report:
        report.write("# cluster\tx_um\ty_um\tcells\tregisters_nearest\n")
        for number in sorted(places):
            x, y = places[number]
            report.write(f"spare_{number}\t{x:.1f}\t{y:.1f}\t{len(clusters[number])}\t{served[number]}\n")

    cells = sum(len(cells) for cells in clusters.values())
    distance, register, number = largest
    verdict = "pass" if distance <= limit else "FAIL"
    print(f"spare-distance: {level}: {len(clusters)} clusters of {len(mix)} cells, {cells} cells, {len(registers)} registers, "
          f"cluster spread {spread:.1f} um")
    print(f"spare-distance: {level}: largest distance {distance:.1f} um, from {register} to spare_{number}, limit {limit:.0f} um: {verdict}")
    if used:
        distance, register = max((min(math.dist(centre, places[number]) for number in free_flops), name) for name, centre in registers)
        print(f"spare-distance: {level}: {len(used)} spare cells in use ({', '.join(sorted(used))}); largest distance "
              f"to a cluster whose flop is free {distance:.1f} um, from {register}")
    sys.exit(0 if largest[0] <= limit else 1)


if __name__ == "__main__":
    main()
