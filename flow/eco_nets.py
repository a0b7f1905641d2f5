#!/usr/bin/env python3
"""DEF rewrites for the ECO's route.

hold TECH_LEF PLACED_DEF CHANGED_NETS SCRATCH_DEF [RELEASED]
    Moves every routed net that the change list does not touch into SPECIALNETS, its wires and vias written as
    special wiring, so that the detailed router keeps them as they are and routes only the changed nets.
guides ALL_GUIDES CHANGED_NETS OLD_WIRES PLACED_DEF GUIDES
    Keeps the changed nets' route guides from a global route of the whole patched block, except for each net that
    takes over a port net's path: its guides are the gcells of that old wire, and the room by the new cells.
release ROUTE_DRC CHANGED_NETS RELEASED PLACED_DEF OLD_WIRES
    Releases the held nets that the scratch route's violations name: they are routed again in the next round, guided
    along their old wires.
routes ROUTED_DEF CHANGED_NETS ROUTES
    Writes the changed nets' routing from the scratch session's DEF as a list that flow/eco_route.tcl encodes into
    the patched database.
"""
import re
import sys


def fail(message):
    print(f"eco_nets: FAIL: {message}")
    sys.exit(1)


def section(text, name):
    start = re.search(rf"^{name} (\d+) ;\n", text, re.M)
    end = re.search(rf"^END {name}\n", text, re.M)
    if not start or not end:
        fail(f"no {name} section")
    return start, end


def entries(body):
    # each entry starts with '- ' at the line's start and ends with a line that ends in ';'
    result = []
    current = []
    for line in body.splitlines():
        if not line.strip():
            continue
        current.append(line)
        if line.rstrip().endswith(";"):
            result.append("\n".join(current))
            current = []
    if current:
        fail("a net entry has no closing ';'")
    return result


def entry_name(entry):
    return entry.split()[1]


def tokens(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


def split_entry(entry):
    """Returns the header tokens, the NONDEFAULTRULE name and the routing statements (token lists)."""
    words = tokens(entry.rstrip().rstrip(";"))
    header = []
    rule = None
    statements = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words) and words[index + 1] == "ROUTED":
            index += 2
            statement = []
            while index < len(words) and words[index] != "+":
                if words[index] == "NEW":
                    statements.append(statement)
                    statement = []
                else:
                    statement.append(words[index])
                index += 1
            statements.append(statement)
            continue
        if word == "+" and index + 1 < len(words) and words[index + 1] in ("FIXED", "COVER", "NOSHIELD"):
            fail(f"net {words[1]}: + {words[index + 1]} wiring is not handled")
        if word == "NONDEFAULTRULE":
            rule = words[index + 1]
        header.append(word)
        index += 1
    return header, rule, statements


def statement_items(net, statement):
    """Returns a routing statement's layer, whether it tapers, and its items in order: ('point', x, y, extension),
    ('via', name) and ('rect', dx1, dy1, dx2, dy2); extension is None where the DEF gives none."""
    layer = statement[0]
    index = 1
    taper = False
    if index < len(statement) and statement[index] == "TAPER":
        taper = True
        index += 1
    items = []
    previous = None
    while index < len(statement):
        word = statement[index]
        if word == "(":
            close = statement.index(")", index)
            values = statement[index + 1:close]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            previous = (x, y)
            items.append(("point", x, y, int(values[2]) if len(values) > 2 else None))
            index = close + 1
        elif word == "RECT":
            close = statement.index(")", index)
            items.append(("rect",) + tuple(int(value) for value in statement[index + 2:close]))
            index = close + 1
        elif word in ("TAPERRULE", "STYLE", "MASK", "VIRTUAL"):
            fail(f"net {net}: {word} is not handled")
        else:
            items.append(("via", word))
            index += 1
    return layer, taper, items


def parse_statement(net, statement):
    """Yields ('segment', layer, taper, (x1, y1, e1), (x2, y2, e2)), ('via', layer, name, x, y) and
    ('rect', layer, x1, y1, x2, y2) from one routing statement."""
    layer, taper, items = statement_items(net, statement)
    previous = None
    after_via = False
    for item in items:
        if item[0] == "point":
            if after_via:
                fail(f"net {net}: a point follows a via in one statement")
            point = item[1:]
            if previous is not None:
                yield ("segment", layer, taper, previous, point)
            previous = point
        elif item[0] == "rect":
            dx1, dy1, dx2, dy2 = item[1:]
            yield ("rect", layer, previous[0] + dx1, previous[1] + dy1, previous[0] + dx2, previous[1] + dy2)
        else:
            if previous is None:
                fail(f"net {net}: via {item[1]} before any point")
            yield ("via", layer, item[1], previous[0], previous[1])
            after_via = True


def layer_widths(tech_lef):
    widths = {}
    layer = None
    routing = False
    for line in open(tech_lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) > 1:
            layer = words[1]
            routing = False
        elif words[0] == "TYPE" and layer:
            routing = words[1].rstrip(";") == "ROUTING"
        elif words[0] == "WIDTH" and layer and routing and layer not in widths:
            widths[layer] = int(round(float(words[1].rstrip(";")) * 1000))
        elif words[0] == "END" and len(words) > 1 and words[1] == layer:
            layer = None
    if not widths:
        fail(f"no routing layer widths in {tech_lef}")
    return widths


def rule_widths(text):
    rules = {}
    match = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES\n", text, re.M | re.S)
    if not match:
        return rules
    name = None
    for line in match.group(1).splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "-":
            name = words[1]
            rules[name] = {}
        elif len(words) >= 5 and words[0] == "+" and words[1] == "LAYER" and words[3] == "WIDTH":
            rules[name][words[2]] = int(words[4])
    return rules


def special_wiring(net, statements, width_of):
    lines = []
    for statement in statements:
        for item in parse_statement(net, statement):
            if item[0] == "segment":
                _, layer, taper, start, end = item
                width = width_of(layer, taper)
                half = width // 2
                (x1, y1, e1), (x2, y2, e2) = start, end
                e1 = half if e1 is None else e1
                e2 = half if e2 is None else e2
                if (x1, y1) == (x2, y2):
                    side = max(e1, e2, half)
                    lines.append(f"{layer} {2 * side} ( {x1 - side} {y1} 0 ) ( {x1 + side} {y1} 0 )")
                else:
                    lines.append(f"{layer} {width} ( {x1} {y1} {e1} ) ( {x2} {y2} {e2} )")
            elif item[0] == "via":
                _, layer, name, x, y = item
                lines.append(f"{layer} 0 ( {x} {y} ) {name}")
            else:
                # a patch, as a path along its longer side; an odd height grows by one unit
                _, layer, x1, y1, x2, y2 = item
                if x2 - x1 >= y2 - y1:
                    width = y2 - y1 + (y2 - y1) % 2
                    middle = (y1 + y2) // 2
                    lines.append(f"{layer} {width} ( {x1} {middle} 0 ) ( {x2} {middle} 0 )")
                else:
                    width = x2 - x1 + (x2 - x1) % 2
                    middle = (x1 + x2) // 2
                    lines.append(f"{layer} {width} ( {middle} {y1} 0 ) ( {middle} {y2} 0 )")
    return lines


def hold(tech_lef, placed_def, changed_file, scratch_def, released_file=None):
    text = open(placed_def).read()
    changed = set(open(changed_file).read().split())
    released = set(open(released_file).read().split()) if released_file else set()
    defaults = layer_widths(tech_lef)
    rules = rule_widths(text)
    net_start, net_end = section(text, "NETS")
    special_start, special_end = section(text, "SPECIALNETS")
    kept = []
    held = []
    unrouted = []
    found = set()
    for entry in entries(text[net_start.end():net_end.start()]):
        name = entry_name(entry)
        header, rule, statements = split_entry(entry)
        if name in released:
            found.add(name)
            if not statements:
                fail(f"released net {name} has no wiring")
            kept.append(" ".join(word for word in header if word != ";") + " ;")
            continue
        if name in changed:
            found.add(name)
            if statements:
                fail(f"changed net {name} still has wiring")
            kept.append(entry)
            continue
        if not statements:
            unrouted.append(name)
            kept.append(entry)
            continue
        if rule is not None and rule not in rules:
            fail(f"net {name}: rule {rule} is not in NONDEFAULTRULES")

        def width_of(layer, taper, rule=rule):
            if rule is not None and not taper:
                return rules[rule].get(layer, defaults[layer])
            return defaults[layer]

        header = [word for word in header if word != ";"]
        if "NONDEFAULTRULE" in header:
            at = header.index("NONDEFAULTRULE")
            del header[at - 1:at + 2]
        wiring = special_wiring(name, statements, width_of)
        body = "    " + " ".join(header) + "\n      + ROUTED " + "\n      NEW ".join(wiring) + " ;"
        held.append(body)
    missing = (changed | released) - found
    if missing:
        fail(f"changed nets not in {placed_def}: {' '.join(sorted(missing))}")
    specials = entries(text[special_start.end():special_end.start()])
    out = (text[:special_start.start()]
           + f"SPECIALNETS {len(specials) + len(held)} ;\n" + "\n".join(specials) + "\n" + "\n".join(held) + "\n"
           + text[special_end.start():net_start.start()]
           + f"NETS {len(kept)} ;\n" + "\n".join(kept) + "\n"
           + text[net_end.start():])
    open(scratch_def, "w").write(out)
    print(f"eco_nets: {len(held)} nets held as special wiring, {len(found)} changed nets to route, "
          f"{len(unrouted)} other nets without wiring: {' '.join(unrouted[:20])}")


def routes(routed_def, changed_file, routes_file):
    text = open(routed_def).read()
    changed = set(open(changed_file).read().split())
    net_start, net_end = section(text, "NETS")
    lines = []
    found = set()
    for entry in entries(text[net_start.end():net_end.start()]):
        name = entry_name(entry)
        if name not in changed:
            continue
        found.add(name)
        header, rule, statements = split_entry(entry)
        if rule is not None:
            fail(f"changed net {name} has rule {rule}")
        if not statements:
            fail(f"changed net {name} was not routed")
        lines.append(f"net {{{name}}}")
        for statement in statements:
            layer, taper, items = statement_items(name, statement)
            lines.append(f"path {layer}")
            for item in items:
                if item[0] == "point":
                    lines.append(f"point {item[1]} {item[2]}" + ("" if item[3] is None else f" {item[3]}"))
                else:
                    lines.append(" ".join(str(value) for value in item))
        lines.append("end")
    missing = changed - found
    if missing:
        fail(f"changed nets not in {routed_def}: {' '.join(sorted(missing))}")
    open(routes_file, "w").write("\n".join(lines) + "\n")
    print(f"eco_nets: routing of {len(found)} changed nets written")


GCELL = 7200
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def gcells(die, x0, y0, x1, y1, grow=0):
    """The gcell-aligned box that covers a rectangle, grown by whole gcells and cut at the die."""
    return (max(0, (min(x0, x1) // GCELL - grow) * GCELL), max(0, (min(y0, y1) // GCELL - grow) * GCELL),
            min(die[0], (max(x0, x1) // GCELL + 1 + grow) * GCELL),
            min(die[1], (max(y0, y1) // GCELL + 1 + grow) * GCELL))


def old_wire_guides(old_wires, die):
    guides = {}
    name = None
    for line in open(old_wires):
        words = line.split()
        if not words:
            continue
        if words[0] == "net":
            name = words[1]
            guides[name] = set()
        elif words[0] == "segment":
            x0, y0, x1, y1 = (int(value) for value in words[2:6])
            guides[name].add(gcells(die, x0, y0, x1, y1) + (words[1],))
        elif words[0] == "via":
            x, y = int(words[3]), int(words[4])
            guides[name].add(gcells(die, x, y, x, y) + (words[1],))
            guides[name].add(gcells(die, x, y, x, y) + (words[2],))
        elif words[0] == "room":
            x0, y0, x1, y1 = (int(value) for value in words[1:5])
            for layer in LAYERS:
                guides[name].add(gcells(die, x0, y0, x1, y1, grow=1) + (layer,))
        else:
            fail(f"cannot read '{line.strip()}' in {old_wires}")
    return guides


def guides(all_guides, changed_file, old_wires, placed_def, guides_file):
    changed = set(open(changed_file).read().split())
    area = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", open(placed_def).read(), re.M)
    if not area:
        fail(f"no rectangular DIEAREA from the origin in {placed_def}")
    own = old_wire_guides(old_wires, (int(area.group(1)), int(area.group(2))))
    if not set(own) <= changed:
        fail(f"old wires of nets that are not changed: {' '.join(sorted(set(own) - changed))}")
    kept = []
    found = set()
    lines = open(all_guides).read().splitlines()
    index = 0
    while index < len(lines):
        name = lines[index].strip()
        if index + 1 >= len(lines) or lines[index + 1].strip() != "(":
            fail(f"cannot read the guide file at line {index + 1}")
        close = lines.index(")", index + 1)
        if name in changed:
            found.add(name)
            if name in own:
                kept.extend([name, "("] + [" ".join(str(value) for value in box) for box in sorted(own[name])] + [")"])
            else:
                kept.extend(lines[index:close + 1])
        index = close + 1
    missing = changed - found
    if missing:
        fail(f"changed nets without guides: {' '.join(sorted(missing))}")
    open(guides_file, "w").write("\n".join(kept) + "\n")
    print(f"eco_nets: guides of {len(found)} changed nets kept, {len(own)} of them along their old wires")


def release(route_drc, changed_file, released_file, placed_def, old_wires):
    """Adds the held nets that the route's violations name to the released list, with their wires as guides."""
    changed = set(open(changed_file).read().split())
    released = open(released_file).read().split()
    names = []
    for line in open(route_drc):
        if line.strip().startswith("srcs:"):
            for source in line.split()[1:]:
                if not source.startswith("net:"):
                    fail(f"violation against {source} in {route_drc}, which no net release can clear")
                name = source[4:]
                if name not in changed and name not in released and name not in names:
                    names.append(name)
    if not names:
        fail(f"the violations in {route_drc} name no held net")
    text = open(placed_def).read()
    net_start, net_end = section(text, "NETS")
    lines = []
    for entry in entries(text[net_start.end():net_end.start()]):
        name = entry_name(entry)
        if name not in names:
            continue
        header, rule, statements = split_entry(entry)
        if rule is not None:
            fail(f"net {name} has rule {rule} and is not released")
        lines.append(f"net {name}")
        for statement in statements:
            for item in parse_statement(name, statement):
                if item[0] == "segment":
                    _, layer, taper, start, end = item
                    lines.append(f"segment {layer} {start[0]} {start[1]} {end[0]} {end[1]}")
                elif item[0] == "via":
                    _, layer, via, x, y = item
                    cut = re.match(r"Via(\d)", via)
                    if not cut:
                        fail(f"net {name}: cannot tell the layers of via {via}")
                    lines.append(f"via Metal{cut.group(1)} Metal{int(cut.group(1)) + 1} {x} {y}")
                else:
                    _, layer, x1, y1, x2, y2 = item
                    lines.append(f"segment {layer} {x1} {y1} {x2} {y2}")
    if len([line for line in lines if line.startswith("net ")]) != len(names):
        fail("a released net is not in the placed DEF")
    open(released_file, "a").write("".join(f"{name}\n" for name in names))
    open(old_wires, "a").write("\n".join(lines) + "\n")
    print(f"eco_nets: {len(names)} held nets released: {' '.join(names)}")



if __name__ == "__main__":
    if len(sys.argv) in (6, 7) and sys.argv[1] == "hold":
        hold(*sys.argv[2:])
    elif len(sys.argv) == 7 and sys.argv[1] == "guides":
        guides(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == "routes":
        routes(*sys.argv[2:])
    elif len(sys.argv) == 7 and sys.argv[1] == "release":
        release(*sys.argv[2:])
    else:
        print(__doc__)
        sys.exit(2)
