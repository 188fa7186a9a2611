"""Copy of a DEF with the NETS entries of some nets taken from another DEF of the same design."""

import argparse
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")


def entries(lines, section):
    """Entries of one section as {name: lines}, and the section's first and last line numbers."""
    found = {}
    start = end = None
    name = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            if name is not None:
                found[name].append(line)
            continue
        if start is None:
            if words[:1] == [section]:
                start = number
            continue
        if words[:2] == ["END", section]:
            end = number
            break
        match = ENTRY.match(line) if name is None else None
        if match:
            name = match.group(1)
            found[name] = []
        if name is None:
            sys.exit(f"splice_nets: line {number + 1} of {section} belongs to no entry")
        found[name].append(line)
        if line.rstrip().endswith(";"):
            name = None
    if start is None or end is None:
        if section == "VIAS":
            return {}, None, None
        sys.exit(f"splice_nets: no whole {section} section")
    return found, start, end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF that keeps every other line")
    parser.add_argument("routed", help="DEF that gives the new entries")
    parser.add_argument("names", help="file of the nets to take, one a line")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.names) as names:
        changed = [line.strip() for line in names if line.strip()]
    with open(args.start) as text:
        lines = text.readlines()
    with open(args.routed) as text:
        routed = text.readlines()
    if not changed:
        sys.exit("splice_nets: no net to take")

    new_nets, _, _ = entries(routed, "NETS")
    missing = [name for name in changed if name not in new_nets]
    if missing:
        sys.exit(f"splice_nets: {args.routed} has no entry for {', '.join(missing)}")
    old_vias, via_start, via_end = entries(lines, "VIAS")
    new_vias, _, _ = entries(routed, "VIAS")
    added_vias = [name for name in new_vias if name not in old_vias]
    old_nets, net_start, net_end = entries(lines, "NETS")

    # Every other line stays as it stands. A net that the start lacks goes at the end of its NETS,
    # and a via that only the routed DEF defines joins its VIAS.
    out = []
    number = 0
    replaced = set()
    while number < len(lines):
        line = lines[number]
        if number == via_start and added_vias:
            out.append(f"VIAS {len(old_vias) + len(added_vias)} ;\n")
        elif number == via_end and added_vias:
            for name in added_vias:
                out.extend(new_vias[name])
            out.append(line)
        elif number == net_start:
            added = [name for name in changed if name not in old_nets]
            out.append(f"NETS {len(old_nets) + len(added)} ;\n")
        elif number == net_end:
            for name in changed:
                if name not in old_nets:
                    out.extend(new_nets[name])
            out.append(line)
        elif net_start < number < net_end and ENTRY.match(line) and ENTRY.match(line).group(1) in changed:
            name = ENTRY.match(line).group(1)
            out.extend(new_nets[name])
            replaced.add(name)
            while not lines[number].rstrip().endswith(";"):
                number += 1
        else:
            out.append(line)
        number += 1

    with open(args.out, "w") as text:
        text.writelines(out)
    print(f"splice_nets: {len(replaced)} nets replaced, {len(changed) - len(replaced)} added, "
          f"{len(added_vias)} vias added, written to {args.out}")


if __name__ == "__main__":
    main()
