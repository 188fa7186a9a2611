#!/usr/bin/env python3
"""The files that flat timing sessions read into each partition instance and the top, against the
layouts that they were given.

Usage: flat_inputs.py PARTITION_NETLIST PARTITION_PARASITICS TOP_NETLIST TOP_PARASITICS FOLDER...

Every FOLDER must hold the table (MODE.inputs.tsv) of at least one session. In each, every one of
u_part0 to u_part3 must have been linked from PARTITION_NETLIST and have read max.spef at the slow
corner and min.spef at the fast one from PARTITION_PARASITICS, once each, and the top the same
from its own. Exits 1 otherwise.
"""

import glob
import os
import sys

INSTANCES = ["u_part0", "u_part1", "u_part2", "u_part3"]
RC = {"slow": "max.spef", "fast": "min.spef"}


def expected(partition, partition_rc, top, top_rc):
    rows = set()
    for instance, netlist, parasitics in [(name, partition, partition_rc) for name in INSTANCES] + [("top", top, top_rc)]:
        rows.add(("-", instance, netlist))
        for corner, spef in RC.items():
            rows.add((corner, instance, os.path.join(parasitics, spef)))
    return rows


def main():
    if len(sys.argv) < 6:
        print(__doc__)
        sys.exit(2)
    want = expected(*sys.argv[1:5])
    failures = 0
    for folder in sys.argv[5:]:
        tables = sorted(glob.glob(os.path.join(folder, "*.inputs.tsv")))
        if not tables:
            print(f"flat-inputs: FAIL {folder} holds no session's table")
            failures += 1
        for table in tables:
            rows = [tuple(line.rstrip("\n").split("\t")) for line in open(table)][1:]
            missing = sorted(want - set(rows))
            other = sorted(set(rows) - want)
            repeated = len(rows) - len(set(rows))
            for row in missing:
                print(f"flat-inputs: FAIL {table}: {row[1]} did not read {row[2]}" + (f" at {row[0]}" if row[0] != "-" else ""))
            for row in other:
                print(f"flat-inputs: FAIL {table}: {row[1]} read {row[2]}" + (f" at {row[0]}" if row[0] != "-" else ""))
            if repeated:
                print(f"flat-inputs: FAIL {table}: {repeated} files read twice")
            if missing or other or repeated:
                failures += 1
            else:
                print(f"flat-inputs: {table}: {len(INSTANCES)} instances of {sys.argv[1]} with {sys.argv[2]}, "
                      f"the top {sys.argv[3]} with {sys.argv[4]}")
    if failures:
        print(f"flat-inputs: FAIL, {failures} tables")
        sys.exit(1)
    print("flat-inputs: PASS")


if __name__ == "__main__":
    main()
