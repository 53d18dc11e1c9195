# THE ECO ROUND'S NETLIST AGAINST ITS SOURCE
#
#   openroad -python -exit scripts/eco_netlist_check.py [--added FILE] [--removed FILE]
#       [--scan FILE] SOURCE.odb ECO.odb
#
# Passes only if the ECO database's netlist is the source's up to what the
# round may do without changing the function: a cell may change flavour
# (the same cell name without its _R, _L or _SL) or drive strength (the same
# name without its size, x1, x2, xp5 and the like, and f), and a buffer may be added
# between a net and some of its loads. Every buffer that the ECO database
# has and the source lacks is taken out (its output net joined to its input
# net); then both databases must have the same cells, each of the same cell
# up to flavour, and every pin of every cell on the same net as in the
# source (nets compared by the source's name). Fillers and taps, which have
# no signal pins, are not compared. Prints PASS or FAIL with the first
# differences.
#
# A functional round names what it changed in three lists (cell and master,
# or cell, pin, net before and net after, a tab between fields, # for a
# comment). A listed added cell must be new, of its listed cell up to
# flavour and drive strength, and is not compared; a listed removed cell must be the source's alone. A pin of a
# compared cell may then move to a net that an added cell drives, and every
# such pin is printed. A listed scan pin must be on its listed nets, before
# in the source and after in the ECO database; any other scan input that
# moved fails.
import re
import sys

import odb


def base(master):
    return re.sub(r"_(R|L|SL)$", "", master)


def function(master):
    """The cell's name without flavour and drive strength: AO21x1_ASAP7_75t_R
    and AO21x2_ASAP7_75t_SL are one function, AO21 of the kit."""
    return re.sub(r"x(p\d+|\d+)f?_ASAP7_75t$", "", base(master))


def load(path):
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None:
        sys.exit(f"FAIL eco netlist: cannot read {path}")
    return db.getChip().getBlock()


def listed(path, fields):
    entries = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        entry = line.rstrip("\n").split("\t")
        if len(entry) != fields:
            print(f"FAIL eco netlist: line {number} of {path} has {len(entry)} fields, not {fields}")
            sys.exit(1)
        entries.append(entry)
    return entries


arguments = sys.argv[1:]
lists = {"--added": [], "--removed": [], "--scan": []}
paths = []
while arguments:
    word = arguments.pop(0)
    if word in lists:
        if not arguments:
            sys.exit(f"FAIL eco netlist: {word} without a file")
        lists[word] = listed(arguments.pop(0), 4 if word == "--scan" else 2)
    elif word.startswith("--"):
        sys.exit(f"FAIL eco netlist: unknown option {word}")
    else:
        paths.append(word)
if len(paths) < 2:
    sys.exit("FAIL eco netlist: a source and an ECO database are needed")
source, eco = (load(path) for path in paths[-2:])
source_cells = {i.getName() for i in source.getInsts()}
listed_added = {name: master for name, master in lists["--added"]}
listed_removed = {name: master for name, master in lists["--removed"]}
scan_pins = {(cell, pin): (before, after) for cell, pin, before, after in lists["--scan"]}
faults = []
for name, master in listed_added.items():
    inst = eco.findInst(name)
    if name in source_cells or inst is None:
        faults.append(f"listed added cell {name} is {'in the source' if name in source_cells else 'not in the ECO database'}")
    elif function(inst.getMaster().getName()) != function(master):
        faults.append(f"listed added cell {name} is a {inst.getMaster().getName()}, listed as {master}")
for name, master in listed_removed.items():
    inst = source.findInst(name)
    if inst is None or eco.findInst(name) is not None:
        faults.append(f"listed removed cell {name} is {'not in the source' if inst is None else 'in the ECO database'}")
    elif base(inst.getMaster().getName()) != base(master):
        faults.append(f"listed removed cell {name} is a {inst.getMaster().getName()}, listed as {master}")

# Buffers that the ECO added: net of the output -> net of the input.
joined = {}
added = []
patch_nets = set()
for inst in eco.getInsts():
    if inst.getName() in listed_added:
        patch_nets.update(t.getNet().getName() for t in inst.getITerms()
                          if t.isOutputSignal() and t.getNet() is not None)
        continue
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
        if collapse and (inst.getName() in added or inst.getName() in listed_added):
            continue
        if not collapse and inst.getName() in listed_removed:
            continue
        pins = {}
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("SIGNAL", "CLOCK"):
                continue
            net = iterm.getNet()
            name = None if net is None else net.getName()
            pins[iterm.getMTerm().getName()] = root(name) if collapse and name else name
        if pins:
            cells[inst.getName()] = (function(inst.getMaster().getName()), pins)
    ports = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        name = None if net is None else net.getName()
        ports[bterm.getName()] = root(name) if collapse and name else name
    return cells, ports


mine, my_ports = netlist(eco, True)
theirs, their_ports = netlist(source, False)
moved = []
rewired = 0
for name in sorted(set(mine) | set(theirs)):
    if name not in mine or name not in theirs:
        faults.append(f"{name} only in the {'ECO' if name in mine else 'source'} database")
        continue
    (my_cell, my_pins), (their_cell, their_pins) = mine[name], theirs[name]
    if my_cell != their_cell or set(my_pins) != set(their_pins):
        faults.append(f"{name}: {mine[name]} against {theirs[name]}")
        continue
    for pin in sorted(my_pins):
        if (name, pin) in scan_pins:
            before, after = scan_pins.pop((name, pin))
            if their_pins[pin] != before or my_pins[pin] != root(after):
                faults.append(f"scan pin {name}/{pin}: on {my_pins[pin]}, before {their_pins[pin]}; "
                              f"listed on {after}, before {before}")
            rewired += 1
        elif my_pins[pin] == their_pins[pin]:
            continue
        elif pin != "SI" and my_pins[pin] in patch_nets:
            moved.append(f"{name}/{pin}")
        else:
            faults.append(f"{name}/{pin}: on {my_pins[pin]} against {their_pins[pin]}")
for (name, pin), (before, after) in sorted(scan_pins.items()):
    inst = eco.findInst(name)
    iterm = None if inst is None else inst.findITerm(pin)
    net = None if iterm is None or iterm.getNet() is None else root(iterm.getNet().getName())
    if name not in listed_added or net != root(after):
        faults.append(f"listed scan pin {name}/{pin} is on {net}, listed on {after}")
    else:
        rewired += 1
for name in sorted(set(my_ports) | set(their_ports)):
    if my_ports.get(name) != their_ports.get(name):
        faults.append(f"port {name}: {my_ports.get(name)} against {their_ports.get(name)}")
swapped = sum(1 for name in theirs if name in mine and
              eco.findInst(name).getMaster().getName() != source.findInst(name).getMaster().getName())
resized = sorted(name for name in theirs if name in mine and
                 base(eco.findInst(name).getMaster().getName()) != base(source.findInst(name).getMaster().getName()))
if faults:
    print(f"FAIL eco netlist: {len(faults)} differences")
    for fault in faults[:10]:
        print("  " + fault)
    sys.exit(1)
if listed_added or listed_removed or rewired:
    print(f"eco netlist: {len(listed_added)} listed cells added, {len(listed_removed)} removed "
          f"({', '.join(sorted(listed_removed))}), {rewired} scan pins rewired as listed; pins moved onto "
          f"the added cells' nets: {', '.join(moved) or 'none'}")
print(f"PASS eco netlist: {len(theirs)} cells with signal pins and {len(their_ports)} ports equal "
      f"to the source's, after {len(added)} added buffers taken out ({', '.join(added)}) and "
      f"{swapped} cells compared without their flavour and drive strength, {len(resized)} of them resized "
      f"({', '.join(f'{name} {source.findInst(name).getMaster().getName()} to {eco.findInst(name).getMaster().getName()}' for name in resized) or 'none'})")
