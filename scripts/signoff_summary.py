#!/usr/bin/env python3
"""Prints each check of a sign-off run's report.json with its status and item count, and the items of the checks
named after the path, for the run records' excerpts (two legs run side by side interleave their console output).

usage: signoff_summary.py OUT/report.json [CHECK ...]
"""
import json
import sys


def main(path, shown):
    report = json.load(open(path))
    checks = report.get("checks")
    if not checks:
        sys.exit(f"signoff_summary: no checks in {path}")
    for name in shown:
        if name not in checks:
            sys.exit(f"signoff_summary: no check {name} in {path}")
    print(f"{report['verdict']} {report['name']}, release bars: {'yes' if report.get('release') else 'no'}")
    for name, check in checks.items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item["status"] == "pass")
        print(f"{check['status'].upper():5} {name:12} {passed} of {len(items)} items passed")
        if name in shown:
            for item in items:
                print(f"        {item['name']}: {item['text'][:110]}")


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2:])
