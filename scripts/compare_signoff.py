#!/usr/bin/env python3
"""Prints the slack of two sign-off runs side by side, as an RST table, for the run records.

usage: compare_signoff.py BEFORE/report.json AFTER/report.json BEFORE_NAME AFTER_NAME
"""
import json
import re
import sys

KINDS = ("setup", "hold", "output_setup", "output_hold", "recovery", "removal")


def slack(path):
    report = json.load(open(path))
    items = report["checks"].get("slack", {}).get("items", [])
    if not items:
        sys.exit(f"compare_signoff: no slack items in {path}")
    figures = {}
    for item in items:
        kind, mode, corner = item["name"].split("/")
        match = re.match(r"(-?[\d.]+) ns", item["text"])
        if kind in KINDS:
            if not match:
                sys.exit(f"compare_signoff: cannot read '{item['text']}' in {path}")
            figures[(mode, corner, kind)] = float(match.group(1))
    return figures


def main(before_path, after_path, before_name, after_name):
    before = slack(before_path)
    after = slack(after_path)
    if set(before) != set(after):
        sys.exit("compare_signoff: the two runs time different modes, corners or kinds")
    print(".. list-table::\n   :header-rows: 1\n")
    print(f"   * - Mode\n     - Corner\n     - Slack\n     - {before_name} (ns)\n     - {after_name} (ns)\n"
          "     - Change (ns)")
    for mode, corner, kind in sorted(before, key=lambda key: (key[0], key[1], KINDS.index(key[2]))):
        old = before[(mode, corner, kind)]
        new = after[(mode, corner, kind)]
        print(f"   * - {mode}\n     - {corner.split('_')[0]}\n     - {kind.replace('_', ' ')}\n"
              f"     - {old:+.4f}\n     - {new:+.4f}\n     - {new - old:+.4f}")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    main(*sys.argv[1:])
