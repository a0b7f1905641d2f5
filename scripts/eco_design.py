#!/usr/bin/env python3
import argparse
import json
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("copy", type=Path)
parser.add_argument("--stale", type=Path)
arguments = parser.parse_args()
copy = arguments.copy


def inside(path):
    located = copy / path
    if not located.exists():
        raise SystemExit(f"eco_design: {located} is missing from the copy")
    return str(located)


# the copy's own files, named from the repository root as the bench and sign-off run from there
design = json.loads((copy / "design.json").read_text())
design["files"] = [inside(path) for path in design["files"]]
design["inc"] = [inside(path) for path in design["inc"]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [inside(path) for path in design["bench"][key]]
design["spec"] = inside(design["spec"])
design["model"] = inside(design["model"])
(copy / "design.json").write_text(json.dumps(design, indent=2) + "\n")

# Release 2.0's bench and expected words on the patched RTL, one run. Every clean window's word 0 differs in bits
# 6:5, so the bench must fail it.
if arguments.stale:
    release = json.loads(Path("design.json").read_text())
    stale = dict(design, bench=dict(release["bench"], plusargs=["+test=replay +case=threshold"]))
    arguments.stale.parent.mkdir(parents=True, exist_ok=True)
    arguments.stale.write_text(json.dumps(stale, indent=2) + "\n")
