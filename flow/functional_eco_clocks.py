import re
import sys


def fail(message):
    print(f"FUNCTIONAL ECO CLOCKS: FAIL {message}", flush=True)
    sys.exit(1)


def db_name(token):
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0][1:]
    return re.sub(r"\s+", "", text)


# CLOCK PINS OF THE PATCHED NETLIST
# Registers and clock gates only; a register's clock is the clk port or the
# output of a clock gate, since synthesis puts no buffer in the tree.
def clocks(path):
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    register_clock = {}
    gate_of = {}
    pattern = re.compile(r"^\s*((?:DFF|SDF|ICG)\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body)}
        if master.startswith("ICG"):
            if "GCLK" in pins:
                gate_of[pins["GCLK"]] = db_name(name)
        elif "CLK" in pins:
            register_clock[db_name(name)] = pins["CLK"]
    return register_clock, gate_of


def main():
    netlist, plan, target = sys.argv[1:4]
    register_clock, gate_of = clocks(netlist)
    lines = []
    for line in open(plan):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "flop":
            continue
        name = fields[1]
        if name not in register_clock:
            fail(f"the new register {name} is not in {netlist}")
        net = register_clock[name]
        if net == "clk":
            lines.append(f"{name}\tport:clk")
        elif net in gate_of:
            lines.append(f"{name}\tgate:{gate_of[net]}")
        else:
            fail(f"the clock {net} of {name} comes from neither the clk port nor a clock gate")
    with open(target, "w") as out:
        out.write("".join(f"{line}\n" for line in lines))
    gated = sum(1 for line in lines if "\tgate:" in line)
    print(f"FUNCTIONAL ECO CLOCKS: {len(lines)} new registers, {len(lines) - gated} on the free clock, {gated} behind a clock gate")


main()
