#!/usr/bin/env python3
"""Copy RTL files with a prefix on every module and package they declare.

Usage: rename_modules.py PREFIX SOURCE_ROOT OUTPUT_ROOT FILE...

Each FILE is a path below SOURCE_ROOT and is written to the same path below
OUTPUT_ROOT. Names that the files only use, such as the kit's cells and SRAM
macros, keep their names, so two renamed copies share one set of models. The
written paths are printed one a line, for a simulator file list.
"""

import re
import sys
from pathlib import Path

DECLARATION = re.compile(r"^\s*(?:module|macromodule|package|interface|program)\s+(?:(?:static|automatic)\s+)?([A-Za-z_]\w*)", re.M)


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__.strip().splitlines()[2])
    prefix, source_root, output_root = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    files = sys.argv[4:]

    texts = {}
    for name in files:
        path = source_root / name
        if not path.is_file():
            sys.exit(f"rename: {path} does not exist")
        texts[name] = path.read_text()

    declared = set()
    for text in texts.values():
        declared.update(DECLARATION.findall(text))
    if not declared:
        sys.exit(f"rename: no module declared in {len(files)} files below {source_root}")

    # longest first, so that no name is replaced inside a longer one
    pattern = re.compile(r"\b(" + "|".join(sorted(map(re.escape, declared), key=len, reverse=True)) + r")\b")
    for name, text in texts.items():
        output = output_root / name
        output.parent.mkdir(parents=True, exist_ok=True)
        output.write_text(pattern.sub(lambda match: prefix + match.group(1), text))
        print(output)

    print(f"rename: {len(declared)} modules and packages in {len(files)} files take the prefix {prefix}", file=sys.stderr)


if __name__ == "__main__":
    main()
