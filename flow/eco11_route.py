import os
import re
import runpy
import sys

import odb
import openroad
from openroad import Design

# The functional round's route is flow/eco_route.py with at most
# ECO_ROUTE_PASSES router passes a route. The script is also the repair
# round's, which stays as the releases ran it, so the cap goes in here: on
# the one command that runs the router, and on the command by which the
# script starts each route in a process of its own, which then comes back
# through this file.
passes = os.environ.get("ECO_ROUTE_PASSES", "")
evaluate = Design.evalTclString
system = os.system


def evaluate_capped(self, command):
    if passes and command.startswith("detailed_route "):
        command = f"{command} -droute_end_iter {int(passes) - 1}"
    return evaluate(self, command)


# The rule check after a route runs the router's checker in a box around
# each routed net, about ten seconds a box on this block: after a first
# route of 916 nets (run r27) that would take two and a half hours. A check
# of more than TILE_AFTER boxes runs instead on the part of each 40 um tile
# that the boxes cover, and its markers go to the first box's report, the
# other boxes' reports empty; the parent reads all of them alike.
TILE_AFTER = 50
TILE = 40000


def tiled_check(command):
    match = re.search(r"ECO_CHECK_BOXES='([^']*)'", command)
    report = re.search(r"ECO_CHECK_REPORT=(\S+)", command)
    if not match or not report:
        return None
    entries = re.findall(r"(\S+) \{(-?\d+) (-?\d+) (-?\d+) (-?\d+)\}", match.group(1))
    if len(entries) <= TILE_AFTER or not all(name == f"n{i}" for i, (name, *_) in enumerate(entries)):
        return None
    tiles = {}
    for _, *box in entries:
        x1, y1, x2, y2 = (int(v) for v in box)
        for tx in range(x1 // TILE, x2 // TILE + 1):
            for ty in range(y1 // TILE, y2 // TILE + 1):
                cx1, cy1 = max(x1, tx * TILE), max(y1, ty * TILE)
                cx2, cy2 = min(x2, (tx + 1) * TILE), min(y2, (ty + 1) * TILE)
                old = tiles.get((tx, ty))
                tiles[(tx, ty)] = (cx1, cy1, cx2, cy2) if old is None else \
                    (min(old[0], cx1), min(old[1], cy1), max(old[2], cx2), max(old[3], cy2))
    names = " ".join(f"t{i} {{{b[0]} {b[1]} {b[2]} {b[3]}}}" for i, (_, b) in enumerate(sorted(tiles.items())))
    print(f"ECO11 ROUTE: the rule check of {len(entries)} boxes runs on {len(tiles)} tiles of "
          f"{TILE // 1000} um", flush=True)
    status = system(command.replace(match.group(0), f"ECO_CHECK_BOXES='{names}'"))
    if status != 0:
        return status
    stem = report.group(1)
    with open(f"{stem}_n0.rpt", "w") as out:
        for i in range(len(tiles)):
            out.write(open(f"{stem}_t{i}.rpt").read())
    for i in range(1, len(entries)):
        open(f"{stem}_n{i}.rpt", "w").close()
    return 0


def system_through_here(command):
    if command.endswith(" flow/eco_route.py"):
        command = command[:-len("eco_route.py")] + "eco11_route.py"
    if command.endswith(" flow/eco_route_check.tcl"):
        status = tiled_check(command)
        if status is not None:
            return status
    return system(command)


# A route that ends with the router's own violations exits with status 3
# and writes no database, and the parent then reads the router's markers.
# With ECO_ROUTE_HOLD_CLEAN=1 the next route takes only the nets that a
# marker names and holds the others, so the clean nets of such a route were
# never copied and were held without wires: in run r27, 885 of the 891
# changed nets of the functional round had no wire in its database. Here the
# route's database is written all the same and the route ends with status 0,
# so the parent copies every routed wire and its own rule check of the
# patched database finds the markers, as after a route without violations.
exit = sys.exit


def exit_keeping_route(code=0):
    if os.environ.get("ECO_ROUTE_ATTEMPT") and code == 3:
        odb.write_db(openroad.get_db(), os.environ["ECO_ROUTE_SCRATCH_OUT"])
        print("ECO11 ROUTE: the route ended with the router's own violations; its database is written all "
              "the same, and the rule check of the patched database takes the markers", flush=True)
        code = 0
    exit(code)


Design.evalTclString = evaluate_capped
os.system = system_through_here
sys.exit = exit_keeping_route
runpy.run_path(os.path.join(os.path.dirname(os.path.abspath(__file__)), "eco_route.py"), run_name="__main__")
