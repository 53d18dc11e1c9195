# THE ECO ROUND'S NETLIST AGAINST ITS SOURCE
#
#   openroad -python -exit scripts/eco_netlist_check.py SOURCE.odb ECO.odb
#
# Passes only if the ECO database's netlist is the source's up to what the
# round may do without changing the function: a cell may change flavour
# (the same cell name without its _R, _L or _SL), and a buffer may be added
# between a net and some of its loads. Every buffer that the ECO database
# has and the source lacks is taken out (its output net joined to its input
# net); then both databases must have the same cells, each of the same cell
# up to flavour, and every pin of every cell on the same net as in the
# source (nets compared by the source's name). Fillers and taps, which have
# no signal pins, are not compared. Prints PASS or FAIL with the first
# differences.
import re
import sys

import odb


def base(master):
    return re.sub(r"_(R|L|SL)$", "", master)


def load(path):
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None:
        sys.exit(f"FAIL eco netlist: cannot read {path}")
    return db.getChip().getBlock()


source, eco = (load(path) for path in sys.argv[-2:])
source_cells = {i.getName() for i in source.getInsts()}

# Buffers that the ECO added: net of the output -> net of the input.
joined = {}
added = []
for inst in eco.getInsts():
    if inst.getName() in source_cells:
        continue
    signals = [t for t in inst.getITerms() if t.getSigType() in ("SIGNAL", "CLOCK")]
    if not signals:
        continue
    master = inst.getMaster().getName()
    inputs = [t for t in signals if t.isInputSignal()]
    outputs = [t for t in signals if t.isOutputSignal()]
    if not master.startswith("BUF") or len(inputs) != 1 or len(outputs) != 1:
        print(f"FAIL eco netlist: {inst.getName()} ({master}) is new and not a buffer")
        sys.exit(1)
    if inputs[0].getNet() is None or outputs[0].getNet() is None:
        print(f"FAIL eco netlist: buffer {inst.getName()} has an open pin")
        sys.exit(1)
    joined[outputs[0].getNet().getName()] = inputs[0].getNet().getName()
    added.append(inst.getName())


def root(name):
    seen = set()
    while name in joined:
        if name in seen:
            print(f"FAIL eco netlist: buffers in a loop at {name}")
            sys.exit(1)
        seen.add(name)
        name = joined[name]
    return name


def netlist(block, collapse):
    cells = {}
    for inst in block.getInsts():
        if collapse and inst.getName() in added:
            continue
        pins = {}
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("SIGNAL", "CLOCK"):
                continue
            net = iterm.getNet()
            name = None if net is None else net.getName()
            pins[iterm.getMTerm().getName()] = root(name) if collapse and name else name
        if pins:
            cells[inst.getName()] = (base(inst.getMaster().getName()), pins)
    ports = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        name = None if net is None else net.getName()
        ports[bterm.getName()] = root(name) if collapse and name else name
    return cells, ports


mine, my_ports = netlist(eco, True)
theirs, their_ports = netlist(source, False)
faults = []
for name in sorted(set(mine) | set(theirs)):
    if name not in mine or name not in theirs:
        faults.append(f"{name} only in the {'ECO' if name in mine else 'source'} database")
    elif mine[name] != theirs[name]:
        faults.append(f"{name}: {mine[name]} against {theirs[name]}")
for name in sorted(set(my_ports) | set(their_ports)):
    if my_ports.get(name) != their_ports.get(name):
        faults.append(f"port {name}: {my_ports.get(name)} against {their_ports.get(name)}")
swapped = sum(1 for name in theirs if
              eco.findInst(name).getMaster().getName() != source.findInst(name).getMaster().getName())
if faults:
    print(f"FAIL eco netlist: {len(faults)} differences")
    for fault in faults[:10]:
        print("  " + fault)
    sys.exit(1)
print(f"PASS eco netlist: {len(theirs)} cells with signal pins and {len(their_ports)} ports equal "
      f"to the source's, after {len(added)} added buffers taken out ({', '.join(added)}) and "
      f"{swapped} cells compared without their flavour")
