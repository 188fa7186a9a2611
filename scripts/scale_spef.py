#!/usr/bin/env python3
"""Copy of a SPEF file with every capacitance scaled by one factor, resistances as they are."""

import sys


def scale(source, target, factor):
    section = None
    nets = 0
    with open(source) as inputs, open(target, "w") as outputs:
        for line in inputs:
            words = line.split()
            if not words:
                outputs.write(line)
                continue
            head = words[0]
            if head == "*D_NET":
                if len(words) != 3:
                    raise ValueError(f"{source}: unparsed net line: {line.strip()}")
                words[2] = f"{float(words[2]) * factor:.6g}"
                line = " ".join(words) + "\n"
                section = None
                nets += 1
            elif head in ("*CONN", "*CAP", "*RES", "*END"):
                section = head
            elif head.startswith("*") and not head[1:].isdigit():
                section = None
            elif section == "*CAP":
                if len(words) not in (3, 4):
                    raise ValueError(f"{source}: unparsed cap line: {line.strip()}")
                words[-1] = f"{float(words[-1]) * factor:.6g}"
                line = " ".join(words) + "\n"
            elif section == "*RES" and len(words) != 4:
                raise ValueError(f"{source}: unparsed res line: {line.strip()}")
            outputs.write(line)
    if not nets:
        raise ValueError(f"{source}: no net")
    return nets


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: scale_spef.py SOURCE TARGET FACTOR")
    count = scale(sys.argv[1], sys.argv[2], float(sys.argv[3]))
    print(f"spef: {count} nets of {sys.argv[1]} with capacitance scaled by {sys.argv[3]} into {sys.argv[2]}")
