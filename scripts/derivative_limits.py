#!/usr/bin/env python3
"""The derivative's limits against the locked limits of its level.

Usage: derivative_limits.py LEVEL:LOCKED:DERIVATIVE:CELLS:DIE_AREA:POWER_MW ...

Comment lines aside, a derivative's limits file must equal the locked file of its level but for
three places: the cell ceiling, the die-area goal and an added power goal, each equal to the value
given (the plan's). Exits 1 on any other difference or a missing place.
"""
import re
import sys

CELLS = re.compile(r"^cells = (\d+)\n", re.M)
AREA = re.compile(r'(\[\[goal\]\]\nfigure = "die_area_um2"\nmax = )(\d+)\n')
POWER = re.compile(r'\n?\[\[goal\]\]\nfigure = "power_mw"\nmax = ([0-9.]+)\n')


def content(path):
    return "".join(line for line in open(path).read().splitlines(True) if not line.startswith("#"))


def check(argument):
    level, locked_path, derivative_path, cells, area, power = argument.split(":")
    failures = []
    locked = content(locked_path)
    derivative = content(derivative_path)

    found = {}
    for name, pattern in (("cells", CELLS), ("die_area_um2", AREA), ("power_mw", POWER)):
        match = pattern.search(derivative)
        if match is None:
            failures.append(f"no {name} in {derivative_path}")
            continue
        found[name] = match.group(match.lastindex)
    if POWER.search(locked):
        failures.append(f"{locked_path} already has a power goal")

    for name, want in (("cells", cells), ("die_area_um2", area), ("power_mw", power)):
        if name in found and abs(float(found[name]) - float(want)) > 1e-6:
            failures.append(f"{name} is {found[name]}, the plan's {want}")

    rest = POWER.sub("\n", AREA.sub(r"\1X\n", CELLS.sub("cells = X\n", derivative)))
    base = AREA.sub(r"\1X\n", CELLS.sub("cells = X\n", locked))
    if rest.strip() != base.strip():
        ours = rest.strip().splitlines()
        theirs = base.strip().splitlines()
        changed = [f"{b!r} / {a!r}" for a, b in zip(ours, theirs) if a != b]
        if len(ours) != len(theirs):
            changed.append(f"{len(theirs)} lines against {len(ours)}")
        failures.append("differs beyond cells, outline and power: " + "; ".join(changed[:3]))

    for failure in failures:
        print(f"derivative-limits: FAIL {level}: {failure}")
    if not failures:
        print(f"derivative-limits: {level} equals {locked_path} but for cells {cells}, "
              f"die area {area} um2 and power {power} mW")
    return len(failures)


def main(arguments):
    if not arguments:
        sys.exit(__doc__)
    failures = sum(check(argument) for argument in arguments)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main(sys.argv[1:])
