# THE NETS OF AN ECO ROUND: WIRES RESTORED, CHANGED NETS ROUTED
#
# Run by flow/eco.tcl as `openroad -python flow/eco_route.py` in the flow's
# environment, after it has written the patched database (ECO_PATCH_ODB),
# the nets whose wires are to be restored from the routed source
# (ECO_RESTORE_NETS, from ECO_SOURCE) and the nets whose pins changed
# (ECO_PATCH_NETS). It writes ECO_PATCH_OUT.
#
# Restoring. The resizer takes the wires off every net of a cell whose
# flavour it swaps, though a flavour keeps the footprint and the pin shapes
# (run r14_eco: 204 nets without parasitics at sign-off after 60 swaps).
# Those nets' wires are copied back from the routed source, unchanged.
#
# Routing. On this block the router cannot take the whole routed database
# again: it re-routes every tile with the old wiring loaded and ran out of
# memory (runs/r14_eco.rst). Here the changed nets are routed in a scratch
# design, read from the patched database's DEF, in which every other net is
# special, with its wires near the changed nets copied as special wires, so
# that the router sees them as fixed shapes and routes the changed nets
# only. The scratch design is read from the DEF because from the database
# the router's write-back stopped in the access points that the first route
# had stored (dbITerm::setAccessPoint, a segmentation fault). The router also
# rewrites the held nets' wires in the scratch design, so only the changed
# nets' wires are taken from it.
#
# Every wire is copied op by op, objects by name, and each copy's op stream
# is compared with its source's. ECO_PATCH_OUT is written only if every copy
# is equal, the router ended with no violation, every changed net has a wire,
# and each route stays inside the windows whose held wires it saw.
import os
import sys

import odb
from openroad import Design, Tech


def fail(message):
    print(f"ECO ROUTE: FAIL {message}", flush=True)
    sys.exit(1)


def box_of(obj):
    box = obj.getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def names_in(path):
    return open(path).read().split() if path and os.path.exists(path) else []


def ops_of(wire):
    """The wire's op stream with objects by name, RECT offsets included."""
    D = odb.dbWireDecoder
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    result = []
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            return result
        at = decoder.getJunctionId()
        if op == D.PATH:
            item = (decoder.getLayer().getName(), str(decoder.getWireType()))
        elif op in (D.JUNCTION, D.SHORT, D.VWIRE):
            item = (decoder.getJunctionValue(), str(decoder.getWireType()))
        elif op == D.POINT:
            item = tuple(decoder.getPoint())
        elif op == D.POINT_EXT:
            item = tuple(decoder.getPoint_ext())
        elif op == D.TECH_VIA:
            item = decoder.getTechVia().getName()
        elif op == D.VIA:
            item = decoder.getVia().getName()
        elif op == D.RECT:
            item = tuple(wire.getData(at + i) for i in range(4))
        elif op == D.ITERM:
            item = (decoder.getITerm().getInst().getName(), decoder.getITerm().getMTerm().getName())
        elif op == D.BTERM:
            item = decoder.getBTerm().getName()
        else:
            item = None
        result.append((at, op, item))


def patches_of(wire):
    """The wire's RECT patches as (layer, box): the four offsets stored after
    the op, from the last point, on the decoder's layer."""
    D = odb.dbWireDecoder
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    last = None
    result = []
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            return result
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
            result.append((decoder.getLayer(), (last[0] + dx1, last[1] + dy1,
                                                last[0] + dx2, last[1] + dy2)))


def copy_wire(source, target, dst_db):
    """Copies the wire of net source into net target of another database,
    objects by name, and checks the copy's op stream against the source's."""
    D = odb.dbWireDecoder
    ref_block = dst_db.getChip().getBlock()
    ref_tech = dst_db.getTech()
    if target.getWire() is not None:
        odb.dbWire_destroy(target.getWire())
    wire = odb.dbWire_create(target)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    decoder = odb.dbWireDecoder()
    decoder.begin(source.getWire())
    source_wire = source.getWire()

    def layer():
        return ref_tech.findLayer(decoder.getLayer().getName())

    # A changed net is a signal net on the default rule; a path with a
    # non-default rule (the clock nets' RULE op) is refused, not copied.
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            break
        if op == D.PATH:
            encoder.newPath(layer(), decoder.getWireType())
        elif op == D.JUNCTION:
            encoder.newPath(decoder.getJunctionValue(), decoder.getWireType())
        elif op == D.SHORT:
            encoder.newPathShort(decoder.getJunctionValue(), layer(), decoder.getWireType())
        elif op == D.VWIRE:
            encoder.newPathVirtualWire(decoder.getJunctionValue(), layer(), decoder.getWireType())
        elif op == D.POINT:
            x, y = decoder.getPoint()
            encoder.addPoint(x, y)
        elif op == D.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            encoder.addPoint(x, y, ext)
        elif op == D.TECH_VIA:
            via = ref_tech.findVia(decoder.getTechVia().getName())
            if via is None:
                fail(f"via {decoder.getTechVia().getName()} is not in the patched database")
            encoder.addTechVia(via)
        elif op == D.VIA:
            via = ref_block.findVia(decoder.getVia().getName())
            if via is None:
                fail(f"via {decoder.getVia().getName()} is not in the patched database")
            encoder.addVia(via)
        elif op == D.RECT:
            # The decoder's getRect has no Python form. The encoder stores a
            # patch as its op and three operands, the four offsets from the
            # last point, which are read from the wire's data as they are.
            at = decoder.getJunctionId()
            encoder.addRect(*[source_wire.getData(at + i) for i in range(4)])
        elif op == D.ITERM:
            iterm = decoder.getITerm()
            inst = ref_block.findInst(iterm.getInst().getName())
            encoder.addITerm(inst.findITerm(iterm.getMTerm().getName()))
        elif op == D.BTERM:
            encoder.addBTerm(ref_block.findBTerm(decoder.getBTerm().getName()))
        elif op == D.RULE:
            fail(f"{source.getName()} has a path on a non-default rule")
        else:
            fail(f"unknown wire op {op} on {source.getName()}")
    encoder.end()
    ops = ops_of(source_wire)
    if ops_of(target.getWire()) != ops:
        fail(f"the copy of {source.getName()} differs from its source")
    return ops


env = os.environ
reference = odb.read_db(odb.dbDatabase.create(), env["ECO_PATCH_ODB"])
if reference is None:
    fail(f"cannot read {env['ECO_PATCH_ODB']}")
ref_block = reference.getChip().getBlock()

# RESTORING
restore = names_in(env.get("ECO_RESTORE_NETS"))
if restore:
    source = odb.read_db(odb.dbDatabase.create(), env["ECO_SOURCE"])
    if source is None:
        fail(f"cannot read {env['ECO_SOURCE']}")
    src_block = source.getChip().getBlock()
    for name in restore:
        net, copy = src_block.findNet(name), ref_block.findNet(name)
        if net is None or copy is None or net.getWire() is None:
            fail(f"net {name} has no wire to restore")
        pins = sorted((i.getInst().getName(), i.getMTerm().getName()) for i in net.getITerms())
        if pins != sorted((i.getInst().getName(), i.getMTerm().getName()) for i in copy.getITerms()):
            fail(f"net {name} has other pins than in the source")
        copy_wire(net, copy, reference)
print(f"ECO ROUTE: {len(restore)} wires restored from {env.get('ECO_SOURCE')}, each equal to its "
      f"source op by op", flush=True)

names = names_in(env.get("ECO_PATCH_NETS"))
if not names:
    odb.write_db(reference, env["ECO_PATCH_OUT"])
    print(f"ECO ROUTE: no net to route; wrote {env['ECO_PATCH_OUT']}", flush=True)
    sys.exit(0)

# SCRATCH DESIGN
odb.write_def(ref_block, env["ECO_PATCH_DEF"])
tech = Tech()
design = Design(tech)
design.evalTclString(f"set_thread_count {env.get('ECO_ROUTE_THREADS', '8')}")
for lef in [env["TECH_LEF"], env["SC_LEF"]] + env.get("ADDITIONAL_LEFS", "").split():
    design.evalTclString(f"read_lef {lef}")
design.evalTclString(f"read_def {env['ECO_PATCH_DEF']}")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# WINDOWS
# Each changed net's pins, widened by 10 um: held wires that reach into a
# window are the obstacles that its route must see.
halo = 10 * dbu
targets = []
windows = []
for name in names:
    net = block.findNet(name)
    if net is None:
        fail(f"net {name} is not in the database")
    targets.append(net)
    boxes = [box_of(iterm.getInst()) for iterm in net.getITerms()]
    boxes += [box_of(bterm) for bterm in net.getBTerms()]
    if not boxes:
        fail(f"net {name} has no pins")
    windows.append((min(b[0] for b in boxes) - halo, min(b[1] for b in boxes) - halo,
                    max(b[2] for b in boxes) + halo, max(b[3] for b in boxes) + halo))
target_names = set(names)

# HOLDING
held = []
copied = 0
shapes = 0
for net in block.getNets():
    if net.getName() in target_names or net.isSpecial():
        continue
    held.append(net)
    wire = net.getWire()
    pieces = []
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    x, y = shape.getViaXY()
                    pieces.append((shape.getTechVia() or shape.getVia(), x, y, None, None,
                                   (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
                else:
                    pieces.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                                   shape.yMax(), (shape.xMin(), shape.yMin(), shape.xMax(),
                                                  shape.yMax())))
        # The path iterator leaves out the wire's patches (RECT ops, the
        # router's metal for minimum area at vias). Without them the route
        # kept its spacing from the wires but not from their patches, and
        # sign-off found four M3 corner-spacing faults (run r14_eco).
        for layer, box in patches_of(wire):
            pieces.append((layer, box[0], box[1], box[2], box[3], box))
    if any(overlaps(p[5], w) for p in pieces for w in windows):
        swire = odb.dbSWire_create(net, "ROUTED")
        for layer_or_via, a, b, c, d, _ in pieces:
            if c is None:
                odb.dbSBox_create(swire, layer_or_via, a, b, "NONE")
            else:
                odb.dbSBox_create(swire, layer_or_via, a, b, c, d, "NONE")
            shapes += 1
        copied += 1
    net.setSpecial()
print(f"ECO ROUTE: {len(targets)} nets to route, {len(held)} held, {copied} of them near the "
      f"changed nets with {shapes} shapes copied as special wires", flush=True)

# ROUTE
# The flow's layers and adjustments, then its router arguments.
design.evalTclString(f"source {env['FASTROUTE_TCL']}")
design.evalTclString("global_route -verbose")
args = [f"-output_drc {env['REPORTS_DIR']}/6_0_eco_route_drc.rpt", "-verbose 1"]
for var, flag in (("VIA_IN_PIN_MIN_LAYER", "-via_in_pin_bottom_layer"),
                  ("VIA_IN_PIN_MAX_LAYER", "-via_in_pin_top_layer"),
                  ("OR_SEED", "-or_seed"), ("OR_K", "-or_k")):
    if env.get(var):
        args.append(f"{flag} {env[var]}")
design.evalTclString("detailed_route " + " ".join(args))

# THE ROUTED WIRES, COPIED INTO THE PATCHED DATABASE
report = f"{env['REPORTS_DIR']}/6_0_eco_route_drc.rpt"
if not os.path.exists(report):
    fail(f"the router wrote no report ({report})")
violations = sum(1 for line in open(report) if line.startswith("violation type"))
unrouted = [net.getName() for net in targets if net.getWire() is None]
print(f"ECO ROUTE: {violations} router violations, {len(unrouted)} changed nets without a wire",
      flush=True)
if violations:
    fail(f"{violations} router violations in {report}")
if unrouted:
    fail("nets without a wire: " + " ".join(unrouted))

# The held wires that the route saw are those that reach into the windows; a
# route that left them, by more than a micron's margin for spacing, may
# cross a wire that it did not see.
inner = [(w[0] + dbu, w[1] + dbu, w[2] - dbu, w[3] - dbu) for w in windows]
for net in targets:
    copy = ref_block.findNet(net.getName())
    if copy is None:
        fail(f"net {net.getName()} is not in the patched database")
    for _, op, item in copy_wire(net, copy, reference):
        if op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = item[0], item[1]
            if not any(w[0] <= x <= w[2] and w[1] <= y <= w[3] for w in inner):
                fail(f"the route of {net.getName()} leaves the held wires' windows at ({x}, {y})")
print(f"ECO ROUTE: {len(targets)} routed wires copied, each equal to its route op by op", flush=True)
odb.write_db(reference, env["ECO_PATCH_OUT"])
print(f"ECO ROUTE: wrote {env['ECO_PATCH_OUT']}", flush=True)
