# Run as: openroad -python -exit scripts/floorplan_release_bad.py GOOD.odb FOLDER
#
# Four damaged copies of a database, with one fault each, go into FOLDER.

import os
import sys

import odb

good, folder = sys.argv[1], sys.argv[2]
if not os.path.isfile(good):
    sys.exit(f"{good} does not exist")
os.makedirs(folder, exist_ok=True)
BANK = "g_bank\\[3\\].u_bank.u_sram"


def load():
    database = odb.read_db(odb.dbDatabase.create(), good)
    if database is None or database.getChip() is None:
        sys.exit(f"cannot read {good}")
    return database, database.getChip().getBlock()


def save(database, name, text):
    odb.write_db(database, os.path.join(folder, name))
    print(f"{name}: {text}")


def bank(block):
    inst = block.findInst(BANK)
    if inst is None:
        sys.exit(f"{good} has no {BANK}")
    inst.setPlacementStatus("PLACED")
    return inst


# BANK MOVED
# One channel east, 12.5 um.
database, block = load()
inst = bank(block)
x, y = inst.getLocation()
inst.setLocation(x + round(12.5 * block.getDbUnitsPerMicron()), y)
inst.setPlacementStatus("FIRM")
save(database, "bank_moved.odb", f"{BANK} moved from {x} {y} to {inst.getLocation()[0]} {y}")

# BANK FLIPPED
# Turned to R0 on its own outline, so only the orientation differs.
database, block = load()
inst = bank(block)
x, y = inst.getLocation()
before = inst.getOrient()
inst.setOrient("R0" if before != "R0" else "MY")
inst.setLocation(x, y)
inst.setPlacementStatus("FIRM")
save(database, "bank_flipped.odb", f"{BANK} turned from {before} to {inst.getOrient()} at {inst.getLocation()}")

# STRAP REMOVED
# The westmost VDD strap on M9.
database, block = load()
straps = [shape for swire in block.findNet("VDD").getSWires() for shape in swire.getWires()
          if not shape.isVia() and shape.getTechLayer().getName() == "M9" and shape.getWireShapeType() == "STRIPE"]
if not straps:
    sys.exit(f"{good} has no VDD strap on M9")
strap = min(straps, key=lambda shape: (shape.xMin(), shape.yMin()))
text = f"VDD M9 strap {strap.xMin()} {strap.yMin()} {strap.xMax()} {strap.yMax()} removed"
odb.dbSBox.destroy(strap)
save(database, "strap_removed.odb", text)

# SUPPLY PIN MOVED
# The westmost VDD pin shape, half a strap pitch (5.4 um) east.
database, block = load()
bterm = block.findBTerm("VDD")
if bterm is None or not bterm.getBPins():
    sys.exit(f"{good} has no VDD pin")
shapes = [(shape.xMin(), shape.yMin(), bpin, shape) for bpin in bterm.getBPins() for shape in bpin.getBoxes()]
x1, y1, bpin, shape = min(shapes, key=lambda item: item[:2])
layer, x2, y2 = shape.getTechLayer(), shape.xMax(), shape.yMax()
step = round(5.4 * block.getDbUnitsPerMicron())
odb.dbBox.destroy(shape)
odb.dbBox.create(bpin, layer, x1 + step, y1, x2 + step, y2)
save(database, "supply_pin_moved.odb", f"VDD pin shape {x1} {y1} {x2} {y2} on {layer.getName()} moved {step} east")
