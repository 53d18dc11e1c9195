import os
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


def system_through_here(command):
    if command.endswith(" flow/eco_route.py"):
        command = command[:-len("eco_route.py")] + "eco11_route.py"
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
