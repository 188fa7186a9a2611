#!/usr/bin/env python3
"""Worst slacks of the hand-off views beside sign-off's figures for the same layouts.

Usage: handoff_table.py HANDOFF_DIR OUT.txt LEVEL=SIGNOFF_REPORT.json ...
"""
import glob
import hashlib
import json
import os
import sys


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


def main(handoff, out_path, pairs):
    reports = dict(pair.split("=", 1) for pair in pairs)
    figures = {level: signoff_figures(path) for level, path in reports.items()}

    rows = []
    for path in sorted(glob.glob(os.path.join(handoff, "timing", "*.tsv"))):
        for line in open(path):
            level, mode, corner, check, slack, start, end = line.rstrip("\n").split("\t")
            keys = [key for key in figures[level] if key.startswith(f"{check}_slack_{mode}_{corner}_")]
            if len(keys) != 1:
                sys.exit(f"sign-off has no {check} figure for {level} {mode} {corner}")
            rows.append((level, mode, corner, check, float(slack), figures[level][keys[0]], f"{start} -> {end}"))
    if not rows:
        sys.exit("no hand-off timing in " + handoff)

    order = {"slow": 0, "typ": 1, "fast": 2, "func": 0, "shift": 1, "setup": 0, "hold": 1}
    rows.sort(key=lambda row: (row[0] != "teq_partition", order[row[1]], order[row[2]], order[row[3]]))
    lines = [
        "Worst slack in ns of each level, timed from the hand-off files alone, beside sign-off's",
        "timing of the same layouts (" + ", ".join(f"{reports[level]}" for level in reports) + ")",
        "",
        f"{'level':14} {'mode':6} {'corner':7} {'check':6} {'hand-off':>9} {'sign-off':>9} {'difference':>11}  worst path in the hand-off",
    ]
    for level, mode, corner, check, slack, signoff, path in rows:
        lines.append(f"{level:14} {mode:6} {corner:7} {check:6} {slack:+9.3f} {signoff:+9.3f} {slack - signoff:+11.3f}  {path}")
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit(__doc__.strip())
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
