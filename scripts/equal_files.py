#!/usr/bin/env python3
"""Built files against the sha256 of a release's own build.

Usage: equal_files.py HASHES ROOT

HASHES holds one "sha256  path" line for each file, paths relative to the project's root, and
comment lines starting with #. Each file under ROOT must have its sha256. Exits 1 on a missing or
different file or an unparsed line.
"""
import hashlib
import re
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main(hashes, root):
    failures = 0
    checked = 0
    for line in open(hashes).read().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        match = re.fullmatch(r"([0-9a-f]{64})  (\S+)", line)
        if match is None:
            print(f"equal: FAIL unparsed line in {hashes}: {line}")
            failures += 1
            continue
        expected, path = match.groups()
        try:
            found = digest(f"{root}/{path}")
        except OSError as error:
            print(f"equal: FAIL {path}: {error.strerror}")
            failures += 1
            continue
        checked += 1
        if found == expected:
            print(f"equal: pass {path}")
        else:
            print(f"equal: FAIL {path}: sha256 {found[:12]}, the release's {expected[:12]}")
            failures += 1
    if not checked and not failures:
        print(f"equal: FAIL no files listed in {hashes}")
        failures = 1
    print(f"equal: {checked - min(failures, checked)} of {checked} files equal, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1], sys.argv[2]))
