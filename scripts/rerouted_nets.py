"""Nets whose wiring differs between two DEF files of one design."""

import argparse
import collections
import re
import sys

PATH_START = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
PATH_OPTIONS = {"SHAPE", "MASK", "STYLE"}


class DefError(Exception):
    pass


def sections(path):
    """NETS and SPECIALNETS entries of a DEF, each as a list of tokens."""
    found = {}
    with open(path) as text:
        current = None
        entry = None
        declared = 0
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in ("NETS", "SPECIALNETS"):
                    current = words[0]
                    declared = int(words[1])
                    found[current] = collections.OrderedDict()
                continue
            if words[:2] == ["END", current]:
                if entry is not None:
                    raise DefError(f"{path}:{number}: {current} ends inside an entry")
                if len(found[current]) != declared:
                    raise DefError(f"{path}: {current} declares {declared} entries and holds {len(found[current])}")
                current = None
                continue
            for word in words:
                if entry is None:
                    if word != "-":
                        raise DefError(f"{path}:{number}: unexpected '{word}' between entries")
                    entry = []
                    continue
                if word == ";":
                    name = entry[0]
                    if name in found[current]:
                        raise DefError(f"{path}:{number}: {name} appears twice")
                    found[current][name] = entry
                    entry = None
                else:
                    entry.append(word)
        if current is not None:
            raise DefError(f"{path}: {current} has no END")
    for name in ("NETS", "SPECIALNETS"):
        if name not in found:
            raise DefError(f"{path}: no {name} section")
    return found


def split_entry(tokens):
    """Connections, wiring and other attributes of one net entry."""
    connections = []
    index = 1
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        connections.append(" ".join(tokens[index + 1:close]))
        index = close + 1
    paths = []
    attributes = []
    current = None
    while index < len(tokens):
        word = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if word == "NEW" or (word == "+" and following in PATH_START):
            if word == "+":
                index += 1
            current = [tokens[index]]
            paths.append(current)
        elif word == "+" and current is not None and following in PATH_OPTIONS:
            current.extend(tokens[index:index + 3])
            index += 2
        elif word == "+":
            current = None
            attributes.append(word)
        elif current is not None:
            current.append(word)
        else:
            attributes.append(word)
        index += 1
    return sorted(connections), [canonical(path) for path in paths], " ".join(attributes)


def canonical(path):
    """One path with its '*' coordinates written out, and a plain two-point wire in a fixed order."""
    words = []
    point = None
    points = []
    index = 0
    while index < len(path):
        word = path[index]
        if word == "(":
            close = path.index(")", index)
            values = path[index + 1:close]
            if not words or words[-1] != "RECT":
                if point is not None:
                    values = [point[n] if value == "*" else value for n, value in enumerate(values[:2])] + values[2:]
                if "*" in values or len(values) < 2:
                    raise DefError(f"a point without a start: {' '.join(path)}")
                point = values[:2]
                points.append(len(words))
            words.append("(" + " ".join(values) + ")")
            index = close + 1
        else:
            words.append(word)
            index += 1
    # A wire of two points and nothing else reads the same in either direction
    if len(points) == 2 and points[1] == len(words) - 1 and points[0] == points[1] - 1:
        first, second = words[points[0]], words[points[1]]
        if second < first:
            words[points[0]], words[points[1]] = second, first
    return " ".join(words[1:])


def wiring(entry):
    connections, paths, attributes = split_entry(entry)
    return connections, collections.Counter(paths), attributes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("patched")
    parser.add_argument("--changed", nargs="*", default=[], help="nets that may be rewired")
    parser.add_argument("--changed-file", help="file of such nets, one a line")
    args = parser.parse_args()

    allowed = set(args.changed)
    if args.changed_file:
        with open(args.changed_file) as names:
            allowed.update(line.strip() for line in names if line.strip())

    try:
        before = sections(args.start)
        after = sections(args.patched)
    except (OSError, ValueError, DefError) as error:
        print(f"rerouted_nets: {error}")
        return 1

    # Special nets count too, and a net that only one file holds has moved
    rerouted = []
    reconnected = []
    for section in ("NETS", "SPECIALNETS"):
        for name in sorted(set(before[section]) | set(after[section])):
            if name not in before[section] or name not in after[section]:
                rerouted.append((section, name, "only in " + ("the patched" if name in after[section] else "the start")))
                continue
            try:
                old = wiring(before[section][name])
                new = wiring(after[section][name])
            except (ValueError, DefError) as error:
                print(f"rerouted_nets: net {name}: {error}")
                return 1
            if old[0] != new[0]:
                reconnected.append(name)
            if old[1] != new[1] or old[2] != new[2]:
                rerouted.append((section, name, "wiring"))

    held = [row for row in rerouted if row[1] not in allowed]
    print(f"rerouted_nets: {len(before['NETS'])} nets and {len(before['SPECIALNETS'])} special nets in the start")
    print(f"rerouted_nets: {len(reconnected)} nets with other connections, {len(rerouted)} with other wiring, "
          f"{len(held)} of them outside the {len(allowed)} changed nets")
    for section, name, reason in rerouted:
        mark = "changed" if name in allowed else "HELD NET MOVED"
        print(f"  {mark:14}  {section:11}  {name}  ({reason})")
    stray = sorted(set(reconnected) - allowed)
    for name in stray:
        print(f"  HELD NET RECONNECTED  {name}")
    return 1 if held or stray else 0


if __name__ == "__main__":
    sys.exit(main())
