import re
import sys

CHAINS = 16
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


def read_instances(path):
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    instances = []
    aliases = {}
    position = 0
    ends = [index for index, token in enumerate(tokens) if token == ";"]
    for end in ends:
        statement = tokens[position:end]
        position = end + 1
        if statement and statement[0] == "assign" and "=" in statement:
            equals = statement.index("=")
            left = net_name(statement[1:equals])
            right = net_name(statement[equals + 1:])
            aliases.setdefault(left, []).append(right)
            aliases.setdefault(right, []).append(left)
            continue
        if len(statement) < 3 or statement[2] != "(" or statement[0] in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        index = 3
        while index < len(statement):
            if statement[index] == "." and statement[index + 2] == "(":
                pin = statement[index + 1]
                depth = 0
                expression = []
                index += 2
                while True:
                    token = statement[index]
                    depth += token == "("
                    depth -= token == ")"
                    expression.append(token)
                    index += 1
                    if depth == 0:
                        break
                pins[pin] = net_name(expression[1:-1])
            else:
                index += 1
        instances.append((statement[0], statement[1].lstrip("\\"), pins))
    return instances, aliases


def net_name(tokens):
    name = tokens[0].lstrip("\\") if tokens else None
    if len(tokens) == 1:
        return name
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return f"{name}[{tokens[2]}]"
    return None


# SCAN PATH
# From a chain's current net, follow assignments, buffers and inverters until
# a scan input or the chain's output port. Functional fanout ends at other
# cells.
def next_stage(net, loads, aliases, instance_pins, port):
    found = []
    seen = set()
    pending = [(net, 0, 0)]
    while pending:
        current, parity, depth = pending.pop()
        if current in seen or depth > 64:
            continue
        seen.add(current)
        if current == port:
            found.append(("port", port, parity))
        for alias in aliases.get(current, []):
            pending.append((alias, parity, depth + 1))
        for cell, name, pin in loads.get(current, []):
            if pin == "SI":
                found.append(("flop", name, parity))
            else:
                pending.append((instance_pins[name].get("Y"), parity ^ cell.startswith("INV"), depth + 1))
    return found


netlist, table_path, memory_path = sys.argv[1:4]
instances, aliases = read_instances(netlist)
instance_pins = {name: pins for cell, name, pins in instances}
loads = {}
for cell, name, pins in instances:
    if cell.startswith("SDF"):
        loads.setdefault(pins.get("SI"), []).append((cell, name, "SI"))
    elif re.match(r"(BUF|HB\d|INV)", cell):
        loads.setdefault(pins.get("A"), []).append((cell, name, "A"))

chains = []
faults = []
for chain in range(CHAINS):
    net = f"scan_in[{chain}]"
    port = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    while True:
        found = next_stage(net, loads, aliases, instance_pins, port)
        if len(found) != 1:
            faults.append(f"chain {chain} after {len(flops)} flops: {len(found)} successors {[entry[1] for entry in found][:4]}")
            break
        kind, name, parity = found[0]
        inversions += parity
        if kind == "port":
            break
        flops.append(name)
        inversions += 1
        net = instance_pins[name]["QN"]
    chains.append((chain, flops, inversions))

total = sum(1 for cell, name, pins in instances if cell.startswith("SDF") or re.match(r"DFF|DHL|DLL", cell))
on_chains = sum(len(flops) for chain, flops, inversions in chains)

with open(table_path, "w") as table, open(memory_path, "w") as memory:
    for chain, flops, inversions in chains:
        line = f"chain {chain:2d}  length {len(flops):5d}  inversions {inversions:5d}  {flops[0] if flops else '-'} .. {flops[-1] if flops else '-'}"
        print(line)
        table.write(line + "\n")
        memory.write(f"{len(flops):08x}\n{inversions % 2:08x}\n")
    summary = f"{on_chains} of {total} flops on {len(chains)} chains"
    print(summary)
    table.write(summary + "\n")

for fault in faults:
    print(f"FAIL {fault}")
if on_chains != total:
    print(f"FAIL {total - on_chains} flops are on no chain")
sys.exit(1 if faults or on_chains != total else 0)
