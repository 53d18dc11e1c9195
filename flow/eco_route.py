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
# Checking. In the scratch design the router keeps its spacing to the held
# wires but not the corner spacing (run r14_eco: four M3 corner-spacing
# faults at sign-off, none in the router's report). So the routed wires are
# copied into the patched database, where every net is an ordinary net
# again, and the router's rule checker runs there around each routed net
# (flow/eco_route_check.tcl). A marker on a changed net that the checker
# finds again in a box of its own becomes a blockage in the scratch design,
# and the changed nets are routed again, five routes at most.
#
# Every wire is copied op by op, objects by name, and each copy's op stream
# is compared with its source's. ECO_PATCH_OUT is written only if every copy
# is equal, the router ended with no violation, every changed net has a wire,
# each route stays inside the windows whose held wires it saw, and the rule
# check in the patched database finds no marker on a changed net.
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

    # A path on a non-default rule (the clock tree's nets) is written with
    # the rule of the same name in the patched database. The rule follows its
    # path in the stream, so each path is held until the next op is read.
    pending = None

    def target_rule(rule):
        name = rule.getNonDefaultRule().getName()
        found = ref_block.findNonDefaultRule(name)
        if found is None:
            fail(f"rule {name} of {source.getName()} is not in the patched database")
        layer_rule = found.getLayerRule(ref_tech.findLayer(rule.getLayer().getName()))
        if layer_rule is None:
            fail(f"rule {name} has no {rule.getLayer().getName()} rule in the patched database")
        return layer_rule

    def start(rule=None):
        nonlocal pending
        if pending is not None:
            method, args = pending
            pending = None
            method(*args, *([rule] if rule is not None else []))

    while True:
        op = decoder.next()
        if op == D.RULE:
            if pending is None:
                fail(f"a rule of {source.getName()} follows no path")
            start(target_rule(decoder.getRule()))
            continue
        start()
        if op == D.END_DECODE:
            break
        if op == D.PATH:
            pending = (encoder.newPath, (layer(), decoder.getWireType()))
        elif op == D.JUNCTION:
            pending = (encoder.newPath, (decoder.getJunctionValue(), decoder.getWireType()))
        elif op == D.SHORT:
            pending = (encoder.newPathShort, (decoder.getJunctionValue(), layer(), decoder.getWireType()))
        elif op == D.VWIRE:
            pending = (encoder.newPathVirtualWire, (decoder.getJunctionValue(), layer(), decoder.getWireType()))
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
        else:
            fail(f"unknown wire op {op} on {source.getName()}")
    encoder.end()
    ops = ops_of(source_wire)
    if ops_of(target.getWire()) != ops:
        fail(f"the copy of {source.getName()} differs from its source")
    return ops


env = os.environ


def windows_of(block, names):
    """Each changed net's pins, widened by 10 um: held wires that reach into a
    window are the obstacles that its route must see."""
    halo = 10 * block.getDbUnitsPerMicron()
    windows = []
    for name in names:
        net = block.findNet(name)
        if net is None:
            fail(f"net {name} is not in the database")
        boxes = [box_of(iterm.getInst()) for iterm in net.getITerms()]
        boxes += [box_of(bterm) for bterm in net.getBTerms()]
        if not boxes:
            fail(f"net {name} has no pins")
        windows.append((min(b[0] for b in boxes) - halo, min(b[1] for b in boxes) - halo,
                        max(b[2] for b in boxes) + halo, max(b[3] for b in boxes) + halo))
    return windows


def route_attempt():
    """One route of the changed nets in a scratch design of its own (a
    process of its own: a second route in one session kept the router's
    first view of the design and ignored the blockages added since). Writes
    the scratch database, whose changed nets the caller copies."""
    names = names_in(env["ECO_PATCH_NETS"])
    tech = Tech()
    design = Design(tech)
    design.evalTclString(f"set_thread_count {env.get('ECO_ROUTE_THREADS', '8')}")
    for lef in [env["TECH_LEF"], env["SC_LEF"]] + env.get("ADDITIONAL_LEFS", "").split():
        design.evalTclString(f"read_lef {lef}")
    design.evalTclString(f"read_def {env['ECO_PATCH_DEF']}")
    block = design.getBlock()
    windows = windows_of(block, names)
    targets = [block.findNet(name) for name in names]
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
                        pieces.append((shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                       shape.xMax(), shape.yMax(),
                                       (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
            # The path iterator leaves out the wire's patches (RECT ops, the
            # router's metal for minimum area at vias), which are held too.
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

    # BLOCKAGES from the checks of the routes before
    blockages = 0
    for line in open(env["ECO_ROUTE_BLOCKAGES"]):
        if not line.strip():
            continue
        layer, *box = line.split()
        tech_layer = block.getTech().findLayer(layer)
        if tech_layer is None:
            fail(f"blockage on unknown layer {layer}")
        odb.dbObstruction_create(block, tech_layer, *(int(v) for v in box))
        blockages += 1
    print(f"ECO ROUTE: {blockages} blockages from the rule checks of earlier routes", flush=True)

    # ROUTE: the flow's layers and adjustments, then its router arguments.
    report = env["ECO_ROUTE_REPORT"]
    args = [f"-output_drc {report}", "-verbose 1"]
    for var, flag in (("VIA_IN_PIN_MIN_LAYER", "-via_in_pin_bottom_layer"),
                      ("VIA_IN_PIN_MAX_LAYER", "-via_in_pin_top_layer"),
                      ("OR_SEED", "-or_seed"), ("OR_K", "-or_k")):
        if env.get(var):
            args.append(f"{flag} {env[var]}")
    design.evalTclString(f"source {env['FASTROUTE_TCL']}")
    design.evalTclString("global_route -verbose")
    design.evalTclString("detailed_route " + " ".join(args))
    if not os.path.exists(report):
        fail(f"the router wrote no report ({report})")
    violations = sum(1 for line in open(report) if line.startswith("violation type"))
    unrouted = [net.getName() for net in targets if net.getWire() is None]
    print(f"ECO ROUTE: {violations} router violations, {len(unrouted)} changed nets without a "
          f"wire", flush=True)
    # The parent reads the router's own markers like those of the rule
    # check, so a violation on a changed net becomes a blockage too.
    if violations:
        print(f"ECO ROUTE: {violations} router violations in {report}", flush=True)
        sys.exit(3)
    if unrouted:
        fail("nets without a wire: " + " ".join(unrouted))
    odb.write_db(block.getDataBase(), env["ECO_ROUTE_SCRATCH_OUT"])
    print(f"ECO ROUTE: wrote {env['ECO_ROUTE_SCRATCH_OUT']}", flush=True)


if env.get("ECO_ROUTE_ATTEMPT"):
    route_attempt()
    sys.exit(0)

reference = odb.read_db(odb.dbDatabase.create(), env["ECO_PATCH_ODB"])
if reference is None:
    fail(f"cannot read {env['ECO_PATCH_ODB']}")
ref_block = reference.getChip().getBlock()
dbu = ref_block.getDbUnitsPerMicron()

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
target_names = set(names)
windows = windows_of(ref_block, names)
odb.write_def(ref_block, env["ECO_PATCH_DEF"])
# The nets that each route takes: the changed nets, and the held nets that
# a marker on M2 released (CHECK AND ROUTE AGAIN).
route_nets_file = f"{env['RESULTS_DIR']}/6_0_eco_route_nets.txt"
with open(route_nets_file, "w") as out:
    out.write("\n".join(names) + "\n")
released = []
route_names = list(names)


def route(attempt, blockage_file):
    """Routes the changed nets in a scratch process and copies their wires
    into the patched database; returns each net's box for the check."""
    scratch_out = f"{env['RESULTS_DIR']}/6_0_eco_scratch.odb"
    if os.path.exists(scratch_out):
        os.remove(scratch_out)
    command = (f"ECO_ROUTE_ATTEMPT={attempt} ECO_ROUTE_BLOCKAGES={blockage_file} "
               f"ECO_ROUTE_SCRATCH_OUT={scratch_out} ECO_PATCH_NETS={route_nets_file} "
               f"ECO_ROUTE_REPORT={env['REPORTS_DIR']}/6_0_eco_route_drc_{attempt}.rpt "
               f"openroad -python -exit -no_splash flow/eco_route.py")
    status = os.system(command)
    if os.WIFEXITED(status) and os.WEXITSTATUS(status) == 3:
        return None
    if status != 0 or not os.path.exists(scratch_out):
        fail(f"route {attempt} of the changed nets failed: {command}")
    scratch = odb.read_db(odb.dbDatabase.create(), scratch_out)
    block = scratch.getChip().getBlock()
    # The held wires that the route saw are those that reach into the
    # windows; a route that left them, by more than a micron's margin for
    # spacing, may cross a wire that it did not see.
    inner = [(w[0] + dbu, w[1] + dbu, w[2] - dbu, w[3] - dbu) for w in windows]
    boxes = []
    for name in route_names:
        net, copy = block.findNet(name), ref_block.findNet(name)
        if net is None or copy is None or net.getWire() is None:
            fail(f"net {name} has no routed wire to copy")
        points = []
        for _, op, item in copy_wire(net, copy, reference):
            if op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                x, y = item[0], item[1]
                if not any(w[0] <= x <= w[2] and w[1] <= y <= w[3] for w in inner):
                    fail(f"the route of {name} leaves the held wires' windows at ({x}, {y})")
                points.append((x, y))
        boxes.append((min(p[0] for p in points) - 2 * dbu, min(p[1] for p in points) - 2 * dbu,
                      max(p[0] for p in points) + 2 * dbu, max(p[1] for p in points) + 2 * dbu))
    print(f"ECO ROUTE: {len(route_names)} routed wires copied, each equal to its route op by op",
          flush=True)
    return boxes


def markers(boxes, attempt):
    """The router's rule checker on the patched database, in a session of
    its own, around each routed net: the markers that touch a changed net,
    as (type, layer, box) with their sources."""
    check_odb = f"{env['RESULTS_DIR']}/6_0_eco_check.odb"
    stem = f"{env['REPORTS_DIR']}/6_0_eco_route_check_{attempt}"
    odb.write_db(reference, check_odb)
    names_boxes = " ".join(f"n{i} {{{b[0]} {b[1]} {b[2]} {b[3]}}}" for i, b in enumerate(boxes))
    command = (f"ECO_CHECK_ODB={check_odb} ECO_CHECK_REPORT={stem} "
               f"ECO_CHECK_BOXES='{names_boxes}' openroad -exit -no_splash "
               f"-threads {env.get('ECO_ROUTE_THREADS', '8')} flow/eco_route_check.tcl")
    if os.system(command) != 0:
        fail(f"the rule check of the routed nets did not run: {command}")
    found = {}
    others = set()
    for i in range(len(boxes)):
        path = f"{stem}_n{i}.rpt"
        if not os.path.exists(path):
            fail(f"the rule check wrote no report {path}")
        read_markers(path, found, others)
    found = confirmed(found, check_odb, stem)
    # Markers between held wires alone are not the round's: those wires are
    # the source route's, unchanged (each copy is compared op by op), and
    # the route does not touch them. They are counted, not judged here;
    # sign-off judges the whole block.
    print(f"ECO ROUTE: rule check of route {attempt}: {len(found)} markers on changed nets, "
          f"{len(others)} between held wires alone", flush=True)
    for i, b in enumerate(boxes):
        print(f"ECO ROUTE:   box n{i} around {route_names[i]}: {b}", flush=True)
    for (kind, layer, box), sources in sorted(found.items()):
        print(f"ECO ROUTE:   {kind} on {layer} at {box} between {' '.join(sources)}", flush=True)
    return found


def confirmed(found, check_odb, stem):
    """Each marker on a changed net is looked for again in a box of its own,
    its bbox widened by 2 um, and kept only if the checker finds it there
    too. In a box of several tens of um the checker reported end-of-line and
    spacing markers that name a single net at a VIA12 beside a VIA23 (release
    1.1's fourth round: net19397 at (75047, 183510); the same pattern on the
    held net15107, a wire of the signed-off release, in the same box), which
    it did not find in a box of 1 or 4 um around the place, nor in the box
    around that net itself; a corner-spacing marker was found in both. A
    marker that is not found again is printed and left to sign-off's routing
    check."""
    if not found:
        return found
    keys = sorted(found)
    margin = 2 * dbu
    names_boxes = " ".join(f"m{i} {{{k[2][0] - margin} {k[2][1] - margin} {k[2][2] + margin} {k[2][3] + margin}}}"
                           for i, k in enumerate(keys))
    command = (f"ECO_CHECK_ODB={check_odb} ECO_CHECK_REPORT={stem}_again "
               f"ECO_CHECK_BOXES='{names_boxes}' openroad -exit -no_splash "
               f"-threads {env.get('ECO_ROUTE_THREADS', '8')} flow/eco_route_check.tcl")
    if os.system(command) != 0:
        fail(f"the second rule check of the markers did not run: {command}")
    kept = {}
    for i, key in enumerate(keys):
        path = f"{stem}_again_m{i}.rpt"
        if not os.path.exists(path):
            fail(f"the second rule check wrote no report {path}")
        again, rest = {}, set()
        read_markers(path, again, rest)
        if key in again or key in rest:
            kept[key] = found[key]
        else:
            kind, layer, box = key
            print(f"ECO ROUTE:   not found again in its own box, left to sign-off: {kind} on {layer} at {box} "
                  f"between {' '.join(found[key])}", flush=True)
    print(f"ECO ROUTE: {len(kept)} of {len(found)} markers on changed nets found again in a box of their own",
          flush=True)
    return kept


def read_markers(path, found, others):
    """Adds the markers of a rule report, the router's or the checker's, to
    found (those on a changed net, with their sources) or to others."""
    kind = sources = None
    for line in open(path):
        line = line.strip()
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
        elif line.startswith("srcs:"):
            sources = [s.replace("\\", "") for s in line.split()[1:]]
        elif line.startswith("bbox ="):
            numbers = line.replace("(", " ").replace(")", " ").replace(",", " ").split()
            x1, y1, x2, y2 = (round(float(v) * dbu) for v in numbers[2:7] if v != "-")
            key = (kind, numbers[-1], (x1, y1, x2, y2))
            if kind is None or sources is None:
                fail(f"a marker without type or sources in {path}")
            if any(s.startswith("net:") and s[4:] in target_names for s in sources):
                found[key] = sources
            else:
                others.add(key)
            kind = sources = None
        elif line:
            fail(f"unparsed line in {path}: {line}")


# CHECK AND ROUTE AGAIN
# A marker on a changed net becomes a blockage on its layer, the marker's
# box widened by more than the corner spacing (24 nm on every side), so that
# the next route keeps its metal out of the place that broke the rule; the
# blockages add up from route to route. At most five routes.
#
# On M2, where the new wires reach their pins, a blockage can close a pin's
# only access: in release 1.1's fifth round the route after 18 blockages,
# five of them on M2, kept 3 M2 spacing violations for 20 iterations. So a
# marker on M2 between a changed net and a held signal net releases the
# held net instead: its wire is taken off, and it is routed with the changed
# nets from then on, where the router judges the spacing between the two
# itself. A held net on a non-default rule (the clock tree) is not released
# and gets the blockage.
keep_out = int(0.024 * dbu)
blockage_file = f"{env['RESULTS_DIR']}/6_0_eco_blockages.txt"
open(blockage_file, "w").close()
plain_names = {net.getName().replace("\\", ""): net for net in ref_block.getNets()}


def release(name):
    """Takes the wire off a held net of the patched database and adds it to
    the nets that the next route takes; returns False where it may not."""
    net = plain_names.get(name)
    if net is None or net.getName() in target_names or net.isSpecial():
        return False
    if net.getSigType() != "SIGNAL" or net.getNonDefaultRule() is not None:
        return False
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    names.append(net.getName())
    target_names.add(net.getName())
    released.append(net.getName())
    return True


# ECO_ROUTE_HOLD_CLEAN=1 (release 1.1's rounds): each route takes again only
# the nets that a marker names and the released ones, and holds the changed
# nets whose route was clean, with their wires, like any other wire. Every
# route of all changed nets brought corner spacings at new places (release
# 1.1's fifth round: 18, 7, 5 and 4 markers in four routes). Release 1.0's
# round leaves it at 0 and routes every changed net each time.
hold_clean = env.get("ECO_ROUTE_HOLD_CLEAN", "0") == "1"
attempts = int(env.get("ECO_ROUTE_ATTEMPTS", "5"))
for attempt in range(1, attempts + 1):
    boxes = route(attempt, blockage_file)
    if boxes is None:
        found, held = {}, set()
        read_markers(f"{env['REPORTS_DIR']}/6_0_eco_route_drc_{attempt}.rpt", found, held)
        print(f"ECO ROUTE: router's markers of route {attempt}: {len(found)} on changed nets, "
              f"{len(held)} between held wires alone", flush=True)
        for (kind, layer, box), sources in found.items():
            print(f"ECO ROUTE:   {kind} on {layer} at {box} between {' '.join(sources)}", flush=True)
        if not found:
            fail(f"router violations of route {attempt} lie between held wires alone")
    else:
        found = markers(boxes, attempt)
    if not found:
        break
    blocked = 0
    freed = []
    with open(blockage_file, "a") as out:
        for (kind, layer, box), sources in found.items():
            held = [src[4:] for src in sources if src.startswith("net:") and src[4:] not in target_names
                    and plain_names.get(src[4:]) is not None
                    and plain_names[src[4:]].getName() not in target_names]
            if layer == "M2" and held and all(release(name) for name in held):
                freed += held
                continue
            out.write(f"{layer} {box[0] - keep_out} {box[1] - keep_out} "
                      f"{box[2] + keep_out} {box[3] + keep_out}\n")
            blocked += 1
    if hold_clean:
        involved = set(freed)
        for sources in found.values():
            for src in sources:
                net = plain_names.get(src[4:]) if src.startswith("net:") else None
                if net is not None and net.getName() in target_names:
                    involved.add(net.getName())
        route_names[:] = [name for name in names if name in involved]
        print(f"ECO ROUTE: the next route takes {len(route_names)} nets and holds the "
              f"{len(names) - len(route_names)} changed nets whose route was clean", flush=True)
    else:
        route_names[:] = names
    if freed or hold_clean:
        # The scratch design is read from the DEF: write it again with the
        # wires of the nets of the next route taken off.
        for name in route_names:
            net = ref_block.findNet(name)
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
        windows[:] = windows_of(ref_block, route_names)
        odb.write_def(ref_block, env["ECO_PATCH_DEF"])
        with open(route_nets_file, "w") as out:
            out.write("\n".join(route_names) + "\n")
    print(f"ECO ROUTE: {blocked} blockages added, {len(freed)} held nets released "
          f"({' '.join(freed) if freed else 'none'}); the changed nets are routed again", flush=True)
else:
    fail(f"markers on changed nets after {attempts} routes: {len(found)}")
print(f"ECO ROUTE: route {attempt} has no marker on a changed net in the patched database",
      flush=True)
print(f"ECO ROUTE: {len(released)} held nets released and routed again: {' '.join(released) if released else 'none'}",
      flush=True)
odb.write_db(reference, env["ECO_PATCH_OUT"])
print(f"ECO ROUTE: wrote {env['ECO_PATCH_OUT']}", flush=True)
