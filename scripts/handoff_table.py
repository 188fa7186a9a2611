#!/usr/bin/env python3
"""Worst slacks of the hand-off views at both grades beside sign-off's figures for the same layouts.

Usage: handoff_table.py TIMING_DIR OUT.txt LEVEL:GRADE=SIGNOFF_REPORT.json ...
"""
import glob
import hashlib
import json
import os
import sys

# The hand-off SPEFs are sign-off's own extraction, so the two may differ by rounding alone
TOLERANCE_NS = 0.001

# Grades of each hand-off mode and sign-off's name for it. Shift is shared, so its rows are
# compared with the sign-off run of each grade that the product has.
MODES = {"func": (["115"], "func"), "func_130": (["130"], "func"), "shift": (["115", "130"], "shift")}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_figures(report_path):
    report = json.load(open(report_path))
    for path, digest in report["inputs"].items():
        if path.startswith("build/") and (not os.path.exists(path) or sha256(path) != digest):
            sys.exit(f"{report_path} judged another {path} than the one handed over")
    return report["figures"]


def main(timing, out_path, pairs):
    reports = {}
    for pair in pairs:
        key, path = pair.split("=", 1)
        level, grade = key.split(":")
        reports[level, grade] = path
    figures = {key: signoff_figures(path) for key, path in reports.items()}

    rows = []
    for path in sorted(glob.glob(os.path.join(timing, "*.tsv"))):
        for line in open(path):
            level, mode, corner, check, slack, start, end = line.rstrip("\n").split("\t")
            grades, signoff_mode = MODES[mode]
            if mode == "shift":
                grades = [grade for grade in grades if (level, grade) in figures] or grades
            for grade in grades:
                if (level, grade) not in figures:
                    sys.exit(f"no sign-off report for {level} at {grade} MHz")
                prefix = f"{check}_slack_{signoff_mode}_{corner}_"
                keys = [key for key in figures[level, grade] if key.startswith(prefix)]
                if len(keys) != 1:
                    sys.exit(f"sign-off has no {check} figure for {level} {signoff_mode} {corner} at {grade} MHz")
                signoff = figures[level, grade][keys[0]]
                rows.append((level, grade, signoff_mode, corner, check, float(slack), signoff, f"{start} -> {end}"))
    if not rows:
        sys.exit("no hand-off timing in " + timing)
    expected = {(level, grade, mode, corner, check) for level, grade in reports
                for mode in ("func", "shift") for corner in ("slow", "typ", "fast") for check in ("setup", "hold")}
    missing = expected - {row[:5] for row in rows}
    if missing:
        sys.exit(f"{len(missing)} rows have no hand-off timing, such as {' '.join(sorted(missing)[0])}")

    order = {"slow": 0, "typ": 1, "fast": 2, "func": 0, "shift": 1, "setup": 0, "hold": 1}
    rows.sort(key=lambda row: (row[0] != "teq_partition", row[1], order[row[2]], order[row[3]], order[row[4]]))
    lines = [
        "Worst slack in ns of each level at each grade, timed from the hand-off files alone, beside",
        "sign-off's slack group on the same layouts:",
    ]
    lines += [f"  {level} at {grade} MHz: {path}" for (level, grade), path in sorted(reports.items())]
    lines += [
        "",
        f"{'level':14} {'grade':5} {'mode':6} {'corner':7} {'check':6} {'hand-off':>9} {'sign-off':>9} {'difference':>11}  worst path in the hand-off",
    ]
    worst = 0.0
    for level, grade, mode, corner, check, slack, signoff, path in rows:
        difference = round(slack - signoff, 3)
        worst = max(worst, abs(difference))
        lines.append(f"{level:14} {grade:5} {mode:6} {corner:7} {check:6} {slack:+9.3f} {signoff:+9.3f} {difference:+11.3f}  {path}")
    failed = worst > TOLERANCE_NS
    lines += [
        "",
        f"handoff timing: {'FAIL' if failed else 'PASS'}, {len(rows)} rows, largest difference "
        f"{worst * 1000:.0f} ps against {TOLERANCE_NS * 1000:.0f} ps",
    ]
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit(__doc__.strip())
    sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3:]))
