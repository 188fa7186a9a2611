#!/usr/bin/env python3
"""Free clock leaves near the spare cell clusters of a layout with its clock tree.

Usage: spare_leaves.py LEVEL DEF REPORT LIMIT_UM

A metal change clocks a spare flop from a leaf net of the clock tree that has fewer than eight
sinks and sits behind no clock gate. The tree is walked from the clk port through buffers and
inverters, and a leaf net is one that reaches a register, an SRAM or a block. REPORT gets a row for
each spare cluster with its nearest free leaf. Exits 1 if a cluster has none within LIMIT_UM.
"""

import math
import re
import sys

FANOUT = 8
SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
COMPONENT = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)")
PIN = re.compile(r"\( (\S+) (\S+) \)")


def fail(message):
    print(f"spare-leaves: FAIL {message}")
    sys.exit(1)


def read_def(path):
    units = 1000.0
    components = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
                section = words[0]
                continue
            elif words[0] == "END":
                section = None
                continue
            if section not in ("COMPONENTS", "NETS"):
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text = statement.strip()
            statement = ""
            if section == "COMPONENTS":
                found = COMPONENT.match(text)
                if found:
                    name, master, x, y = found.groups()
                    components[name.replace("\\", "")] = (master, float(x) / units, float(y) / units)
            elif text.startswith("- "):
                name = text.split()[1]
                head = text.split(" + ")[0]
                nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in PIN.findall(head)]
    return components, nets


def main():
    if len(sys.argv) != 5:
        fail("usage: spare_leaves.py LEVEL DEF REPORT LIMIT_UM")
    level, def_path, report_path, limit = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    components, nets = read_def(def_path)

    # Driver and sinks of every net, and the net on each output pin
    output_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst != "PIN" and pin in ("X", "Y", "GCLK"):
                output_net[inst] = net
    if "clk" not in nets:
        fail(f"{def_path} has no clk net")

    # Walk the tree from the port, through buffers and inverters only
    free_leaves = []
    leaves = 0
    queue = ["clk"]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        sinks = [(inst, pin) for inst, pin in nets[net] if inst != "PIN" and pin not in ("X", "Y", "GCLK")]
        leaf = False
        for inst, pin in sinks:
            master = components.get(inst, ("", 0, 0))[0]
            if re.match(r"sg13g2_(buf|inv)_", master) and inst in output_net and pin == "A":
                queue.append(output_net[inst])
            elif "lgcp" not in master and not inst.startswith("antenna"):
                leaf = True
        if leaf:
            leaves += 1
            driver = [inst for inst, pin in nets[net] if pin in ("X", "Y")]
            if len(sinks) < FANOUT and driver and driver[0] in components:
                free_leaves.append((net, len(sinks), components[driver[0]][1], components[driver[0]][2]))

    # Spare clusters and their nearest free leaf
    clusters = {}
    for name, (master, x, y) in components.items():
        found = SPARE.match(name)
        if found:
            clusters.setdefault(int(found.group(1)), []).append((x, y))
    if not clusters:
        fail(f"{def_path} has no spare cells")
    if not free_leaves:
        fail(f"{def_path} has no leaf net with fewer than {FANOUT} sinks behind no gate")

    worst = 0.0
    misses = 0
    with open(report_path, "w") as report:
        report.write("cluster\tx_um\ty_um\tleaf_net\tsinks\tdistance_um\n")
        for cluster in sorted(clusters):
            cells = clusters[cluster]
            x = sum(cell[0] for cell in cells) / len(cells)
            y = sum(cell[1] for cell in cells) / len(cells)
            net, sinks, leaf_x, leaf_y = min(free_leaves, key=lambda leaf: math.hypot(leaf[2] - x, leaf[3] - y))
            distance = math.hypot(leaf_x - x, leaf_y - y)
            worst = max(worst, distance)
            if distance > limit:
                misses += 1
            report.write(f"{cluster}\t{x:.1f}\t{y:.1f}\t{net}\t{sinks}\t{distance:.1f}\n")

    print(f"spare-leaves: {level}: {len(clusters)} clusters, {leaves} leaf nets behind no gate, "
          f"{len(free_leaves)} of them with fewer than {FANOUT} sinks, farthest cluster {worst:.1f} um from one")
    if misses:
        fail(f"{misses} clusters farther than {limit:g} um from a free leaf")


if __name__ == "__main__":
    main()
