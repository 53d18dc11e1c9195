# Run as: openroad -python -exit tests/flow/db_digest_fails.py GOOD.odb DAMAGED.odb
# The damaged copy has its first placed standard cell moved by one site.

import sys

import odb

database = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
block = database.getChip().getBlock()
for inst in block.getInsts():
    if inst.getMaster().getType() == "CORE" and inst.isPlaced():
        x, y = inst.getLocation()
        status = inst.getPlacementStatus()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x + block.getRows()[0].getSite().getWidth(), y)
        inst.setPlacementStatus(status)
        print(f"moved {inst.getName()} by one site")
        break
odb.write_db(database, sys.argv[2])
