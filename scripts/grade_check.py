#!/usr/bin/env python3
"""The 130 MHz grade against the 115 MHz one: limits and partition port budgets.

Usage: grade_check.py BUDGETS.tsv LEVEL:LIMITS:GRADE_LIMITS ...

A grade's limits file must equal the level's locked limits but for its comment lines and the
period of clk in func. Each partition budget of the grade must lie between the 115 MHz budget and
that budget less the difference of the two periods, so that the partition keeps no more of the
period at 130 MHz than at 115 MHz, and the top no less. Exits 1 on any difference.
"""

import re
import sys

PERIOD = 8.695
GRADE_PERIOD = 7.692
CLOCK = re.compile(r'\[\[timing\.clock\]\]\nname = "clk"\nmodes = \["func"\]\nperiod_ns = ([0-9.]+)\n')

failures = []


def content(path):
    text = open(path).read()
    return "".join(line for line in text.splitlines(True) if not line.startswith("#"))


def check_limits(level, locked_path, grade_path):
    locked = content(locked_path)
    grade = content(grade_path)
    locked_period = CLOCK.search(locked)
    grade_period = CLOCK.search(grade)
    if not locked_period or not grade_period:
        failures.append(f"{level}: no period of clk in func in {locked_path} or {grade_path}")
        return
    if float(locked_period.group(1)) != PERIOD or float(grade_period.group(1)) != GRADE_PERIOD:
        failures.append(f"{level}: periods {locked_period.group(1)} and {grade_period.group(1)} ns, "
                        f"not {PERIOD} and {GRADE_PERIOD} ns")
    if CLOCK.sub("", locked) != CLOCK.sub("", grade):
        locked_lines = CLOCK.sub("", locked).splitlines()
        grade_lines = CLOCK.sub("", grade).splitlines()
        changed = [f"{a!r} / {b!r}" for a, b in zip(locked_lines, grade_lines) if a != b]
        if len(locked_lines) != len(grade_lines):
            changed.append(f"{len(locked_lines)} lines against {len(grade_lines)}")
        failures.append(f"{level}: {grade_path} differs from {locked_path} beyond the period: " + "; ".join(changed[:3]))
    print(f"grade: {level} limits equal the locked ones but for the period ({GRADE_PERIOD} ns)")


def check_budgets(path):
    rows = [line.rstrip("\n").split("\t") for line in open(path) if line.strip() and not line.startswith("#")]
    header = rows[0]
    if "func_ns" not in header or "func_130_ns" not in header:
        failures.append(f"{path}: no func_ns or func_130_ns column")
        return
    base = header.index("func_ns")
    grade = header.index("func_130_ns")
    checked = 0
    for row in rows[1:]:
        if len(row) != len(header):
            failures.append(f"{path}: unparsed row {row}")
            continue
        if row[base] in ("held", "clock") or row[grade] in ("held", "clock"):
            if row[base] != row[grade]:
                failures.append(f"{row[0]} {row[1]}: {row[base]} at 115 MHz, {row[grade]} at 130 MHz")
            continue
        budget = float(row[base])
        budget_130 = float(row[grade])
        least = budget - (PERIOD - GRADE_PERIOD)
        if not least - 1e-9 <= budget_130 <= budget + 1e-9:
            failures.append(f"{row[0]} {row[1]}: {budget_130} ns at 130 MHz, outside {least:.3f} to {budget} ns")
        checked += 1
    if not checked:
        failures.append(f"{path}: no budgets read")
    print(f"grade: {checked} partition budgets of the grade checked against 115 MHz")


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    check_budgets(sys.argv[1])
    for argument in sys.argv[2:]:
        level, locked_path, grade_path = argument.split(":")
        check_limits(level, locked_path, grade_path)
    for failure in failures:
        print(f"grade: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("grade: PASS")


main()
