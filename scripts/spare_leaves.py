#!/usr/bin/env python3
"""Spare flops of a layout with its clock tree, each on the ungated tree within its cluster.

Usage: spare_leaves.py LEVEL DEF REPORT

The tree is walked from the clk port through buffers and inverters, and a leaf net is one that
reaches a register, an SRAM or a block. A spare flop is on the ungated tree when its clock pin is
on one of the walked nets, and within its cluster when it lies no farther from the middle of the
cluster's other cells than the farthest of them. A spare flop that a metal change put to use, one
with a pin on a net other than its cluster's tie nets and its clock, must stay on the tree too.
REPORT gets a row for each cluster, with the nearest leaf net that has fewer than eight sinks,
where a change that needs a second register could take its clock. Exits 1 if a spare flop is off
the tree or outside its cluster.
"""

import math
import re
import sys

FANOUT = 8
SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
TIE = re.compile(r"^spare_\d+_low_\d+$")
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


def ungated_tree(components, nets):
    """Nets of the tree behind no gate, and its leaf nets as (net, sinks, driver x, driver y)."""
    output_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst != "PIN" and pin in ("X", "Y", "GCLK"):
                output_net[inst] = net

    leaves = []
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
            driver = [inst for inst, pin in nets[net] if pin in ("X", "Y")]
            if driver and driver[0] in components:
                leaves.append((net, len(sinks), components[driver[0]][1], components[driver[0]][2]))
            else:
                leaves.append((net, len(sinks), None, None))
    return seen, leaves


def spare_clusters(components):
    clusters = {}
    for name, (master, x, y) in components.items():
        found = SPARE.match(name)
        if found:
            clusters.setdefault(int(found.group(1)), []).append((name, found.group(2), x, y))
    return clusters


def clock_nets(nets):
    """The net on each spare flop's clock pin."""
    clocks = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if pin == "CLK" and inst.startswith("spare_"):
                clocks[inst] = net
    return clocks


def used_spares(nets):
    """Spare cells with a pin on a net other than their cluster's tie nets and a flop's clock."""
    used = set()
    for net, pins in nets.items():
        if TIE.match(net):
            continue
        for inst, pin in pins:
            found = SPARE.match(inst)
            if found and found.group(2) != "low" and not (found.group(2) == "flop" and pin == "CLK"):
                used.add(inst)
    return used


def middle(points):
    return sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points)


def main():
    if len(sys.argv) != 4:
        fail("usage: spare_leaves.py LEVEL DEF REPORT")
    level, def_path, report_path = sys.argv[1:4]
    components, nets = read_def(def_path)
    if "clk" not in nets:
        fail(f"{def_path} has no clk net")
    tree, leaves = ungated_tree(components, nets)
    free_leaves = [leaf for leaf in leaves if leaf[1] < FANOUT and leaf[2] is not None]
    clusters = spare_clusters(components)
    if not clusters:
        fail(f"{def_path} has no spare cells")
    clocks = clock_nets(nets)
    used = used_spares(nets)

    flops = 0
    on_tree = 0
    off_tree = []
    outside = []
    in_use = []
    farthest_leaf = 0.0
    rows = []
    for cluster in sorted(clusters):
        cells = clusters[cluster]
        others = [(x, y) for name, kind, x, y in cells if kind != "flop"]
        x, y = middle(others)
        extent = max(math.hypot(cell[0] - x, cell[1] - y) for cell in others)

        if free_leaves:
            leaf_net, sinks, leaf_x, leaf_y = min(free_leaves, key=lambda leaf: math.hypot(leaf[2] - x, leaf[3] - y))
            leaf_distance = math.hypot(leaf_x - x, leaf_y - y)
            farthest_leaf = max(farthest_leaf, leaf_distance)
        else:
            leaf_net, sinks, leaf_distance = "-", 0, math.inf

        cluster_flops = [(name, flop_x, flop_y) for name, kind, flop_x, flop_y in cells if kind == "flop"]
        if not cluster_flops:
            fail(f"cluster {cluster} has no spare flop")
        for name, flop_x, flop_y in cluster_flops:
            flops += 1
            net = clocks.get(name, "-")
            distance = math.hypot(flop_x - x, flop_y - y)
            label = f"{name} (in use)" if name in used else name
            if name in used:
                in_use.append(f"{name} on {net}")
            if net in tree:
                on_tree += 1
            else:
                off_tree.append(label)
            if distance > extent:
                outside.append(f"{label} {distance:.2f} um from the middle, its cluster {extent:.2f} um")
            rows.append(f"{cluster}\t{x:.1f}\t{y:.1f}\t{name}\t{net}\t{'yes' if net in tree else 'no'}\t"
                        f"{'yes' if name in used else 'no'}\t{distance:.1f}\t{extent:.1f}\t{leaf_net}\t{sinks}\t{leaf_distance:.1f}\n")

    with open(report_path, "w") as report:
        report.write("cluster\tx_um\ty_um\tspare_flop\tclock_net\tungated\tin_use\tflop_um\tcluster_um\tfree_leaf_net\tleaf_sinks\tleaf_um\n")
        report.writelines(rows)

    print(f"spare-leaves: {level}: {on_tree} of {flops} spare flops on the ungated tree, {flops - len(outside)} within their "
          f"cluster, in {len(clusters)} clusters")
    print(f"spare-leaves: {level}: {len(leaves)} leaf nets behind no gate, {len(free_leaves)} of them with fewer than {FANOUT} "
          f"sinks, farthest cluster {farthest_leaf:.1f} um from one")
    if in_use:
        print(f"spare-leaves: {level}: in use: {', '.join(in_use)}")
    if off_tree:
        fail(f"{len(off_tree)} spare flops off the ungated tree: {', '.join(off_tree)}")
    if outside:
        fail(f"{len(outside)} spare flops outside their cluster: {'; '.join(outside)}")


if __name__ == "__main__":
    main()
