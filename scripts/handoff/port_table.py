#!/usr/bin/env python3
"""Ports of sagebrush_red from the interface and specification tables, one bit a line: name, direction, clock,
edge (south-west for the corner pins) and port budget in ns."""

import fnmatch
import re
import sys
from pathlib import Path


class TableError(Exception):
    pass


def list_tables(text):
    """Each list-table of an reStructuredText document as a list of rows, each a list of cell texts."""
    tables = []
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        if not lines[index].startswith(".. list-table::"):
            index += 1
            continue
        index += 1
        rows = []
        while index < len(lines) and (lines[index].strip() == "" or lines[index].startswith(" ")):
            line = lines[index]
            row_start = re.match(r"^   \* - ?(.*)$", line)
            cell_start = re.match(r"^     - ?(.*)$", line)
            if row_start:
                rows.append([row_start.group(1).strip()])
            elif cell_start:
                if not rows:
                    raise TableError(f"cell before the first row: {line!r}")
                rows[-1].append(cell_start.group(1).strip())
            elif line.startswith("       ") and rows:
                rows[-1][-1] += " " + line.strip()
            elif line.strip() and not line.strip().startswith(":"):
                raise TableError(f"unparsed line in a list-table: {line!r}")
            index += 1
        tables.append(rows)
    return tables


def find_table(text, header):
    for rows in list_tables(text):
        if rows and rows[0] == header:
            return rows[1:]
    raise TableError(f"no list-table with the header {header}")


def expand(name):
    """sample_data[63:0] to its bits; a plain name to itself."""
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    return [f"{base}[{bit}]" for bit in range(low, high + 1)]


def ports(doc_dir):
    """{bit name: {"direction", "clock", "edge", "budget"}}"""
    interface = (Path(doc_dir) / "interface.rst").read_text()
    specification = (Path(doc_dir) / "specification.rst").read_text()

    found = {}
    for row in find_table(interface, ["Port", "Dir", "Width", "Clock", "Description"]):
        if len(row) != 5:
            raise TableError(f"port row with {len(row)} cells: {row}")
        name = row[0].strip("`")
        direction = {"in": "input", "out": "output"}.get(row[1])
        if not re.fullmatch(r"\w+", name) or direction is None or not row[2].isdigit():
            raise TableError(f"unparsed port row: {row}")
        width = int(row[2])
        bits = [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
        for bit in bits:
            found[bit] = {"direction": direction, "clock": row[3] or "-", "edge": None, "budget": None}

    for row in find_table(specification, ["Edge", "Pins"]):
        if len(row) != 2:
            raise TableError(f"pin row with {len(row)} cells: {row}")
        edge = {"south-west corner": "south-west"}.get(row[0], row[0])
        if edge not in {"north", "south", "east", "west", "south-west"}:
            raise TableError(f"unknown edge {row[0]!r}")
        patterns = re.findall(r"``([^`]+)``", row[1])
        if not patterns:
            raise TableError(f"no pin named in the row of the {row[0]} edge")
        for pattern in patterns:
            if "*" in pattern:
                matched = [bit for bit in found if fnmatch.fnmatchcase(bit, pattern)]
            else:
                matched = [bit for bit in expand(pattern) if bit in found]
            if not matched:
                raise TableError(f"{pattern} on the {row[0]} edge matches no port of the interface")
            for bit in matched:
                if found[bit]["edge"] not in (None, edge):
                    raise TableError(f"{bit} is on two edges")
                found[bit]["edge"] = edge

    for row in find_table(interface, ["Ports", "Clock", "Input delay (ns)", "Output delay (ns)"]):
        patterns = re.findall(r"``([^`]+)``", row[0])
        if not patterns:
            continue
        try:
            budgets = {"input": float(row[2]), "output": float(row[3])}
        except (IndexError, ValueError):
            raise TableError(f"unparsed port timing row: {row}")
        for pattern in patterns:
            matched = [bit for bit in found if fnmatch.fnmatchcase(bit, pattern)]
            if not matched:
                raise TableError(f"{pattern} in the port timing table matches no port")
            for bit in matched:
                if found[bit]["clock"] != row[1]:
                    raise TableError(f"{bit} is timed against {row[1]} but belongs to {found[bit]['clock']}")
                found[bit]["budget"] = budgets[found[bit]["direction"]]

    missing = sorted(bit for bit, port in found.items() if port["edge"] is None)
    if missing:
        raise TableError(f"no edge for {', '.join(missing)}")
    return found


def main():
    if len(sys.argv) != 2:
        print("usage: port_table.py DOC_DIR", file=sys.stderr)
        return 2
    try:
        table = ports(sys.argv[1])
    except (OSError, TableError) as error:
        print(f"port_table: FAIL: {error}")
        return 1
    for name, port in table.items():
        budget = "-" if port["budget"] is None else port["budget"]
        print(name, port["direction"], port["clock"], port["edge"], budget)
    return 0


if __name__ == "__main__":
    sys.exit(main())
