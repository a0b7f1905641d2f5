#!/usr/bin/env python3
"""Fails when the speed grades' design descriptions differ in anything but clk_core's period and target.

usage: design_check.py design.json design_150.json
"""
import json
import sys

GRADED = ("period_ns", "target_ns")


def load(path):
    try:
        design = json.load(open(path))
    except (OSError, ValueError) as error:
        sys.exit(f"design_check: cannot read {path}: {error}")
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk_core"]
    if len(clocks) != 1:
        sys.exit(f"design_check: {path} has {len(clocks)} clk_core entries, not one")
    for key in GRADED:
        if not isinstance(clocks[0].get(key), (int, float)):
            sys.exit(f"design_check: {path} gives clk_core no {key}")
        clocks[0][key] = None
    return design


def differences(left, right, where=""):
    if isinstance(left, dict) and isinstance(right, dict):
        for key in sorted(set(left) | set(right)):
            if key not in left or key not in right:
                yield f"{where}/{key}: only in {'the first' if key in left else 'the second'}"
            else:
                yield from differences(left[key], right[key], f"{where}/{key}")
    elif isinstance(left, list) and isinstance(right, list) and len(left) == len(right):
        for index, (one, other) in enumerate(zip(left, right)):
            yield from differences(one, other, f"{where}[{index}]")
    elif left != right or type(left) is not type(right):
        yield f"{where}: {json.dumps(left)} against {json.dumps(right)}"


def main(first, second):
    found = list(differences(load(first), load(second)))
    for line in found:
        print(f"design_check: {line}")
    if found:
        sys.exit(f"design_check: {first} and {second} differ in {len(found)} places beyond clk_core's period and target")
    print(f"design_check: {first} and {second} agree but for clk_core's period and target")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    main(*sys.argv[1:])
