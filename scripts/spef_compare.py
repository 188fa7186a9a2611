#!/usr/bin/env python3
"""Capacitance and resistance of two SPEF files of one layout, in total, by group of nets and net by net."""

import argparse
import re
import statistics
import sys


def read_spef(path):
    names = {}
    nets = {}
    c_scale = {"PF": 1e3, "FF": 1.0}
    r_scale = {"OHM": 1.0, "KOHM": 1e3}
    cap_unit = 1e3
    res_unit = 1.0
    name = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                _, value, unit = line.split()
                cap_unit = float(value) * c_scale[unit.upper()]
            elif line.startswith("*R_UNIT"):
                _, value, unit = line.split()
                res_unit = float(value) * r_scale[unit.upper()]
            elif line.startswith("*D_NET"):
                _, index, total = line.split()[:3]
                name = names.get(index, index).replace("\\", "")
                nets[name] = {"cap": float(total) * cap_unit, "ground": 0.0, "coupling": 0.0, "res": 0.0, "segments": 0}
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                name = section = None
            elif line.startswith("*CONN"):
                section = None
            elif line.startswith("*") and name is None and re.match(r"^\*\d+ ", line):
                index, real = line.split(None, 1)
                names[index] = real.strip()
            elif section and line.strip():
                fields = line.split()
                if section == "cap":
                    if len(fields) == 3:
                        nets[name]["ground"] += float(fields[2]) * cap_unit
                    else:
                        nets[name]["coupling"] += float(fields[3]) * cap_unit
                else:
                    nets[name]["res"] += float(fields[3]) * res_unit
                    nets[name]["segments"] += 1
    return nets


def read_def_classes(path):
    """Net name to (clock, uses TopMetal1) from the NETS section of a DEF."""
    classes = {}
    inside = False
    name = None
    clock = top = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                clock = top = False
            if name is None:
                continue
            if "USE CLOCK" in stripped:
                clock = True
            if re.search(r"\bTopMetal1\b", stripped):
                top = True
            if stripped.endswith(";"):
                classes[name] = (clock, top)
                name = None
    return classes


def percent(new, old):
    return 100.0 * (new - old) / old if old else float("nan")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", help="the flow's SPEF")
    parser.add_argument("reference", help="sign-off's SPEF of the same layout")
    parser.add_argument("--def", dest="def_file", help="the layout's DEF, to group nets by clock and TopMetal1")
    parser.add_argument("--tolerance", type=float, default=1.0, help="per-net agreement bound in percent")
    parser.add_argument("--worst", type=int, default=10, help="nets listed with the largest differences")
    args = parser.parse_args()

    flow = read_spef(args.flow)
    reference = read_spef(args.reference)
    common = sorted(set(flow) & set(reference))
    only_flow = len(set(flow) - set(reference))
    only_reference = len(set(reference) - set(flow))
    print(f"nets: {len(flow)} in the flow's, {len(reference)} in the reference, {len(common)} in both, "
          f"{only_flow} only in the flow's, {only_reference} only in the reference")

    groups = {"every net": common}
    if args.def_file:
        classes = read_def_classes(args.def_file)
        for label, wanted in (("signal nets below TopMetal1", (False, False)),
                              ("clock nets below TopMetal1", (True, False)),
                              ("signal nets on TopMetal1", (False, True)),
                              ("clock nets on TopMetal1", (True, True))):
            groups[label] = [net for net in common if classes.get(net, (False, False)) == wanted]

    print(f"{'group':32s} {'nets':>6s} {'C flow pF':>10s} {'C ref pF':>10s} {'dC':>7s} "
          f"{'Cc flow':>9s} {'Cc ref':>9s} {'R flow kOhm':>12s} {'R ref kOhm':>11s} {'dR':>7s}")
    for label, nets in groups.items():
        if not nets:
            continue
        cap_flow = sum(flow[net]["cap"] for net in nets) / 1e3
        cap_ref = sum(reference[net]["cap"] for net in nets) / 1e3
        coupling_flow = sum(flow[net]["coupling"] for net in nets) / 1e3
        coupling_ref = sum(reference[net]["coupling"] for net in nets) / 1e3
        res_flow = sum(flow[net]["res"] for net in nets) / 1e3
        res_ref = sum(reference[net]["res"] for net in nets) / 1e3
        print(f"{label:32s} {len(nets):6d} {cap_flow:10.3f} {cap_ref:10.3f} {percent(cap_flow, cap_ref):+6.2f}% "
              f"{coupling_flow:9.3f} {coupling_ref:9.3f} {res_flow:12.2f} {res_ref:11.2f} {percent(res_flow, res_ref):+6.2f}%")

    # Net by net, over nets of at least 1 fF in the reference
    measured = [net for net in common if reference[net]["cap"] >= 1.0]
    cap_diffs = [percent(flow[net]["cap"], reference[net]["cap"]) for net in measured]
    res_measured = [net for net in measured if reference[net]["res"] > 0]
    res_diffs = [percent(flow[net]["res"], reference[net]["res"]) for net in res_measured]
    within = sum(abs(diff) <= args.tolerance for diff in cap_diffs)
    print(f"per net, {len(measured)} nets of 1 fF or more: capacitance median {statistics.median(cap_diffs):+.2f}%, "
          f"within {args.tolerance:g}% {within} ({100.0 * within / len(measured):.1f}%)")
    if res_diffs:
        within_res = sum(abs(diff) <= args.tolerance for diff in res_diffs)
        print(f"per net, {len(res_measured)} nets with resistance: resistance median {statistics.median(res_diffs):+.2f}%, "
              f"within {args.tolerance:g}% {within_res} ({100.0 * within_res / len(res_measured):.1f}%)")
    for bound in (0.1, 1.0, 5.0):
        count = sum(abs(diff) <= bound for diff in cap_diffs)
        print(f"  capacitance within {bound:g}%: {count} ({100.0 * count / len(measured):.1f}%)")

    worst = sorted(measured, key=lambda net: -abs(flow[net]["cap"] - reference[net]["cap"]))[:args.worst]
    for net in worst:
        print(f"  {net}: {flow[net]['cap']:.2f} fF against {reference[net]['cap']:.2f} fF "
              f"({percent(flow[net]['cap'], reference[net]['cap']):+.1f}%), "
              f"R {flow[net]['res']:.1f} against {reference[net]['res']:.1f} Ohm")
    return 0


if __name__ == "__main__":
    sys.exit(main())
