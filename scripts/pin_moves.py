#!/usr/bin/env python3
"""Lists the signal pins whose place differs between two DEF files of the block, for the release notes.

usage: pin_moves.py OLD.def NEW.def

Each signal pin's place is the PLACED or FIXED point of its PORT; supply pins are left out. The script fails when a
file has no PINS section, a signal pin has no place, or the two files do not hold the same signal pins.
"""
import re
import sys


def pins(path):
    text = open(path).read()
    match = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not match:
        sys.exit(f"pin_moves: no PINS section in {path}")
    places = {}
    for entry in match.group(1).split(";\n"):
        head = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not head:
            continue
        name = head.group(1)
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if not place:
            sys.exit(f"pin_moves: signal pin {name} in {path} has no place")
        places[name] = (int(place.group(1)), int(place.group(2)))
    if not places:
        sys.exit(f"pin_moves: no signal pin in {path}")
    return places


def group(name):
    return re.sub(r"\[\d+\]$", "", name)


def main(old_path, new_path):
    old, new = pins(old_path), pins(new_path)
    if set(old) != set(new):
        sys.exit(f"pin_moves: the files differ in pins: {sorted(set(old) ^ set(new))}")
    moved = {name: (old[name], new[name]) for name in old if old[name] != new[name]}
    print(f"{len(old)} signal pins, {len(moved)} moved (um, DEF units / 1000)")
    groups = {}
    for name in old:
        groups.setdefault(group(name), []).append(name)
    for key in sorted(groups):
        names = groups[key]
        shifts = [moved[n] for n in names if n in moved]
        if not shifts:
            print(f"  {key:<14} {len(names):>3} pins, none moved")
            continue
        largest = max(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in shifts) / 1000.0
        old_span = [old[n] for n in names]
        new_span = [new[n] for n in names]

        def span(points):
            xs = [p[0] / 1000.0 for p in points]
            ys = [p[1] / 1000.0 for p in points]
            return f"x {min(xs):.2f}..{max(xs):.2f}, y {min(ys):.2f}..{max(ys):.2f}"

        print(f"  {key:<14} {len(names):>3} pins, {len(shifts)} moved, at most {largest:.2f} um; "
              f"was {span(old_span)}, now {span(new_span)}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(*sys.argv[1:])
