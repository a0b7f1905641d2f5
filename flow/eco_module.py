#!/usr/bin/env python3
"""Writes one module of a mapped netlist as a list that an ECO change script can copy into a database.

usage: eco_module.py NETLIST MODULE OUT

Each line of OUT is 'cell MASTER NAME' or 'pin NAME PIN NET'. A net that is a port bit of the module is written as
'port:NAME[BIT]' (or 'port:NAME'), any other net by its name inside the module.
"""
import re
import sys


def fail(message):
    print(f"eco_module: FAIL: {message}")
    sys.exit(1)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        sys.exit(2)
    netlist, wanted, out = sys.argv[1:]
    text = open(netlist).read()

    # the module's text, matched on its name with yosys's uniquifying suffix allowed
    body = None
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)\);\n(.*?)^endmodule", text, re.M | re.S):
        name = plain(match.group(1))
        if name == wanted or name.startswith(wanted + "$"):
            if body is not None:
                fail(f"more than one module matches {wanted}")
            body = match.group(3)
    if body is None:
        fail(f"no module {wanted} in {netlist}")

    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            ports[plain(name)] = width.strip()

    def net_name(token):
        token = token.strip()
        bit = re.fullmatch(r"(\\?\S+?)\s*\[(\d+)\]", token)
        base, index = (plain(bit.group(1)), bit.group(2)) if bit else (plain(token), None)
        if base in ports:
            return f"port:{base}" + (f"[{index}]" if index is not None else "")
        if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", token):
            fail(f"constant {token} on a cell pin; map constants to tie cells first")
        return plain(token) if index is None else f"{base}[{index}]"

    if re.search(r"^\s*assign\b", body, re.M):
        fail(f"{wanted} has assign statements, which the copy does not handle")

    lines = []
    cells = 0
    for master, name, pins in re.findall(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.M | re.S):
        lines.append(f"cell {master} {plain(name)}")
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
            if net.strip() == "":
                continue
            lines.append(f"pin {plain(name)} {pin} {net_name(net)}")
        cells += 1
    if cells == 0:
        fail(f"{wanted} has no cells")
    with open(out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"eco_module: {cells} cells of {wanted} written to {out}")


if __name__ == "__main__":
    main()
