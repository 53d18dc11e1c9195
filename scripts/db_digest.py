# Run as: openroad -python -exit scripts/db_digest.py DATABASE.odb DIGEST.txt
#     or: python3 scripts/db_digest.py --compare EXPECTED.txt ACTUAL.txt
#
# The digest holds one SHA-256 for each kind of object of a database, taken
# over a listing sorted by name, so two databases built alike give the same
# lines whatever order their objects were made in. With --compare, every
# section that differs is named and the exit code is 1.

import hashlib
import sys


# COMPARE
def read_digest(path):
    sections = {}
    with open(path) as digest:
        for line in digest:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"FAIL db digest: unreadable line in {path}: {line.strip()}")
            sections[fields[0]] = (fields[1], fields[2])
    if not sections:
        sys.exit(f"FAIL db digest: {path} holds no section")
    return sections


if len(sys.argv) == 4 and sys.argv[1] == "--compare":
    expected = read_digest(sys.argv[2])
    actual = read_digest(sys.argv[3])
    differing = []
    for name in sorted(set(expected) | set(actual)):
        if expected.get(name) != actual.get(name):
            differing.append(name)
            print(f"DIFFERS {name}: expected {expected.get(name)}, found {actual.get(name)}")
    if differing:
        print(f"FAIL db digest: {len(differing)} of {len(expected)} sections differ")
        sys.exit(1)
    print(f"PASS db digest: all {len(expected)} sections equal")
    sys.exit(0)

import odb  # noqa: E402

if len(sys.argv) != 3:
    sys.exit("usage: db_digest.py DATABASE.odb DIGEST.txt | --compare EXPECTED.txt ACTUAL.txt")

database = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
if database is None or database.getChip() is None:
    sys.exit(f"FAIL db digest: cannot read {sys.argv[1]}")
block = database.getChip().getBlock()
sections = []


def add(name, lines):
    text = "\n".join(sorted(lines))
    sections.append((name, len(lines), hashlib.sha256(text.encode()).hexdigest()))


def box(rect):
    return f"{rect.xMin()} {rect.yMin()} {rect.xMax()} {rect.yMax()}"


# OUTLINE AND ROWS
add("outline", [f"die {box(block.getDieArea())}", f"core {box(block.getCoreArea())}"])
add("rows", [f"{row.getName()} {row.getSite().getName()} {row.getOrigin()} {row.getOrient()} "
             f"{row.getSiteCount()}" for row in block.getRows()])

# PINS
pins = []
for bterm in block.getBTerms():
    shapes = [f"{bpin.getPlacementStatus()} " + " ".join(
        f"{b.getTechLayer().getName()} {box(b)}" for b in bpin.getBoxes()) for bpin in bterm.getBPins()]
    pins.append(f"{bterm.getName()} {bterm.getIoType()} {bterm.getNet().getName()} {' '.join(sorted(shapes))}")
add("pins", pins)

# CELLS
add("cells", [f"{inst.getName()} {inst.getMaster().getName()} {inst.getLocation()} {inst.getOrient()} "
              f"{inst.getPlacementStatus()}" for inst in block.getInsts()])

# NETS AND CONNECTIONS
add("nets", [f"{net.getName()} {net.getSigType()} {net.isSpecial()} "
             + " ".join(sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()))
             + " " + " ".join(sorted(bterm.getName() for bterm in net.getBTerms())) for net in block.getNets()])


# WIRES
def ops_of(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    D = odb.dbWireDecoder
    ops = []
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            return " ".join(ops)
        at = decoder.getJunctionId()
        if op == D.PATH:
            item = f"{decoder.getLayer().getName()},{decoder.getWireType()}"
        elif op in (D.JUNCTION, D.SHORT, D.VWIRE):
            item = f"{decoder.getJunctionValue()},{decoder.getWireType()}"
        elif op == D.POINT:
            item = ",".join(str(v) for v in decoder.getPoint())
        elif op == D.POINT_EXT:
            item = ",".join(str(v) for v in decoder.getPoint_ext())
        elif op == D.TECH_VIA:
            item = decoder.getTechVia().getName()
        elif op == D.VIA:
            item = decoder.getVia().getName()
        elif op == D.RECT:
            item = ",".join(str(wire.getData(at + i)) for i in range(4))
        elif op == D.ITERM:
            item = f"{decoder.getITerm().getInst().getName()}/{decoder.getITerm().getMTerm().getName()}"
        elif op == D.BTERM:
            item = decoder.getBTerm().getName()
        elif op == D.RULE:
            item = decoder.getRule().getName()
        else:
            item = ""
        ops.append(f"{op}:{item}")


wires = []
special = []
for net in block.getNets():
    if net.getWire() is not None:
        wires.append(f"{net.getName()} {ops_of(net.getWire())}")
    for swire in net.getSWires():
        for sbox in swire.getWires():
            layer = sbox.getTechLayer().getName() if sbox.getTechLayer() else sbox.getTechVia().getName() \
                if sbox.getTechVia() else sbox.getBlockVia().getName()
            special.append(f"{net.getName()} {swire.getWireType()} {layer} {box(sbox)}")
add("wires", wires)
add("special_wires", special)

# BLOCKAGES
add("blockages", [f"{box(b.getBBox())} {b.isSoft()} {b.getMaxDensity()}" for b in block.getBlockages()]
    + [f"{o.getBBox().getTechLayer().getName()} {box(o.getBBox())}" for o in block.getObstructions()])

with open(sys.argv[2], "w") as digest:
    digest.write(f"# written by scripts/db_digest.py from {sys.argv[1].split('/')[-1]}\n")
    for name, count, sha in sections:
        digest.write(f"{name} {count} {sha}\n")
for name, count, sha in sections:
    print(f"DIGEST {name} {count} {sha}")
