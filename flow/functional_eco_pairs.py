import re
import sys


def fail(message):
    print(f"FUNCTIONAL ECO PAIRS: FAIL {message}", flush=True)
    sys.exit(1)


INSTANCE = re.compile(r"^\s*((?:DFF|SDF|ICG)\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0][1:]
    return re.sub(r"\s+", "", text)


# Registers by name with the source of their clock: the clk port or the
# name of the clock gate whose output they take.
def registers(text):
    clock_of = {}
    gate_of = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body)}
        if master.startswith("ICG"):
            if "GCLK" in pins:
                gate_of[pins["GCLK"]] = name
        elif "CLK" in pins:
            clock_of[name] = pins["CLK"]
    return {name: ("clk" if net == "clk" else gate_of.get(net, f"net {net}")) for name, net in clock_of.items()}


def main():
    release_path, patched_path, target = sys.argv[1:4]
    release_text = open(release_path).read()
    patched_text = open(patched_path).read()
    release = registers(release_text)
    patched = registers(patched_text)
    dropped = defaultdict_list(name for name in release if name not in patched)
    new = defaultdict_list(name for name in patched if name not in release)
    pairs = []
    for base, names in sorted(new.items()):
        if base is None or len(names) != 1 or len(dropped.get(base, [])) != 1:
            continue
        old = dropped[base][0]
        if release[old] != patched[names[0]]:
            print(f"FUNCTIONAL ECO PAIRS: {names[0]} is not paired with {old}: clocked from {patched[names[0]]}, "
                  f"not {release[old]}")
            continue
        pairs.append((names[0], old))
    text = patched_text
    for name, old in pairs:
        # The escaped name ends at white space, and only the instance has it.
        pattern = re.compile(re.escape(name) + r"(?=\s)")
        text, count = pattern.subn(old.replace("\\", "\\\\"), text)
        if count != 1:
            fail(f"{name} occurs {count} times in {patched_path}")
    with open(target, "w") as out:
        out.write(text)
    print(f"FUNCTIONAL ECO PAIRS: {len(pairs)} registers of the patched netlist that differ from a dropped register "
          f"of the release only in the suffix of their synthesized cell take its name"
          f"{': ' + ', '.join(f'{a} as {b}' for a, b in pairs[:4]) + (' ...' if len(pairs) > 4 else '') if pairs else ''}")


def defaultdict_list(names):
    found = {}
    for name in names:
        base = SUFFIX.sub("", name) if SUFFIX.search(name) else None
        found.setdefault(base, []).append(name)
    return found


main()
