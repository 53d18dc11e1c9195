"""Clock cost of failing setup paths, by whether each end sits behind a clock gate.

    python3 scripts/clock_cost.py REPORT

REPORT holds paths printed by report_checks -format full_clock_expanded, in
ns or ps (make worst-endpoints WORST_REPORT=...). For each path the clock cost is
the launch register's clock arrival less the capture register's (from its
own edge) less the reconvergence credit, which is what the path would gain
with ideal clocks.
"""
import collections
import re
import sys

CLOCK_PIN = re.compile(r"/(CLK|clk) \(")
TIME = re.compile(r"(-?\d+\.\d+)\s+[\^v] ")


def arrival(line, scale):
    found = TIME.findall(line)
    if not found:
        sys.exit(f"FAIL clock cost: no arrival in line {line.strip()}")
    return float(found[-1]) * scale


report = open(sys.argv[1]).read()
blocks = report.split("Startpoint: ")[1:]
if not blocks:
    sys.exit(f"FAIL clock cost: no path in {sys.argv[1]}")
classes = collections.defaultdict(list)
for block in blocks:
    slack = re.search(r"(-?\d+\.\d+)\s+slack", block)
    credit = re.search(r"(-?\d+\.\d+)\s+-?\d+\.\d+\s+clock reconvergence pessimism", block)
    launch_part, _, capture_part = block.partition("data arrival time")
    launch_pins = [line for line in launch_part.splitlines() if CLOCK_PIN.search(line)]
    capture_pins = [line for line in capture_part.splitlines() if CLOCK_PIN.search(line)]
    edges = re.findall(r"(\d+\.\d+)\s+\d+\.\d+\s+clock \S+ \(rise edge\)", block)
    if not (slack and credit and launch_pins and capture_pins and len(edges) == 2):
        sys.exit("FAIL clock cost: a path without launch and capture registers, slack or credit: "
                 + block.splitlines()[0])
    scale = 1.0 if float(edges[1]) > 10.0 else 1000.0
    launch = arrival(launch_pins[0], scale)
    capture = arrival(capture_pins[-1], scale) - float(edges[1]) * scale
    kind = ("gated" if "ICG" in launch_part else "free") + " -> " + ("gated" if "ICG" in capture_part else "free")
    classes[kind].append((float(slack.group(1)) * scale, launch, capture, float(credit.group(1)) * scale))

print(f"{len(blocks)} failing paths in {sys.argv[1]}")
print(f"{'launch -> capture':18s} {'paths':>6s} {'slack':>8s} {'launch':>8s} {'capture':>8s} {'credit':>7s} "
      f"{'cost':>6s} {'fail at ideal clocks':>21s}")
for kind in sorted(classes):
    paths = classes[kind]
    count = len(paths)
    mean = [sum(path[i] for path in paths) / count for i in range(4)]
    cost = mean[1] - mean[2] - mean[3]
    still = sum(1 for slack, launch, capture, credit in paths if slack + launch - capture - credit < 0)
    print(f"{kind:18s} {count:6d} {mean[0]:8.1f} {mean[1]:8.1f} {mean[2]:8.1f} {mean[3]:7.1f} {cost:6.1f} {still:21d}")
