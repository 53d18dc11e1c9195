import os
import runpy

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


Design.evalTclString = evaluate_capped
os.system = system_through_here
runpy.run_path(os.path.join(os.path.dirname(os.path.abspath(__file__)), "eco_route.py"), run_name="__main__")
