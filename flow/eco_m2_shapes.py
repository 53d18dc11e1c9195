# THE HELD M2 SHAPES AROUND AN ECO'S NEW CELLS
#
# Run by flow/eco11.tcl as `openroad -python flow/eco_m2_shapes.py` before it
# legalizes the new cells. Reads the routed source database (ECO_SOURCE) and
# writes, for every routed net, each of its M2 shapes that reaches into the
# window ECO_M2_WINDOW ("x1 y1 x2 y2" in database units): wire segments, the
# M2 plates of its vias and its patches (the router's RECT ops, metal for
# minimum area), one line "net x1 y1 x2 y2" each, to ECO_M2_OUT.
#
# On this block a cell's pins are M1 shapes, which the router reaches with a
# VIA12 whose M2 plate lies on an M2 track. A new cell whose pin lies under
# held M2 wires of other nets on every track that crosses it cannot be
# reached while every other wire is held (release 1.1's first routes: one
# M2 short at the same pin in each of two routes). flow/eco11.tcl reads these
# shapes and moves such a cell to another free site.
import os
import sys

import odb


def fail(message):
    print(f"ECO M2 SHAPES: FAIL {message}", flush=True)
    sys.exit(1)


env = os.environ
db = odb.read_db(odb.dbDatabase.create(), env["ECO_SOURCE"])
if db is None:
    fail(f"cannot read {env['ECO_SOURCE']}")
block = db.getChip().getBlock()
window = [int(v) for v in env["ECO_M2_WINDOW"].split()]
if len(window) != 4:
    fail(f"ECO_M2_WINDOW is not a box: {env['ECO_M2_WINDOW']}")


def inside(box):
    return box[0] < window[2] and window[0] < box[2] and box[1] < window[3] and window[1] < box[3]


def patches(wire):
    """The wire's RECT patches on M2: four offsets stored after the op, from
    the last point, on the decoder's layer."""
    D = odb.dbWireDecoder
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    last = None
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            return
        if op == D.POINT:
            last = tuple(decoder.getPoint())
        elif op == D.POINT_EXT:
            last = tuple(decoder.getPoint_ext())[:2]
        elif op in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE):
            last = None
        elif op == D.RECT:
            if last is None:
                fail(f"a patch of {wire.getNet().getName()} follows no point")
            at = decoder.getJunctionId()
            dx1, dy1, dx2, dy2 = (wire.getData(at + i) for i in range(4))
            if decoder.getLayer().getName() == "M2":
                yield (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)


count = 0
nets = 0
with open(env["ECO_M2_OUT"], "w") as out:
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.isSpecial():
            continue
        name = net.getName()
        shapes = []
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    x, y = shape.getViaXY()
                    for box in via.getBoxes():
                        if box.getTechLayer() is not None and box.getTechLayer().getName() == "M2":
                            shapes.append((x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
                elif shape.getTechLayer().getName() == "M2":
                    shapes.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
        shapes.extend(patches(wire))
        shapes = [s for s in shapes if inside(s)]
        if shapes:
            nets += 1
        for s in shapes:
            out.write(f"{name} {s[0]} {s[1]} {s[2]} {s[3]}\n")
            count += 1
print(f"ECO M2 SHAPES: {count} M2 shapes of {nets} nets in the window {window}", flush=True)
