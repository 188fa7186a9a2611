#!/usr/bin/env python3
"""Verdict of the lockstep runs in one folder.

Usage: lockstep_report.py FOLDER [--expect-mismatch [--within-mask]]

FOLDER/runs.tsv lists the runs, one a line: name, then "bench" where the run
must also end in BENCH PASS. Each run left NAME.log and NAME.status (exit code
and seconds). Without --expect-mismatch every run must pass. With it, every run
must stop on a mismatch, and a crash, a time-out or a pass fails. With
--within-mask as well, the mismatch must lie wholly inside a mask that is off.
The cycles that each mask left out are summed over the runs that passed.
"""

import re
import sys
from pathlib import Path

TIMED_OUT = 124
MASK_COUNT = re.compile(r"LOCKSTEP MASK (\S+) (.*): (\d+) (\w+) cycles masked")


def read_runs(folder):
    table = folder / "runs.tsv"
    if not table.is_file():
        sys.exit(f"lockstep: {table} is missing")
    runs = [line.split() for line in table.read_text().splitlines() if line.strip()]
    if not runs:
        sys.exit(f"lockstep: {table} lists no run")
    return runs


def judge(folder, name, needs_bench, expect_mismatch, within_mask=False):
    """Return (passed, lines to print) for one run."""
    status_file = folder / f"{name}.status"
    log_file = folder / f"{name}.log"
    if not status_file.is_file() or not log_file.is_file():
        return False, [f"{name}: did not run"]
    fields = status_file.read_text().split()
    if len(fields) != 2:
        return False, [f"{name}: unreadable status {status_file}"]
    code, seconds = int(fields[0]), int(fields[1])
    log = log_file.read_text(errors="replace").splitlines()
    verdicts = [line for line in log if line.startswith("LOCKSTEP ")]
    mismatch = [line for line in verdicts if line.startswith("LOCKSTEP MISMATCH")]
    passed = [line for line in verdicts if line.startswith("LOCKSTEP PASS")]
    masks = [line for line in verdicts if line.startswith(("LOCKSTEP MASK", "LOCKSTEP DRIVE"))]
    stimulus = [line for line in log if line.startswith("STIMULUS ")]
    bench = [line for line in log if re.match(r"(BENCH|\w+: \d+ cycles)", line)]
    time = f"({seconds} s)"

    if code == TIMED_OUT:
        return False, [f"{name}: timed out after {seconds} s"]

    if expect_mismatch:
        if mismatch and code != 0 and within_mask and "wholly inside mask" not in mismatch[0]:
            return False, [f"{name}: the mismatch lies outside every mask: {mismatch[0]} {time}"]
        if mismatch and code != 0:
            return True, [f"{name}: {mismatch[0]} {time}"]
        if passed:
            return False, [f"{name}: passed, so the planted difference was not seen {time}"]
        return False, [f"{name}: ended with exit {code} and no mismatch {time}"] + errors(log)

    if mismatch:
        return False, [f"{name}: {mismatch[0]} {time}"] + errors(log)
    if not passed:
        return False, [f"{name}: ended with exit {code} and no verdict {time}"] + errors(log)
    if needs_bench and not any(line == "BENCH PASS" for line in bench):
        return False, [f"{name}: the bench did not pass {time}"] + errors(log)
    if code != 0:
        return False, [f"{name}: exit {code} after {passed[0]} {time}"] + errors(log)
    cycles = re.search(r": (\d+) clk cycles", passed[0])
    if not cycles or int(cycles.group(1)) == 0:
        return False, [f"{name}: no clk cycle compared {time}"]
    summary = [line for line in bench if not line.startswith("BENCH")]
    return True, [f"{name}: {passed[0][len('LOCKSTEP '):]} {time}"] + [f"  {line}" for line in summary + stimulus + masks]


def mask_counts(folder, name):
    """Cycles in which each mask hid a difference, by mask, place and clock."""
    counts = {}
    for line in (folder / f"{name}.log").read_text(errors="replace").splitlines():
        found = MASK_COUNT.match(line)
        if found:
            mask, place, cycles, clock = found.groups()
            counts[(mask, place, clock)] = int(cycles)
    return counts


def errors(log):
    found = [line for line in log if re.search(r"\berror\b|ERROR|BENCH FAIL|LOCKSTEP FAIL", line)]
    return [f"  {line}" for line in found[:5]] or ["  (the log holds no error line)"]


def main():
    args = [arg for arg in sys.argv[1:] if not arg.startswith("--")]
    expect_mismatch = "--expect-mismatch" in sys.argv[1:]
    within_mask = "--within-mask" in sys.argv[1:]
    if len(args) != 1:
        sys.exit(__doc__.strip().splitlines()[2])
    folder = Path(args[0])

    good = 0
    bad = 0
    totals = {}
    for fields in read_runs(folder):
        ok, lines = judge(folder, fields[0], "bench" in fields[1:], expect_mismatch, within_mask)
        print("\n".join(lines))
        good += ok
        bad += not ok
        if ok and not expect_mismatch:
            for key, cycles in mask_counts(folder, fields[0]).items():
                runs, total, hit = totals.get(key, (0, 0, 0))
                totals[key] = (runs + 1, total + cycles, hit + (cycles > 0))

    for (mask, place, clock), (runs, cycles, hit) in sorted(totals.items()):
        print(f"lockstep: mask {mask} ({place}) hid a difference in {cycles} {clock} cycles, in {hit} of its {runs} runs")
    word = "found the planted difference" if expect_mismatch else "passed"
    print(f"lockstep: {good} runs {word}, {bad} did not")
    sys.exit(1 if bad else 0)


if __name__ == "__main__":
    main()
