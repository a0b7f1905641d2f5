#!/usr/bin/env python3
"""Writes a copy of a design description whose file paths point into a copy of the tree.

usage: relocate_design.py IN OUT PREFIX [PATH_START]

Each entry of "files" gets PREFIX in front of it; with PATH_START, only the entries that begin with it do. Used by the
Makefile's fault-release20 (release 2.0's tree, every file) and mutant-skid (a mutated copy of rtl/ only).
"""
import json
import sys


def main(argv):
    if len(argv) not in (4, 5):
        sys.exit(__doc__.strip().splitlines()[2])
    source, target, prefix = argv[1:4]
    start = argv[4] if len(argv) == 5 else ""
    try:
        design = json.load(open(source))
    except (OSError, ValueError) as error:
        sys.exit(f"relocate_design: cannot read {source}: {error}")
    files = design.get("files")
    if not isinstance(files, list) or not files:
        sys.exit(f"relocate_design: {source} lists no files")
    moved = [prefix + name if name.startswith(start) else name for name in files]
    if moved == files:
        sys.exit(f"relocate_design: no file of {source} begins with '{start}'")
    design["files"] = moved
    with open(target, "w") as out:
        json.dump(design, out)


if __name__ == "__main__":
    main(sys.argv)
