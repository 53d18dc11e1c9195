# Run as: openroad -python -exit scripts/floorplan_release.py write DATABASE.odb FACTS.txt [SOURCE]
#     or: openroad -python -exit scripts/floorplan_release.py check REFERENCE.txt DATABASE.odb
#
# The floorplan facts of a database are its banks (name, master, origin in
# database units, orientation), the special wires of its supply nets and
# its supply terminals with their pin shapes. Straps are listed shape by
# shape. Followpins, via fill and vias run to tens of thousands of shapes,
# so each group of them (net and layer, or net and via) is kept as its
# count and a SHA-256 of its sorted shape list.

import hashlib
import os
import re
import sys

KINDS = ("banks", "straps", "supply_pins")


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def box(shape):
    return f"{shape.xMin()} {shape.yMin()} {shape.xMax()} {shape.yMax()}"


def fail_input(text):
    print(f"FAIL input: {text}")
    sys.exit(1)


# FACTS OF A DATABASE
# One line for each fact, its first word naming the kind.
def facts(path):
    import odb

    if not os.path.isfile(path):
        fail_input(f"{path} does not exist")
    database = odb.read_db(odb.dbDatabase.create(), path)
    if database is None or database.getChip() is None or database.getChip().getBlock() is None:
        fail_input(f"cannot read a block from {path}")
    block = database.getChip().getBlock()
    lines = [f"units {block.getDbUnitsPerMicron()}"]

    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            x, y = inst.getLocation()
            lines.append(f"bank {inst.getName()} {inst.getMaster().getName()} {x} {y} {inst.getOrient()}")

    groups = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    via = shape.getBlockVia() or shape.getTechVia()
                    x, y = shape.getViaXY()
                    groups.setdefault(f"{net.getName()} via {via.getName()}", []).append(f"{x} {y}")
                elif shape.getWireShapeType() == "STRIPE":
                    lines.append(f"strap {net.getName()} {shape.getTechLayer().getName()} STRIPE {box(shape)}")
                else:
                    group = f"{net.getName()} {shape.getTechLayer().getName()} {shape.getWireShapeType()}"
                    groups.setdefault(group, []).append(box(shape))
    for group, shapes in groups.items():
        listing = "\n".join(sorted(shapes, key=natural))
        lines.append(f"strap_group {group} {len(shapes)} {hashlib.sha256(listing.encode()).hexdigest()}")

    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("POWER", "GROUND"):
            continue
        net = bterm.getNet().getName() if bterm.getNet() else "none"
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                lines.append(f"supply_pin {bterm.getName()} {bterm.getSigType()} {bterm.getIoType()} {net} "
                             f"{bpin.getPlacementStatus()} {shape.getTechLayer().getName()} {box(shape)}")
    return sorted(lines, key=natural)


# COMPARISON
# Each kind maps a key that names the object to its value: a bank's name to
# its master, origin and orientation, a listed shape to the number of its
# copies, a group to its count and digest.
def split(lines):
    kinds = {kind: {} for kind in KINDS}
    units = None
    for line in lines:
        fields = line.split()
        if fields[0] == "units" and len(fields) == 2:
            units = fields[1]
        elif fields[0] == "bank" and len(fields) == 6:
            kinds["banks"][fields[1]] = " ".join(fields[2:])
        elif fields[0] == "strap_group" and len(fields) >= 6:
            kinds["straps"][" ".join(fields[1:-2])] = f"{fields[-2]} shapes, sha256 {fields[-1]}"
        elif fields[0] in ("strap", "supply_pin"):
            shapes = kinds["straps" if fields[0] == "strap" else "supply_pins"]
            key = " ".join(fields[1:])
            shapes[key] = shapes.get(key, 0) + 1
        else:
            return None, None
    return units, kinds


def short(value):
    return re.sub(r"\b([0-9a-f]{12})[0-9a-f]{52}\b", r"\1", str(value))


def compare(expected, found, noun):
    missing = [key for key in expected if key not in found]
    extra = [key for key in found if key not in expected]
    changed = [key for key in expected if key in found and expected[key] != found[key]]
    if not (missing or extra or changed):
        return None
    notes = [f"{len(changed)} changed, {len(missing)} missing and {len(extra)} extra of {len(expected)} {noun}"]
    notes += [f"{key} is {short(found[key])}, {short(expected[key])} in the reference"
              for key in sorted(changed, key=natural)[:3]]
    notes += [f"{key} is missing" for key in sorted(missing, key=natural)[:3]]
    notes += [f"{key} is extra" for key in sorted(extra, key=natural)[:3]]
    return "; ".join(notes)


def check(reference_path, database_path):
    if not os.path.isfile(reference_path):
        fail_input(f"reference {reference_path} does not exist")
    with open(reference_path) as reference:
        lines = [line.strip() for line in reference if line.strip() and not line.startswith("#")]
    reference_units, expected = split(lines)
    if expected is None or reference_units is None or not all(expected.values()):
        fail_input(f"{reference_path} is not a floorplan reference with banks, straps and supply pins")
    units, found = split(facts(database_path))
    if units != reference_units:
        fail_input(f"{database_path} has {units} units to the micron, the reference {reference_units}")

    groups = [value for value in expected["straps"].values() if isinstance(value, str)]
    grouped = sum(int(value.split()[0]) for value in groups)
    terminals = " and ".join(sorted({key.split()[0] for key in expected["supply_pins"]}))
    passes = {
        "banks": f"{len(expected['banks'])} banks at the reference's origins and orientations",
        "straps": f"{len(expected['straps']) - len(groups)} straps and {len(groups)} groups of "
                  f"{grouped} followpin, fill and via shapes equal to the reference",
        "supply_pins": f"{len(expected['supply_pins'])} pin shapes of {terminals} equal to the reference",
    }
    nouns = {"banks": "banks", "straps": "straps and groups", "supply_pins": "supply pin shapes"}
    failed = 0
    for kind in KINDS:
        fault = compare(expected[kind], found[kind], nouns[kind])
        print(f"FAIL {kind}: {fault}" if fault else f"PASS {kind}: {passes[kind]}")
        failed += fault is not None
    print(f"{len(KINDS) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


# MAIN
if len(sys.argv) in (4, 5) and sys.argv[1] == "write":
    lines = facts(sys.argv[2])
    with open(sys.argv[2], "rb") as database:
        database_digest = hashlib.file_digest(database, "sha256").hexdigest()
    source = sys.argv[4] if len(sys.argv) == 5 else sys.argv[2]
    with open(sys.argv[3], "w") as output:
        output.write(f"# Generated by scripts/floorplan_release.py (make floorplan-reference) from {source}, "
                     f"SHA-256 {database_digest}. Do not edit.\n")
        output.write("\n".join(lines) + "\n")
    print(f"{sys.argv[3]}: {len(lines)} facts of {sys.argv[2]}")
elif len(sys.argv) == 4 and sys.argv[1] == "check":
    check(sys.argv[2], sys.argv[3])
else:
    print("usage: floorplan_release.py write DATABASE.odb FACTS.txt [SOURCE] | check REFERENCE.txt DATABASE.odb")
    sys.exit(2)
