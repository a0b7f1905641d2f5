# CHECK_DIR=<views> $PYTHON_EXE scripts/handoff/check_obstructions.py
# Every metal shape drawn in the hand-off GDS, the SRAMs' own included, must lie under an obstruction or a pin of
# the abstract LEF on its layer, and the GDS must draw nothing on TopMetal2.

import os
import re
import sys
from pathlib import Path

import klayout.db

BLOCK = "sagebrush_red"
LAYERS = {
    "Metal1": (8, 0),
    "Metal2": (10, 0),
    "Metal3": (30, 0),
    "Metal4": (50, 0),
    "Metal5": (67, 0),
    "TopMetal1": (126, 0),
}
CHIP_LAYER = ("TopMetal2", (134, 0))


def finish(code, message):
    print(f"check_obstructions: {message}")
    sys.exit(code)


def lef_boxes(path, dbu):
    """Pin and obstruction rectangles of the LEF's one macro, by layer, in GDS database units."""
    boxes = {}
    layer = None
    inside = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if words[:2] == ["MACRO", BLOCK]:
            inside = True
        elif words[:2] == ["END", BLOCK]:
            inside = False
        elif inside and words[:1] == ["LAYER"]:
            layer = words[1]
        elif inside and words[:1] == ["RECT"]:
            match = re.fullmatch(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*", line)
            if not match or layer is None:
                finish(1, f"FAIL: {path.name} line {number} is not read: {line.strip()}")
            left, bottom, right, top = (round(float(value) / dbu) for value in match.groups())
            boxes.setdefault(layer, []).append(klayout.db.Box(left, bottom, right, top))
        elif inside and words[:1] in (["POLYGON"], ["PATH"]):
            finish(1, f"FAIL: {path.name} line {number} has a shape that this check does not read")
    if not boxes:
        finish(1, f"FAIL: {path.name} has no rectangle in macro {BLOCK}")
    return boxes


def main():
    views = os.environ.get("CHECK_DIR", "")
    if not views:
        finish(1, "FAIL: CHECK_DIR names no folder of views")
    gds = Path(views) / f"{BLOCK}.gds"
    lef = Path(views) / f"{BLOCK}.lef"
    for path in (gds, lef):
        if not path.is_file():
            finish(1, f"FAIL: cannot read {path}")

    layout = klayout.db.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != BLOCK:
        finish(1, f"FAIL: {gds.name} has the top cells {[cell.name for cell in tops]}")
    top = tops[0]
    boxes = lef_boxes(lef, layout.dbu)

    faults = 0
    print(f"{'layer':<10} {'drawn':>9} {'lef_rects':>9} {'uncovered':>9} {'area_um2':>10}")
    for name, (layer, datatype) in LAYERS.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            print(f"check_obstructions: {gds.name} draws nothing on {name}")
            faults += 1
            continue
        drawn = klayout.db.Region(top.begin_shapes_rec(index))
        cover = klayout.db.Region()
        for box in boxes.get(name, []):
            cover.insert(box)
        uncovered = drawn - cover
        area = uncovered.area() * layout.dbu * layout.dbu
        print(f"{name:<10} {drawn.count():>9} {len(boxes.get(name, [])):>9} {uncovered.count():>9} {area:>10.3f}")
        if not uncovered.is_empty():
            first = next(uncovered.each())
            print(f"check_obstructions: {name}: drawn metal outside the LEF's shapes, first at {first.bbox()}")
            faults += 1

    name, (layer, datatype) = CHIP_LAYER
    index = layout.find_layer(layer, datatype)
    if index is not None and not klayout.db.Region(top.begin_shapes_rec(index)).is_empty():
        print(f"check_obstructions: {gds.name} draws on {name}, which belongs to the chip")
        faults += 1
    if name in boxes:
        print(f"check_obstructions: {lef.name} has shapes on {name}, which belongs to the chip")
        faults += 1

    if faults:
        finish(1, f"FAIL: {faults} faults")
    finish(0, "PASS")


if __name__ == "__main__":
    main()
