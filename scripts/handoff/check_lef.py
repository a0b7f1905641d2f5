# CHECK_DIR=<views> CHECK_RESULTS=<flow results> openroad -python -no_init -exit scripts/handoff/check_lef.py

import os
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
import port_table  # noqa: E402

BLOCK = "sagebrush_red"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
CORNER_REACH_UM = 30.0
faults = []


def fault(message):
    faults.append(message)
    print(f"check_lef: {message}")


def finish(code, message):
    print(f"check_lef: {message}")
    sys.exit(code)


def shapes(boxes):
    return sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in boxes)


def edge_of(shape, width, height, dbu):
    """The die edges that a pin shape touches, and its centre's distance from the south-west corner in um."""
    _, x0, y0, x1, y1 = shape
    edges = set()
    if x0 == 0:
        edges.add("west")
    if x1 == width:
        edges.add("east")
    if y0 == 0:
        edges.add("south")
    if y1 == height:
        edges.add("north")
    corner = ((x0 + x1) / 2) ** 2 + ((y0 + y1) / 2) ** 2
    return edges, corner ** 0.5 / dbu


views = os.environ.get("CHECK_DIR", "")
results = os.environ.get("CHECK_RESULTS", "")
if not views or not results:
    finish(1, "FAIL: CHECK_DIR and CHECK_RESULTS must name the views and the flow results")
lef = Path(views) / f"{BLOCK}.lef"
odb_path = Path(results) / "6_final.odb"
doc = Path(__file__).resolve().parents[2] / "doc"
for path in (lef, odb_path):
    if not path.is_file():
        finish(1, f"FAIL: cannot read {path}")
try:
    expected = port_table.ports(doc)
except (OSError, port_table.TableError) as error:
    finish(1, f"FAIL: port table: {error}")

db = odb.dbDatabase.create()
odb.read_db(db, str(odb_path))
block = db.getChip().getBlock()
if block is None or block.getName() != BLOCK:
    finish(1, f"FAIL: {odb_path} holds no block {BLOCK}")
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
if die.xMin() != 0 or die.yMin() != 0:
    finish(1, f"FAIL: the die of {odb_path} does not start at the origin")
width, height = die.xMax(), die.yMax()

library = odb.read_lef(db, str(lef))
if library is None:
    finish(1, f"FAIL: {lef} cannot be read")
masters = library.getMasters()
if len(masters) != 1 or masters[0].getName() != BLOCK:
    finish(1, f"FAIL: {lef} holds {[master.getName() for master in masters]}, not the one macro {BLOCK}")
macro = masters[0]

# outline
if macro.getType() != "BLOCK":
    fault(f"class {macro.getType()}, not BLOCK")
if (macro.getWidth(), macro.getHeight()) != (width, height):
    fault(f"size {macro.getWidth() / dbu} x {macro.getHeight() / dbu} um, the die is {width / dbu} x {height / dbu} um")
if tuple(macro.getOrigin()) != (0, 0):
    fault("origin is not 0 0")

# pin names
lef_pins = {term.getName(): term for term in macro.getMTerms()}
odb_pins = {term.getName(): term for term in block.getBTerms()}
lef_signals = {name for name, term in lef_pins.items() if term.getSigType() not in ("POWER", "GROUND")}
odb_signals = {name for name, term in odb_pins.items() if term.getSigType() not in ("POWER", "GROUND")}
for name in sorted(lef_signals ^ odb_signals):
    fault(f"{name} is {'only in the LEF' if name in lef_signals else 'missing from the LEF'}")
for name in sorted(lef_signals ^ set(expected)):
    fault(f"{name} is {'in the LEF but not in the port table' if name in lef_signals else 'in the port table but not in the LEF'}")

# directions, shapes, layers and edges of signal pins
for name in sorted(lef_signals & odb_signals):
    term = lef_pins[name]
    direction = term.getIoType()
    if direction != odb_pins[name].getIoType():
        fault(f"{name} is {direction} in the LEF and {odb_pins[name].getIoType()} in the layout")
    if name in expected and direction != expected[name]["direction"].upper():
        fault(f"{name} is {direction} in the LEF and {expected[name]['direction']} in the port table")
    lef_shapes = shapes(box for pin in term.getMPins() for box in pin.getGeometry())
    odb_shapes = shapes(box for pin in odb_pins[name].getBPins() for box in pin.getBoxes())
    if not lef_shapes:
        fault(f"{name} has no shape in the LEF")
        continue
    if lef_shapes != odb_shapes:
        fault(f"{name}: shapes {lef_shapes} in the LEF, {odb_shapes} in the layout")
    for shape in lef_shapes:
        if shape[0] not in SIGNAL_LAYERS:
            fault(f"{name} has a shape on {shape[0]}, outside {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
        edges, corner = edge_of(shape, width, height, dbu)
        wanted = expected.get(name, {}).get("edge")
        if wanted == "south-west":
            good = bool(edges & {"south", "west"}) and corner <= CORNER_REACH_UM
        else:
            good = edges == {wanted}
        if not good:
            fault(f"{name} at {shape[1] / dbu:.2f}, {shape[2] / dbu:.2f} um touches {sorted(edges) or 'no edge'}, wanted {wanted}")

# supply pins
for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    if name not in lef_pins or name not in odb_pins:
        fault(f"supply pin {name} is missing from the {'LEF' if name not in lef_pins else 'layout'}")
        continue
    term = lef_pins[name]
    if term.getSigType() != use:
        fault(f"{name} is used as {term.getSigType()}, not {use}")
    lef_shapes = shapes(box for pin in term.getMPins() for box in pin.getGeometry())
    odb_shapes = shapes(box for pin in odb_pins[name].getBPins() for box in pin.getBoxes())
    if not lef_shapes or {shape[0] for shape in lef_shapes} != {SUPPLY_LAYER}:
        fault(f"{name} has shapes on {sorted({shape[0] for shape in lef_shapes})}, wanted {SUPPLY_LAYER} alone")
    if lef_shapes != odb_shapes:
        fault(f"{name}: {len(lef_shapes)} shapes in the LEF differ from the layout's {len(odb_shapes)}")
extra = sorted(set(lef_pins) - lef_signals - {"VDD", "VSS"})
if extra:
    fault(f"supply pins {extra} beyond VDD and VSS")

# obstructions
obstructions = shapes(macro.getObstructions())
obstruction_layers = sorted({shape[0] for shape in obstructions})
if obstruction_layers != sorted(SIGNAL_LAYERS + [SUPPLY_LAYER]):
    fault(f"obstructions on {obstruction_layers}, wanted {SIGNAL_LAYERS + [SUPPLY_LAYER]}")
for shape in obstructions:
    if shape[1] < 0 or shape[2] < 0 or shape[3] > width or shape[4] > height:
        fault(f"obstruction {shape} lies outside the outline")
        break
pin_shapes = [shape for term in lef_pins.values() for shape in shapes(box for pin in term.getMPins() for box in pin.getGeometry())]

# nothing on TopMetal2
used = {shape[0] for shape in obstructions + pin_shapes}
if "TopMetal2" in used:
    fault("the LEF has shapes on TopMetal2, which belongs to the chip")

print(f"check_lef: {len(lef_signals)} signal pins, {len(pin_shapes)} pin shapes, {len(obstructions)} obstructions on "
      f"{', '.join(obstruction_layers)}, outline {width / dbu} x {height / dbu} um")
if faults:
    finish(1, f"FAIL: {len(faults)} faults")
finish(0, "PASS")
