# The wire copy of flow/eco_route.py, seen to pass on a true copy and to fail
# on a copy with one point moved by one database unit.
#
#   openroad -python -exit tests/flow/eco_copy_fails.py ROUTED.odb
#
# Loads the functions of flow/eco_route.py without running it, copies one
# routed net into a second reading of the same database twice: once as it
# is (must pass) and once with the encoder's first point shifted (must
# fail). Prints PASS only if both come out as they must.
import ast
import sys

import odb

path = sys.argv[-1]
tree = ast.parse(open("flow/eco_route.py").read())
functions = ast.Module(body=[n for n in tree.body if isinstance(n, (ast.FunctionDef, ast.Import,
                                                                      ast.ImportFrom))],
                       type_ignores=[])
scope = {}
exec(compile(functions, "flow/eco_route.py", "exec"), scope)

source = odb.read_db(odb.dbDatabase.create(), path)
target = odb.read_db(odb.dbDatabase.create(), path)
net = next(n for n in source.getChip().getBlock().getNets()
           if n.getWire() is not None and n.getSigType() == "SIGNAL" and len(n.getITerms()) > 2)
copy = target.getChip().getBlock().findNet(net.getName())

scope["copy_wire"](net, copy, target)
print(f"true copy of {net.getName()}: passed")

add_point = odb.dbWireEncoder.addPoint
moved = []


def shifted(self, x, y, *rest):
    if not moved:
        moved.append((x, y))
        x += 1
    return add_point(self, x, y, *rest)


odb.dbWireEncoder.addPoint = shifted
try:
    scope["copy_wire"](net, copy, target)
except SystemExit:
    print(f"copy with the point {moved[0]} moved by one unit: failed, as it must")
    print("PASS")
    sys.exit(0)
print("FAIL: the moved point was not seen")
sys.exit(1)
