# The netlist comparison of scripts/eco_netlist_check.py, seen to pass on an
# ECO database and to fail on its damaged copies.
#
#   openroad -python -exit tests/flow/eco_netlist_fails.py WORK SOURCE.odb ECO.odb [--added FILE]
#       [--removed FILE] [--scan FILE]
#
# The true pair must pass. Each damage must fail: the A1 and A2 nets of one
# AO221x1 of the source exchanged in a copy of the ECO database and, where
# the round's lists are given, a copy of each list without its first entry,
# and a copy of the scan list with the first pin's net after taken from
# another pin. WORK holds the copies and the logs. Prints PASS only if every
# case comes out as it must.
import os
import subprocess
import sys

import odb

work, source_path, eco_path, *options = sys.argv[1:]
os.makedirs(work, exist_ok=True)
lists = dict(zip(options[::2], options[1::2]))
if set(lists) - {"--added", "--removed", "--scan"} or len(options) % 2:
    sys.exit(f"FAIL: unparsed options {options}")


def check(name, eco, given):
    arguments = [word for option, path in given.items() for word in (option, path)]
    log = f"{work}/{name}.log"
    with open(log, "w") as out:
        subprocess.run(["openroad", "-python", "-exit", "scripts/eco_netlist_check.py", *arguments,
                        source_path, eco], stdout=out, stderr=subprocess.STDOUT)
    lines = open(log).read().splitlines()
    passed = any(line.startswith("PASS eco netlist") for line in lines)
    if passed == any(line.startswith("FAIL eco netlist") for line in lines):
        print(f"FAIL: the comparison of case {name} ended without a single verdict ({log})")
        sys.exit(1)
    first = next(line for line in lines if line.startswith(("PASS eco netlist", "FAIL eco netlist")))
    print(f"case {name}: {'passed' if passed else 'failed'}: {first}")
    for line in lines:
        if line.startswith("  "):
            print(f"    {line.strip()}")
            break
    return passed


def shortened(option):
    path = f"{work}/{os.path.basename(lists[option])}.short"
    lines = open(lists[option]).read().splitlines(keepends=True)
    entries = [i for i, line in enumerate(lines) if line.strip() and not line.startswith("#")]
    if not entries:
        sys.exit(f"FAIL: {lists[option]} has no entry to leave out")
    dropped = lines.pop(entries[0])
    open(path, "w").writelines(lines)
    print(f"{option} without {dropped.split(chr(9))[0]}")
    return path


results = []
results.append(("true", check("true", eco_path, lists), True))

# AO221x1 of the source with A1 and A2 exchanged
db = odb.read_db(odb.dbDatabase.create(), eco_path)
block = db.getChip().getBlock()
source_block = odb.read_db(odb.dbDatabase.create(), source_path).getChip().getBlock()
cell = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("AO221x1")
            and source_block.findInst(inst.getName()) is not None
            and inst.findITerm("A1").getNet() is not None and inst.findITerm("A2").getNet() is not None
            and inst.findITerm("A1").getNet() != inst.findITerm("A2").getNet())
first, second = cell.findITerm("A1").getNet(), cell.findITerm("A2").getNet()
cell.findITerm("A1").disconnect()
cell.findITerm("A2").disconnect()
cell.findITerm("A1").connect(second)
cell.findITerm("A2").connect(first)
damaged = f"{work}/swapped.odb"
odb.write_db(db, damaged)
print(f"swapped: A1 and A2 of {cell.getName()} exchanged")
results.append(("swapped", check("swapped", damaged, lists), False))

for option in ("--added", "--removed"):
    if option in lists:
        given = dict(lists, **{option: shortened(option)})
        results.append((option, check(f"short{option[1:]}", eco_path, given), False))

if "--scan" in lists:
    lines = open(lists["--scan"]).read().splitlines(keepends=True)
    entries = [line.rstrip("\n").split("\t") for line in lines if line.strip() and not line.startswith("#")]
    if len(entries) < 2:
        sys.exit(f"FAIL: {lists['--scan']} has fewer than two entries")
    entries[0][3] = entries[1][3]
    path = f"{work}/scan.wrong"
    with open(path, "w") as out:
        for entry in entries:
            out.write("\t".join(entry) + "\n")
    print(f"--scan with {entries[0][0]}/{entries[0][1]} listed on {entries[0][3]}")
    results.append(("--scan", check("wrong-scan", eco_path, dict(lists, **{"--scan": path})), False))

wrong = [name for name, passed, wanted in results if passed != wanted]
if wrong:
    print(f"FAIL: the comparison came out wrong on {', '.join(wrong)}")
    sys.exit(1)
print(f"PASS: the comparison passed on the true pair and failed on {len(results) - 1} damaged inputs")
