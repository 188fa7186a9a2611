#!/usr/bin/env python3
"""Metal-only sign-off configurations against their base configurations, as parsed TOML.

Usage: metal_configs.py BASE.toml:METAL.toml ...

A revision replaces the routed layout and may change only the keys that name it. Everything else
must equal the base, so that the revision is judged by the release's own rules.
"""

import sys
import tomllib
from collections import Counter
from pathlib import Path

REVISED = {"name", "design", "files", "frozen"}
FROZEN_FIGURES = ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted")
MACRO_VIEWS = {"lef", "gds", "lib", "report"}
SPECIAL = {"goal", "macro", "rebuilt", "fault"}


def show(value):
    if value is None:
        return "none"
    if isinstance(value, str):
        return f'"{value}"'
    text = repr(value)
    return text if len(text) <= 70 else text[:67] + "..."


def same(base, metal):
    return base == metal and isinstance(base, bool) == isinstance(metal, bool)


# Key paths where two values differ
def compare(base, metal, path):
    if isinstance(base, dict) and isinstance(metal, dict):
        for key in list(base) + [key for key in metal if key not in base]:
            yield from compare(base.get(key), metal.get(key), f"{path}.{key}" if path else key)
    elif isinstance(base, list) and isinstance(metal, list) and len(base) == len(metal):
        for index, (base_item, metal_item) in enumerate(zip(base, metal)):
            yield from compare(base_item, metal_item, f"{path}[{index}]")
    elif isinstance(base, list) and isinstance(metal, list):
        first = next((index for index, pair in enumerate(zip(base, metal)) if not same(*pair)), min(len(base), len(metal)))
        yield path, f"{len(metal)} entries here, {len(base)} in the base, the first different at [{first}]"
    elif not same(base, metal):
        yield path, f"{show(metal)} here, {show(base)} in the base"


# Entries of an array of tables by a key of theirs, with a count where the key repeats
def keyed(entries, key):
    table = {}
    seen = Counter()
    for entry in entries:
        label = str(entry.get(key))
        seen[label] += 1
        table[label if seen[label] == 1 else f"{label}#{seen[label]}"] = entry
    return table


def compare_keyed(section, base, metal, key, revised):
    base_entries = keyed(base.get(section, []), key)
    metal_entries = keyed(metal.get(section, []), key)
    for label in list(base_entries) + [label for label in metal_entries if label not in base_entries]:
        if label not in metal_entries or label not in base_entries:
            yield f"{section}[{label}]", "only here" if label in metal_entries else "only in the base"
            continue
        base_entry = {k: v for k, v in base_entries[label].items() if k not in revised}
        metal_entry = {k: v for k, v in metal_entries[label].items() if k not in revised}
        yield from compare(base_entry, metal_entry, f"{section}[{label}]")


def revision_parts(metal):
    frozen = metal.get("frozen", {})
    for key in ("start", "keep"):
        if key not in frozen:
            yield f"frozen.{key}", "none, so nothing holds the revision to its start"
    bounded = {goal.get("figure") for goal in metal.get("goal", []) if "max" in goal}
    for figure in FROZEN_FIGURES:
        if figure not in bounded:
            yield f"goal[{figure}].max", "none, so the revision is not bounded in this figure"


def plain(config):
    return {key: value for key, value in config.items() if key not in REVISED | SPECIAL}


def kept_goals(config):
    return {"goal": [goal for goal in config.get("goal", []) if goal.get("figure") not in FROZEN_FIGURES]}


# Committed views by file name, since a revision commits its own copies beside the release's
def named_views(config):
    return {"rebuilt": [dict(entry, view=Path(entry.get("committed", "")).name) for entry in config.get("rebuilt", [])]}


def differences(base, metal):
    yield from compare(plain(base), plain(metal), "")
    yield from compare_keyed("goal", kept_goals(base), kept_goals(metal), "figure", set())
    yield from compare_keyed("macro", base, metal, "name", MACRO_VIEWS)
    yield from compare_keyed("rebuilt", named_views(base), named_views(metal), "view", {"built", "committed"})
    yield from compare_keyed("fault", base, metal, "patch", {"build"})
    yield from revision_parts(metal)


def read(path):
    try:
        with open(path, "rb") as file:
            return tomllib.load(file), None
    except FileNotFoundError:
        return None, "is missing"
    except (OSError, tomllib.TOMLDecodeError) as error:
        return None, f"can't be read ({error})"


def main():
    pairs = [argument.split(":") for argument in sys.argv[1:]]
    if not pairs or any(len(pair) != 2 for pair in pairs):
        sys.exit(__doc__)

    failed = 0
    for base_path, metal_path in pairs:
        base_name = Path(base_path).stem
        metal_name = Path(metal_path).stem
        base, base_error = read(base_path)
        metal, metal_error = read(metal_path)
        if base_error or metal_error:
            for path, error in ((base_path, base_error), (metal_path, metal_error)):
                if error:
                    print(f"metal-configs: {metal_name}: {path} {error}")
            failed += 1
            continue

        found = list(differences(base, metal))
        for path, text in found:
            print(f"metal-configs: {metal_name}: {path}: {text}")
        if found:
            plural = "s" if len(found) != 1 else ""
            print(f"metal-configs: {metal_name} against {base_name}: {len(found)} difference{plural}")
            failed += 1
        else:
            print(f"metal-configs: {metal_name} equals {base_name} but for the revision's layout")

    if failed:
        print(f"metal-configs: FAIL, {failed} of {len(pairs)} metal-only configurations differ from their base or can't be read")
        sys.exit(1)
    print(f"metal-configs: PASS, {len(pairs)} metal-only configurations equal their base")


main()
