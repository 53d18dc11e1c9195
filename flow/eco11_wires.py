# EVERY NET ROUTED
#
#   openroad -python -exit flow/eco11_wires.py DATABASE
#
# Passes only if every signal and clock net of DATABASE with two or more
# pins (instance pins and ports) has a wire. The functional round's route
# wrote a database in which 885 of its changed nets had none (run r27): with
# ECO_ROUTE_HOLD_CLEAN=1 the nets that a route leaves clean are held for the
# next, but a first route that ended with the router's own violations was
# never copied, so the clean nets were held without their wires, and the
# rule checks, which look only around the routed nets, saw nothing. The
# functional round and its repair round run this on the databases that they
# write.
import sys

import odb

path = sys.argv[1]
db = odb.read_db(odb.dbDatabase.create(), path)
if db is None:
    print(f"FAIL eco wires: cannot read {path}")
    sys.exit(1)
block = db.getChip().getBlock()
counted = 0
missing = []
for net in block.getNets():
    if net.isSpecial() or net.getSigType() not in ("SIGNAL", "CLOCK"):
        continue
    if len(net.getITerms()) + len(net.getBTerms()) < 2:
        continue
    counted += 1
    if net.getWire() is None:
        missing.append(net.getName())
if not counted:
    print(f"FAIL eco wires: no net with two pins in {path}")
    sys.exit(1)
if missing:
    print(f"FAIL eco wires: {len(missing)} of {counted} nets with two or more pins have no wire in {path}: "
          f"{' '.join(missing[:10])}{' ...' if len(missing) > 10 else ''}")
    sys.exit(1)
print(f"PASS eco wires: all {counted} nets with two or more pins have a wire in {path}")
