#!/usr/bin/env python3
"""Power of a layout by kind, by unit and by register, from sign-off's power folder or the estimate's"""

import argparse
import csv
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

KINDS = ["clock", "sequential", "combinational", "macro"]
ENGINE_GROUPS = {"Clock": "clock", "Sequential": "sequential", "Combinational": "combinational", "Macro": "macro"}

# About half of what a register draws whose clock runs in every cycle
BUSY_REGISTER_W = 2.5e-6

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|sdfb|dfb|dl[hl])")
CLOCK_GATE = re.compile(r"^sg13g2_\w*lgcp")
SPARE = re.compile(r"^spare_\d+_")


def fail(message):
    print(f"power_table: {message}", file=sys.stderr)
    sys.exit(1)


class Folder:
    """Figures and instances of one power folder, powers in watts"""

    def __init__(self, path):
        self.path = Path(path)
        if (self.path / "report.json").is_file():
            self.source = "sign-off"
            report = json.loads((self.path / "report.json").read_text())
            power = report.get("checks", {}).get("power")
            if not power or power.get("status") != "pass":
                fail(f"{self.path}/report.json holds no passed power check")
            figures = report["figures"]
            self.kinds = {kind: figures[f"{kind}_power_mw"] / 1e3 for kind in KINDS}
            self.leakage = figures["leakage_power_mw"] / 1e3
            self.total = figures["power_mw"] / 1e3
            self.workload_ns = figures["workload_ns"]
            self.run = next((item["text"] for item in power["items"] if item["name"] == "total"), "")
            self.level = report["top"]
            instances = self.path / "power" / "instances.tsv"
        elif (self.path / "summary").is_file():
            self.source = "estimate"
            summary = dict(line.split(" ", 1) for line in (self.path / "summary").read_text().splitlines())
            groups = json.loads((self.path / "groups.json").read_text())
            self.kinds = {kind: groups[group]["total"] for group, kind in ENGINE_GROUPS.items()}
            self.leakage = groups["Total"]["leakage"]
            self.total = groups["Total"]["total"]
            self.workload_ns = float(summary["workload_ns"])
            self.run = f"{summary['layout']}, wires from {summary['wires']}, {summary['clocks']} clocks"
            self.level = summary["level"]
            instances = self.path / "instances.tsv"
        else:
            fail(f"{self.path} holds neither report.json nor summary")
        self.instances = read_instances(instances)


def read_instances(path):
    if not path.is_file():
        fail(f"missing {path}")
    rows = []
    with open(path, newline="") as file:
        reader = csv.DictReader(file, delimiter="\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if reader.fieldnames != expected:
            fail(f"{path}: columns {reader.fieldnames}, expected {expected}")
        for line, row in enumerate(reader, 2):
            try:
                rows.append((row["instance"], row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                             float(row["leakage_w"]), float(row["total_w"])))
            except (TypeError, ValueError):
                fail(f"{path}:{line}: unread row {row}")
    return rows


def read_clock_tree(path):
    """Clock cells, and the clock gate in front of each register, from the clock tree report"""
    buffers, gates, registers = set(), {}, {}
    counts = {}
    clock = None
    for line in Path(path).read_text().splitlines():
        words = line.replace("\\", "").split()
        if not words:
            continue
        if words[0] == "clock":
            clock = words[1]
            counts[clock] = {}
        elif line.startswith("  ") and len(words) == 2 and clock:
            counts[clock][words[0]] = words[1]
        elif words[0] == "buffer":
            buffers.add(words[2])
        elif words[0] == "gate":
            gates[words[2]] = int(words[4])
        elif words[0] == "register":
            registers[words[2]] = words[4]
    if not counts:
        fail(f"{path} names no clock")
    return buffers, gates, registers, counts


def read_macro_pins(path):
    """Transitions per ns and duty at each macro pin, where the estimate wrote them"""
    pins = defaultdict(dict)
    if not path.is_file():
        return pins
    with open(path, newline="") as file:
        for row in csv.DictReader(file, delimiter="\t"):
            try:
                pins[row["instance"]][row["pin"]] = (float(row["transitions_per_ns"]), float(row["duty"]))
            except (TypeError, ValueError):
                fail(f"{path}: unread row {row}")
    return pins


def partition_power(config):
    """The power that the top's sign-off configuration gives each hardened block, in watts"""
    with open(config, "rb") as file:
        power = tomllib.load(file).get("power", {})
    return {name: value / 1e3 for name, value in power.get("macro_mw", {}).items()}


def unit_of(name, kind):
    """First and second level of an instance's hierarchy, generate indices folded"""
    parts = name.split(".")
    if len(parts) == 1:
        if kind == "macro":
            return name, ""
        if kind == "clock":
            return "(clock tree)", ""
        if SPARE.match(name):
            return "(spare cells)", ""
        return "(flattened logic)", ""
    first = re.sub(r"\[\d+\]", "[*]", parts[0])
    second = re.sub(r"\[\d+\]", "[*]", parts[1]) if len(parts) > 2 else ""
    return first, second


def register_group(name):
    """A register's name with its bit and generate indices folded"""
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def mw(watts, digits=3):
    return f"{watts * 1e3:.{digits}f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def analyse(folder, clock_tree, hardened):
    buffers, gates, gate_of, counts = clock_tree if clock_tree else (set(), {}, {}, {})
    kinds = defaultdict(float)
    parts = defaultdict(lambda: [0.0, 0.0, 0.0])
    units = defaultdict(lambda: defaultdict(float))
    seconds = defaultdict(lambda: defaultdict(float))
    registers = []
    macros = []
    for name, cell, internal, switching, leakage, total in folder.instances:
        if not cell.startswith("sg13g2_"):
            kind = "macro"
            added = hardened.get(cell, 0.0)
            macros.append((name, cell, total, added))
            total += added
        elif CLOCK_GATE.match(cell) or name in buffers:
            kind = "clock"
        elif SEQUENTIAL.match(cell):
            kind = "sequential"
            registers.append((name, cell, total, gate_of.get(name)))
        else:
            kind = "combinational"
        kinds[kind] += total
        for index, value in enumerate((internal, switching, leakage)):
            parts[kind][index] += value
        first, second = unit_of(name, kind)
        units[first][kind] += total
        units[first]["total"] += total
        if second:
            seconds[f"{first}.{second}"][kind] += total
            seconds[f"{first}.{second}"]["total"] += total
    return kinds, parts, units, seconds, registers, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--clock-tree", help="clock tree report of the same layout")
    parser.add_argument("--config", help="sign-off configuration whose [power] macro_mw counts hardened blocks")
    parser.add_argument("--against", help="a second power folder, set beside this one by kind")
    parser.add_argument("--summary", action="store_true", help="print the kinds alone")
    parser.add_argument("--out", help="file for the whole table")
    args = parser.parse_args()

    folder = Folder(args.folder)
    hardened = partition_power(args.config) if args.config else {}
    if args.clock_tree and not Path(args.clock_tree).is_file():
        fail(f"missing {args.clock_tree}")
    clock_tree = read_clock_tree(args.clock_tree) if args.clock_tree else None
    kinds, parts, units, seconds, registers, macros = analyse(folder, clock_tree, hardened)

    # The engine's own groups and ours must agree, or a cell was put under the wrong kind
    hardened_total = sum(added for *_, added in macros)
    engine = dict(folder.kinds)
    if folder.source == "estimate":
        engine["macro"] += hardened_total
    out = [f"{folder.level}: {folder.source}, {folder.run}", f"folder {folder.path}", ""]
    for kind in KINDS:
        if clock_tree is None and kind in ("clock", "combinational"):
            continue
        if abs(kinds[kind] - engine[kind]) > max(1e-6, 0.001 * engine[kind]):
            fail(f"{kind}: {mw(kinds[kind])} mW over the instances, {mw(engine[kind])} mW in the report")
    total = sum(engine.values())
    if abs(total - folder.total - (hardened_total if folder.source == "estimate" else 0.0)) > 1e-6:
        fail(f"kinds add up to {mw(total)} mW, the report's total is {mw(folder.total)} mW")

    # Kinds
    header = ["Kind", "mW", "internal", "switching", "leakage", "share"]
    rows = []
    for kind in KINDS:
        internal, switching, leakage = parts[kind]
        rows.append([kind, mw(engine[kind]), mw(internal), mw(switching), mw(leakage, 4), f"{100 * engine[kind] / total:.1f}%"])
    if hardened_total:
        count = sum(1 for *_, added in macros if added)
        rows.append([f"of which hardened blocks ({count})", mw(hardened_total), "", "", "", f"{100 * hardened_total / total:.1f}%"])
        rows.append(["own cells", mw(total - hardened_total), "", "", "", f"{100 * (total - hardened_total) / total:.1f}%"])
    rows.append(["total", mw(total), mw(sum(p[0] for p in parts.values())), mw(sum(p[1] for p in parts.values())),
                 mw(folder.leakage, 4), "100%"])
    kinds_table = table(header, rows)
    out += ["Power by kind (mW), workload of " + f"{folder.workload_ns / 1e3:.1f} us", "", kinds_table, ""]

    if args.against:
        other = Folder(args.against)
        other_kinds = dict(other.kinds)
        other_total = other.total
        if other.source == "estimate":
            other_kinds["macro"] += hardened_total
            other_total += hardened_total
        header = ["Kind", folder.source, other.source, "difference"]
        rows = []
        for kind in KINDS:
            difference = engine[kind] - other_kinds[kind]
            share = f" ({100 * difference / other_kinds[kind]:+.1f}%)" if other_kinds[kind] else ""
            rows.append([kind, mw(engine[kind]), mw(other_kinds[kind]), f"{difference * 1e3:+.3f}{share}"])
        if hardened_total:
            own, other_own = total - hardened_total, other_total - hardened_total
            rows.append(["own cells", mw(own), mw(other_own), f"{(own - other_own) * 1e3:+.3f} ({100 * (own - other_own) / other_own:+.1f}%)"])
        rows.append(["total", mw(total), mw(other_total), f"{(total - other_total) * 1e3:+.3f} ({100 * (total - other_total) / other_total:+.1f}%)"])
        out += [f"Against {other.path} ({other.source}, {other.run})", "", table(header, rows), ""]

    summary_end = len(out)

    # Units
    header = ["Unit", "clock", "sequential", "combinational", "macro", "total"]
    rows = [[unit] + [mw(values[kind]) for kind in KINDS + ["total"]]
            for unit, values in sorted(units.items(), key=lambda item: -item[1]["total"])]
    out += ["Power by unit (mW), first level of the instance names", "", table(header, rows), ""]
    rows = [[unit] + [mw(values[kind]) for kind in KINDS + ["total"]]
            for unit, values in sorted(seconds.items(), key=lambda item: -item[1]["total"]) if values["total"] >= 0.005 * total]
    out += ["Second level, units of at least 0.5% of the total", "", table(header, rows), ""]

    # Macros
    rows = [[name, cell, mw(own), mw(added) if added else ""] for name, cell, own, added in sorted(macros)]
    out += ["Macros (mW)", "", table(["Instance", "Cell", "own", "configured"], rows), ""]

    # SRAM accesses, where the folder holds the activity at the macros' pins. The power engine
    # weighs each state of the clock pin by the pins' duties taken as independent, so it also
    # counts cycles with both enables high, which the wrappers (read enable = not write) never make.
    pins = read_macro_pins(folder.path / "macros.tsv")
    rows = []
    for name in sorted(pins):
        pin = pins[name]
        if not {"A_CLK", "A_MEN", "A_WEN", "A_REN"} <= pin.keys():
            continue
        cycles = pin["A_CLK"][0] / 2 * folder.workload_ns
        enable, write, read = (pin[key][1] for key in ("A_MEN", "A_WEN", "A_REN"))
        rows.append([name.replace(".u_macro", ""), f"{cycles:.0f}", f"{enable * cycles:.0f}", f"{write * cycles:.0f}",
                     f"{enable * (1 - write) * read * cycles:.0f}", f"{enable * write * (1 - read) * cycles:.0f}",
                     f"{enable * write * read * cycles:.0f}"])
    if rows:
        header = ["SRAM", "cycles", "enabled", "write high", "read (engine)", "write (engine)", "both (engine)"]
        out += ["SRAM accesses in the workload run", "", table(header, rows), ""]

    # Registers
    busy = [power for *_, power, _ in registers if power > BUSY_REGISTER_W]
    quiet = [power for *_, power, _ in registers if power <= BUSY_REGISTER_W]
    rows = [["registers", len(registers), mw(sum(busy) + sum(quiet))],
            [f"drawing more than {BUSY_REGISTER_W * 1e6:.1f} uW", len(busy), mw(sum(busy))],
            [f"drawing {BUSY_REGISTER_W * 1e6:.1f} uW or less", len(quiet), mw(sum(quiet))]]
    if clock_tree:
        clocked = [r for r in registers if r[3] is not None]
        free = [r for r in clocked if r[3] == "-"]
        gated = [r for r in clocked if r[3] != "-"]
        rows += [["clocked in every cycle", len(free), mw(sum(r[2] for r in free))],
                 ["behind a clock gate", len(gated), mw(sum(r[2] for r in gated))],
                 ["on no clock (spares)", len(registers) - len(clocked), mw(sum(r[2] for r in registers if r[3] is None))]]
    out += ["Registers", "", table(["Registers", "count", "mW"], rows), ""]

    groups = defaultdict(lambda: [0, 0.0, 0, 0])
    for name, cell, power, gate in registers:
        entry = groups[register_group(name)]
        entry[0] += 1
        entry[1] += power
        entry[2] += gate is not None and gate != "-"
        entry[3] += gate == "-"
    rows = [[group, count, mw(power), gated, free] for group, (count, power, gated, free)
            in sorted(groups.items(), key=lambda item: -item[1][1])[:15]]
    out += ["Largest register groups", "", table(["Group", "registers", "mW", "gated", "every cycle"], rows), ""]

    if clock_tree:
        rows = []
        for clock, figures in clock_tree[3].items():
            rows.append([clock] + [figures.get(name, "") for name in
                                   ("buffers", "clock_gates", "registers", "registers_gated", "registers_free", "registers_per_buffer")])
        out += ["Clock trees", "", table(["Clock", "buffers", "gates", "registers", "gated", "every cycle", "per buffer"], rows), ""]
        gate_power = defaultdict(float)
        for name, cell, power, gate in registers:
            if gate and gate != "-":
                gate_power[gate] += power
        gates = clock_tree[1]
        rows = [[gate.replace(".u_cell", ""), gates[gate], mw(gate_power[gate])]
                for gate in sorted(gates, key=lambda name: -gate_power[name])[:15]]
        out += ["Clock gates with the most register power", "", table(["Gate", "registers", "mW"], rows), ""]

    text = "\n".join(out)
    if args.out:
        Path(args.out).write_text(text + "\n")
    print("\n".join(out[:summary_end]) if args.summary else text)


if __name__ == "__main__":
    main()
