# Release 1.1's netlist comparisons (make eco11-netlist: the ECO database
# against the functional round's, then against the release with the round's
# lists), seen to pass on the ECO database and to fail on three damaged
# copies: one gate of the patch with two input nets exchanged, one AO221x1
# of the release with its A1 and A2 nets exchanged, and one AND2 of the
# release made an OR2 of the same drive strength and flavour (the
# comparisons let a cell change flavour and drive strength only).
#
#   openroad -python -exit scripts/eco_patch_fails.py WORK FUNCTIONAL.odb SOURCE.odb ECO.odb
#       --added FILE [--removed FILE] [--scan FILE]
#
# Prints PASS only if every case comes out as it must.
import os
import subprocess
import sys

import odb

work, functional_path, source_path, eco_path, *options = sys.argv[1:]
os.makedirs(work, exist_ok=True)
lists = dict(zip(options[::2], options[1::2]))
if set(lists) - {"--added", "--removed", "--scan"} or len(options) % 2 or "--added" not in lists:
    sys.exit(f"FAIL: unparsed options {options}, or no --added list")
list_words = [word for option, path in lists.items() for word in (option, path)]


def compare(name, kind, arguments):
    log = f"{work}/{name}_{kind}.log"
    with open(log, "w") as out:
        subprocess.run(["openroad", "-python", "-exit", "scripts/eco_netlist_check.py", *arguments],
                       stdout=out, stderr=subprocess.STDOUT)
    verdicts = [line for line in open(log).read().splitlines()
                if line.startswith(("PASS eco netlist", "FAIL eco netlist"))]
    if len(verdicts) != 1:
        print(f"FAIL: the {kind} comparison of case {name} ended without a single verdict ({log})")
        sys.exit(1)
    print(f"case {name}, {kind}: {verdicts[0]}")
    return verdicts[0].startswith("PASS")


def case(name, eco):
    patch = compare(name, "patch", [functional_path, eco])
    release = compare(name, "release", [*list_words, source_path, eco])
    return patch and release


def exchanged_copy(name, choose, first_pin, second_pin):
    db = odb.read_db(odb.dbDatabase.create(), eco_path)
    block = db.getChip().getBlock()
    for inst in block.getInsts():
        if not choose(inst):
            continue
        first, second = inst.findITerm(first_pin), inst.findITerm(second_pin)
        if first is None or second is None or first.getNet() is None or second.getNet() is None:
            continue
        if first.getNet().getName() == second.getNet().getName():
            continue
        first_net, second_net = first.getNet(), second.getNet()
        first.disconnect()
        second.disconnect()
        first.connect(second_net)
        second.connect(first_net)
        path = f"{work}/{name}.odb"
        odb.write_db(db, path)
        print(f"{name}: {first_pin} and {second_pin} of {inst.getName()} ({inst.getMaster().getName()}) exchanged")
        return path
    print(f"FAIL: no cell to damage for case {name}")
    sys.exit(1)


def function_copy(name, old, new):
    db = odb.read_db(odb.dbDatabase.create(), eco_path)
    block = db.getChip().getBlock()
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if inst.getName() in added or not master.startswith(old):
            continue
        other = db.findMaster(new + master[len(old):])
        if other is None:
            continue
        inst.swapMaster(other)
        path = f"{work}/{name}.odb"
        odb.write_db(db, path)
        print(f"{name}: {inst.getName()} made an {other.getName()} from an {master}")
        return path
    print(f"FAIL: no cell to damage for case {name}")
    sys.exit(1)


added = [line.split("\t")[0] for line in open(lists["--added"]).read().splitlines()
         if line.strip() and not line.startswith("#")]
patch_gates = [name for name in added if name.startswith("eco11_cell_")]
if not patch_gates:
    sys.exit("FAIL: the added list names no gate of the patch")

results = [("true", case("true", eco_path), True)]
inside = exchanged_copy("patch_gate", lambda inst: inst.getName() in patch_gates
                        and inst.findITerm("A1") is not None and inst.findITerm("B") is not None, "A1", "B")
results.append(("patch_gate", case("patch_gate", inside), False))
outside = exchanged_copy("release_gate", lambda inst: inst.getName() not in added
                         and inst.getMaster().getName().startswith("AO221x1"), "A1", "A2")
results.append(("release_gate", case("release_gate", outside), False))
function = function_copy("release_function", "AND2x2", "OR2x2")
results.append(("release_function", case("release_function", function), False))

for path in (inside, outside, function):
    os.remove(path)
wrong = [name for name, passed, wanted in results if passed != wanted]
if wrong:
    print(f"FAIL: cases {', '.join(wrong)} did not come out as they must")
    sys.exit(1)
print("PASS: the comparisons pass on the ECO database and fail on each damaged copy")
