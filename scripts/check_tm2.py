#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

SPACE_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0


def fail(message):
    print(f"check_tm2: FAIL: {message}")
    sys.exit(2)


def drawn_layer(map_path, name):
    # The kit's layer map gives the stream layer of every purpose, and the NET purpose is the drawn metal.
    if not os.path.isfile(map_path):
        fail(f"cannot read the layer map {map_path}")
    drawn = None
    stream_layers = set()
    with open(map_path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) == 4 and fields[0] == name and fields[2].isdigit() and fields[3].isdigit():
                stream_layers.add((int(fields[2]), int(fields[3])))
                if "NET" in fields[1].split(","):
                    drawn = (int(fields[2]), int(fields[3]))
    if drawn is None:
        fail(f"{map_path} gives no drawn {name} layer")
    return drawn, sorted(stream_layers)


def main():
    pdk = os.environ.get("PDK_ROOT", "")
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--map", default=os.path.join(pdk, "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"))
    parser.add_argument("--top", help="top cell, when the file holds more than one")
    arguments = parser.parse_args()

    (layer, datatype), stream_layers = drawn_layer(arguments.map, "TopMetal2")
    print(f"TopMetal2 drawn on {layer}/{datatype}, from {arguments.map}")

    if not os.path.isfile(arguments.gds):
        fail(f"cannot read {arguments.gds}")
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"cannot read {arguments.gds}: {error}")
    if arguments.top:
        top = layout.cell(arguments.top)
        if top is None:
            fail(f"{arguments.gds} has no cell {arguments.top}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{arguments.gds} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    if top.bbox().empty():
        fail(f"{top.name} in {arguments.gds} holds no shapes")
    print(f"{arguments.gds}: top {top.name}, {top.bbox().width() * layout.dbu:.1f} x "
          f"{top.bbox().height() * layout.dbu:.1f} um")
    present = sorted((info.layer, info.datatype) for info in layout.layer_infos())
    print("layers in the file: " + " ".join(f"{number}/{datatype}" for number, datatype in present))

    # shapes on every TopMetal2 purpose, counted through the hierarchy
    metal = None
    for stream_layer, stream_datatype in stream_layers:
        index = layout.find_layer(stream_layer, stream_datatype)
        shapes = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
        print(f"  {stream_layer}/{stream_datatype}: {shapes.count()} shapes")
        if (stream_layer, stream_datatype) == (layer, datatype):
            metal = shapes

    # TM2.bR
    # As in the kit's deck, lines are opened by half the width limit to keep those wider than it, and each is
    # checked against all TopMetal2 for a space under the limit over a projection longer than the run limit.
    # The kit's deck leaves inductor areas out, and this block draws none.
    half_width = round(WIDTH_UM / 2 / layout.dbu)
    wide = metal.sized(-half_width).sized(half_width)
    space = round(SPACE_UM / layout.dbu)
    run = round(RUN_UM / layout.dbu) + 1
    # Shielding is off, because with it the kit's deck passes two wide lines 3 um apart: the second line's own
    # edge hides it from the first. No third line fits in a gap under 5 um (2 um width and 2 um space each side).
    pairs = metal.separation_check(wide, space, False, db.Metrics.Euclidian, None, run, None, False)
    places = {}
    for pair in pairs.each():
        places.setdefault(pair.bbox(), pair.distance())
    print(f"TM2.bR: {wide.count()} TopMetal2 lines wider than {WIDTH_UM} um, "
          f"{len(places)} places under {SPACE_UM} um apart over more than {RUN_UM} um")
    for number, (box, distance) in enumerate(sorted(places.items(), key=lambda item: (item[0].left, item[0].bottom))):
        if number == 20:
            print(f"  and {len(places) - 20} more")
            break
        print(f"  {distance * layout.dbu:.3f} um apart, {box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f}"
              f" to {box.right * layout.dbu:.3f} {box.top * layout.dbu:.3f} um")
    if places:
        print("check_tm2: FAIL")
        sys.exit(1)
    print("check_tm2: PASS")


if __name__ == "__main__":
    main()
