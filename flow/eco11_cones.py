# THE CONES OF A FUNCTIONAL ECO
#
#   python3 flow/eco11_cones.py RELEASE.v PATCHED.v PLAN WORK LIBERTY...
#
# Compares the release's synthesized netlist with the patched RTL's, both
# from the flow's own synthesis, and writes the plan that flow/eco11.tcl
# applies to the routed database. WORK holds outputs.txt (each master with
# its output pins, written by flow/eco11.tcl) and receives the files of the
# comparison; the Liberty files give the cells' functions.
#
# Register names match between the two netlists; gate and net names do not,
# and synthesis of the patched RTL maps much of the unchanged logic anew
# (5,577 of 29,237 endpoints differed in structure for a two-flop change,
# the kept MAC modules among them). The nets are therefore compared by
# function (see FUNCTIONAL CLASSES). An endpoint (register input, clock
# gate or macro input, kept module input, output port) whose function
# differs, or that only the patched netlist has, gets its cone from the
# patched netlist. A net of that cone that computes what a release net
# computes is not copied: the release net is used, found in the database by
# its driver.
#
# The plan has one record a line, fields split by tabs (names keep the
# database's escapes):
#   flop NAME MASTER                  a new register, as the scan flop
#   cell NAME MASTER PIN REF ...      a new gate, its pins and their nets
#   endpoint INST PIN REF             an existing input pin to move
#   port NAME REF                     an output port to move
#   removed NAME                      a register that the patch drops
# A REF is net:NAME:DRIVER:PIN (a release net and its driver), qn:REGISTER,
# port:NAME (an input port, behind its port buffer), pin:INSTANCE:PIN (an
# output of a clock gate or macro), tie:H or tie:L, or new:NAME (a net of
# the plan).
import os
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)


def fail(message):
    print(f"ECO11 CONES: FAIL {message}", flush=True)
    sys.exit(1)


# NETLIST
def db_name(token):
    """A Verilog net or instance name as the database writes it."""
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


TOKEN = re.compile(r"\\\S+|[A-Za-z_$][\w$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|\S")


def read_modules(path):
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*(.*?)\bendmodule\b", text, flags=re.S):
        modules[db_name(match.group(1))] = match.group(2)
    if "ccp" not in modules:
        fail(f"no module ccp in {path}")
    return modules


class Netlist:
    def __init__(self, path, modules, outputs, module="ccp"):
        self.path = path
        self.module = module
        self.module_outputs = {}
        for name, body in modules.items():
            found = re.findall(r"\boutput\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)", body)
            self.module_outputs[name] = {db_name(p) for p in found}
        body = modules[module]
        self.outputs = outputs
        self.widths = {}
        self.inputs = set()
        self.output_ports = set()
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        statements = body.split(";")
        for statement in statements:
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            if tokens[0] in ("input", "output", "wire", "inout"):
                self.declare(tokens)
            elif tokens[0] == "assign":
                fail(f"assign statement in {path}: {statement.strip()[:80]}")
            elif len(tokens) > 2 and tokens[2] == "(" or (len(tokens) > 1 and tokens[1] == "("):
                self.instance(tokens, statement)
        for port in self.inputs:
            self.driver[port] = ("port", port)

    def declare(self, tokens):
        kind = tokens[0]
        rest = tokens[1:]
        msb = lsb = None
        if rest and rest[0] == "[":
            close = rest.index("]")
            msb, lsb = int(rest[1]), int(rest[3])
            rest = rest[close + 1:]
        for token in rest:
            if token == ",":
                continue
            name = db_name(token)
            bits = [name] if msb is None else [f"{name}[{i}]" for i in range(min(msb, lsb), max(msb, lsb) + 1)]
            if msb is not None:
                self.widths[name] = (msb, lsb)
            if kind == "input":
                self.inputs.update(bits)
            elif kind == "output":
                self.output_ports.update(bits)

    def bits(self, tokens):
        """The bits of a connection expression, most significant first."""
        if not tokens:
            return []
        if tokens[0] == "{":
            result = []
            part = []
            depth = 0
            for token in tokens[1:-1]:
                if token == "," and depth == 0:
                    result += self.bits(part)
                    part = []
                    continue
                depth += token == "{"
                depth -= token == "}"
                part.append(token)
            return result + self.bits(part)
        if re.match(r"\d+'", tokens[0]):
            width, value = re.match(r"(\d+)'([bhdo])(\S+)", tokens[0]).group(1, 3)
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[re.match(r"\d+'([bhdo])", tokens[0]).group(1)]
            number = int(value.replace("_", ""), base)
            return [f"const:{(number >> i) & 1}" for i in reversed(range(int(width)))]
        name = db_name(tokens[0])
        if len(tokens) == 4 and tokens[1] == "[":
            return [f"{name}[{tokens[2]}]"]
        if len(tokens) == 6 and tokens[1] == "[":
            msb, lsb = int(tokens[2]), int(tokens[4])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        if len(tokens) == 1:
            if name in self.widths:
                msb, lsb = self.widths[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            return [name]
        fail(f"unparsed connection in {self.path}: {' '.join(tokens)}")

    def instance(self, tokens, statement):
        master, name = tokens[0], db_name(tokens[1])
        master = db_name(master)
        pins = {}
        i = 3
        while i < len(tokens):
            if tokens[i] == ".":
                pin = tokens[i + 1]
                depth = 0
                j = i + 3
                start = j
                while j < len(tokens):
                    if tokens[j] == "(":
                        depth += 1
                    elif tokens[j] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    j += 1
                pins[pin] = self.bits(tokens[start:j])
                i = j + 1
            else:
                i += 1
        self.cells[name] = (master, pins)
        if master in self.module_outputs:
            outputs = self.module_outputs[master]
        elif master in self.outputs:
            outputs = self.outputs[master]
        else:
            fail(f"{name} is a {master}, which neither the LEF nor the netlist defines")
        for pin, bits in pins.items():
            for index, bit in enumerate(reversed(bits)):
                if bit.startswith("const:"):
                    continue
                if pin in outputs:
                    if bit in self.driver:
                        fail(f"{bit} has two drivers in {self.path}")
                    self.driver[bit] = (name, pin, index)
                else:
                    self.loads[bit].append((name, pin, index))

    def kind(self, name):
        master = self.cells[name][0]
        if master.startswith(("DFF", "SDF")):
            return "register"
        if master.startswith("ICG"):
            return "gate"
        if master.startswith("TIE"):
            return "tie"
        if master in self.module_outputs or master.startswith("fakeram"):
            return "block"
        if master.startswith("BUF"):
            return "buffer"
        return "logic"


def endpoints(netlist):
    """Every input of a register, clock gate, macro or kept module, and every
    output port, as (kind, instance, pin, index) -> net."""
    found = {}
    for name, (master, pins) in netlist.cells.items():
        kind = netlist.kind(name)
        if kind not in ("register", "gate", "block"):
            continue
        outputs = netlist.module_outputs.get(master) or netlist.outputs.get(master, set())
        for pin, bits in pins.items():
            if pin in outputs:
                continue
            for index, bit in enumerate(reversed(bits)):
                found[(kind, name, pin, index)] = bit
    for port in netlist.output_ports:
        found[("port", port, "", 0)] = port
    return found




def leaf(netlist, bit):
    """The leaf that drives a net bit, or None for a net that a gate drives."""
    if bit.startswith("const:"):
        return ("const", bit[6:])
    source = netlist.driver.get(bit)
    if source is None:
        return ("undriven", netlist.path, bit)
    if source[0] == "port":
        return ("port", netlist.module, bit)
    name, pin, index = source
    kind = netlist.kind(name)
    if kind == "register":
        return ("register", netlist.module, name, pin)
    if kind == "tie":
        return ("const", "1" if netlist.cells[name][0].startswith("TIEHI") else "0")
    if kind in ("gate", "block"):
        return (kind, netlist.module, name, pin, index)
    return None


# FUNCTIONAL CLASSES
# Both netlists' gates go into one combinational design, cut at registers,
# ports, clock gates and kept modules, which both share by name. Yosys maps
# it to an AIG from the cells' Liberty functions, and ABC's SAT sweeping
# merges every pair of nets that it proves equal, so two nets with the same
# literal afterwards compute the same function of the same leaves. A pair
# that the sweep leaves apart is taken as different, which at worst copies a
# gate that was not needed.
def literals(netlists, libs, work):
    leaves = {}
    wires = []
    lines = []
    outputs = []
    for prefix, netlist in netlists:
        nets = set(netlist.driver) | set(netlist.loads)
        names = {}
        for bit in sorted(nets):
            names[bit] = f"{prefix}{len(names)}"
            lines.append(f"  wire {names[bit]};")
        for bit in sorted(nets):
            key = leaf(netlist, bit)
            if key is None:
                continue
            if key[0] == "const":
                lines.append(f"  assign {names[bit]} = 1'b{key[1]};")
                continue
            if key not in leaves:
                leaves[key] = f"i{len(leaves)}"
            lines.append(f"  assign {names[bit]} = {leaves[key]};")
        for index, (name, (master, pins)) in enumerate(sorted(netlist.cells.items())):
            if netlist.kind(name) not in ("logic", "buffer"):
                continue
            connections = []
            for pin, bits in sorted(pins.items()):
                if len(bits) != 1:
                    fail(f"{name} has a bus on pin {pin}")
                bit = bits[0]
                value = "1'b" + bit[6:] if bit.startswith("const:") else names[bit]
                connections.append(f".{pin}({value})")
            lines.append(f"  {master} {prefix}c{index} ({', '.join(connections)});")
        for bit in sorted(nets):
            outputs.append((prefix, bit))
            lines.append(f"  assign o{len(outputs) - 1} = {names[bit]};")
    ports = [f"input {name}" for name in leaves.values()] + [f"output o{i}" for i in range(len(outputs))]
    with open(f"{work}/cut.v", "w") as out:
        out.write("module cut(" + ", ".join(ports) + ");\n" + "\n".join(lines) + "\nendmodule\n")
    script = "".join(f"read_liberty -ignore_miss_func {lib}; " for lib in libs)
    script += (f"read_verilog {work}/cut.v; hierarchy -top cut; flatten; aigmap; "
               f"write_aiger -map {work}/cut.map {work}/cut.aig")
    if os.system(f"yosys -q -l {work}/cut_yosys.log -p '{script}' > /dev/null 2>&1") != 0:
        fail(f"yosys could not map the cut design ({work}/cut_yosys.log)")
    if os.system(f"yosys-abc -c '&r {work}/cut.aig; &fraig -C 20000; &w {work}/cut_swept.aig' "
                 f"> {work}/cut_abc.log 2>&1") != 0:
        fail(f"ABC could not sweep the cut design ({work}/cut_abc.log)")
    order = {}
    input_literal = {}
    for line in open(f"{work}/cut.map"):
        kind, position, _, name = line.split()
        if kind == "output":
            order[int(position)] = int(name[1:])
        elif kind == "input":
            input_literal[name] = 2 * (int(position) + 1)
    with open(f"{work}/cut_swept.aig", "rb") as swept:
        header = swept.readline().split()
        if header[0] != b"aig" or int(header[3]) != 0 or int(header[4]) != len(outputs):
            fail(f"unexpected AIG from ABC: {header}")
        values = [int(swept.readline()) for _ in range(int(header[4]))]
    # Yosys leaves constant outputs out of its map; they take the free
    # positions in order and must read as constants.
    missing = sorted(set(range(len(outputs))) - set(order.values()))
    free = sorted(set(range(len(outputs))) - set(order))
    for position, index in zip(free, missing):
        if values[position] not in (0, 1):
            fail(f"output o{index} is missing from the AIG map but not constant")
        order[position] = index
    found = {}
    for position, literal in enumerate(values):
        prefix, bit = outputs[order[position]]
        found[(prefix, bit)] = literal
    leaf_of = {input_literal[name]: key for key, name in leaves.items() if name in input_literal}
    return found, leaf_of


# OR TREES
# Every port is registered within three levels of logic, buffers aside (the
# floorplan check's port_registered). Synthesis reduces the 44 reserved
# pins of the patch to the flag in a chain of OR4 and OR5 gates five levels
# deep, so a tree of copied OR gates that is deeper than five inputs a
# level need is rebuilt as a balanced one, each gate taking up to five; it
# computes the same OR of the same leaves.
OR_GATE = re.compile(r"^OR([2-5])x\d+_ASAP7_75t_(R|L|SL)$")
OR_MASTERS = {2: "OR2x2", 3: "OR3x1", 4: "OR4x1", 5: "OR5x1"}


def balance_or_trees(cells, moves):
    driver = {}
    uses = defaultdict(int)
    or_uses = defaultdict(int)
    for index, record in enumerate(cells):
        for pin, ref in zip(record[3::2], record[4::2]):
            if pin == "Y":
                driver[ref] = index
            else:
                uses[ref] += 1
                or_uses[ref] += bool(OR_GATE.match(record[2]))
    for record in moves:
        uses[record[-1]] += 1

    def inner(ref):
        return ref in driver and OR_GATE.match(cells[driver[ref]][2]) and uses[ref] == 1 and or_uses[ref] == 1

    def collect(index):
        """Leaves and depth of the OR tree below a gate, with its gates."""
        leaves, depth, gates = [], 0, [index]
        for pin, ref in zip(cells[index][3::2], cells[index][4::2]):
            if pin == "Y":
                continue
            if inner(ref):
                more, below, under = collect(driver[ref])
                leaves += more
                depth = max(depth, below)
                gates += under
            else:
                leaves.append(ref)
        return leaves, depth + 1, gates

    dropped = set()
    added = []
    serial = len(cells)
    nets = sum(1 for ref in driver if ref.startswith("new:"))
    for index, record in enumerate(cells):
        if not OR_GATE.match(record[2]) or index in dropped:
            continue
        output = record[4 + 2 * (record[3::2].index("Y"))]
        if inner(output):
            continue
        leaves, depth, gates = collect(index)
        levels = 1
        while 5 ** levels < len(leaves):
            levels += 1
        if depth <= levels:
            continue
        flavour = OR_GATE.match(record[2]).group(2)
        dropped.update(gates)
        before = len(added)
        level = leaves
        while len(level) > 1:
            groups = -(-len(level) // 5)
            size, extra = divmod(len(level), groups)
            following = []
            start = 0
            for group in range(groups):
                part = level[start:start + size + (group < extra)]
                start += len(part)
                if len(part) == 1:
                    following.append(part[0])
                    continue
                net = output if groups == 1 else f"new:eco11_net_{nets}"
                nets += groups != 1
                gate = ["cell", f"eco11_cell_{serial}", f"{OR_MASTERS[len(part)]}_ASAP7_75t_{flavour}"]
                serial += 1
                for pin, ref in zip("ABCDE", part):
                    gate += [pin, ref]
                added.append(gate + ["Y", net])
                following.append(net)
            level = following
        print(f"ECO11 CONES: the OR tree of {len(leaves)} leaves into {output[4:]} rebuilt from {depth} levels to "
              f"{levels}, {len(gates)} gates replaced by {len(added) - before}")
    return [record for index, record in enumerate(cells) if index not in dropped] + added


def main():
    release_path, patched_path, plan_path, work, *libs = sys.argv[1:]
    outputs = {}
    for line in open(f"{work}/outputs.txt"):
        master, *pins = line.split()
        outputs[master] = set(pins)
    release_modules = read_modules(release_path)
    patched_modules = read_modules(patched_path)
    if set(release_modules) != set(patched_modules):
        fail("the two netlists have other modules")
    release = Netlist(release_path, release_modules, outputs)
    patched = Netlist(patched_path, patched_modules, outputs)

    # Kept modules are compared in the same sweep and must not change.
    kept = []
    for index, name in enumerate(sorted(release_modules)):
        if name != "ccp":
            kept.append((name, Netlist(release_path, release_modules, outputs, name),
                         Netlist(patched_path, patched_modules, outputs, name), index))
    pairs = [("r", release), ("p", patched)]
    for name, old, new, index in kept:
        pairs += [(f"r{index}_", old), (f"p{index}_", new)]
    found, leaf_of = literals(pairs, libs, work)
    for name, old, new, index in kept:
        old_ends, new_ends = endpoints(old), endpoints(new)
        if set(old_ends) != set(new_ends):
            fail(f"the kept module {name} has other registers or ports than the release's")
        for key, bit in old_ends.items():
            a = int(bit[6:]) if bit.startswith("const:") else found[(f"r{index}_", bit)]
            b = new_ends[key]
            b = int(b[6:]) if b.startswith("const:") else found[(f"p{index}_", b)]
            if a != b:
                fail(f"the kept module {name} differs from the release's at {key}")
    print(f"ECO11 CONES: {len(kept)} kept modules equal to the release's")

    def literal(prefix, netlist, bit):
        if bit.startswith("const:"):
            return int(bit[6:])
        return found[(prefix, bit)]

    release_ends = endpoints(release)
    patched_ends = endpoints(patched)
    release_registers = {n for n in release.cells if release.kind(n) == "register"}
    patched_registers = {n for n in patched.cells if patched.kind(n) == "register"}
    new_registers = sorted(patched_registers - release_registers)
    removed_registers = sorted(release_registers - patched_registers)
    changed = []
    for key, bit in sorted(patched_ends.items()):
        kind, name, pin, index = key
        if kind == "register" and pin == "CLK":
            if name in release_registers and literal("p", patched, bit) != literal("r", release, release_ends[key]):
                fail(f"the clock of {name} changed, which this round does not handle")
            continue
        if key not in release_ends or literal("p", patched, bit) != literal("r", release, release_ends[key]):
            changed.append((key, bit))
    lost = [key for key in release_ends if key not in patched_ends and key[1] not in removed_registers]
    if lost:
        fail(f"endpoints only in the release netlist: {lost[:5]}")

    # Release nets by literal, a net that a gate drives before one that a
    # buffer drives, since the flow removes synthesis buffers.
    reuse = {}
    for bit, source in release.driver.items():
        if source[0] == "port" or release.kind(source[0]) not in ("logic", "buffer"):
            continue
        value = found[("r", bit)]
        if value not in reuse or (reuse[value][1] == "buffer" and release.kind(source[0]) == "logic"):
            reuse[value] = (bit, release.kind(source[0]))

    lines = [["flop", name, "SDFHx1_ASAP7_75t_L"] for name in new_registers]
    lines += [["removed", name] for name in removed_registers]
    copied = {}
    cells = []

    def ref(bit):
        value = literal("p", patched, bit)
        if value in (0, 1):
            return "tie:H" if value else "tie:L"
        if value in leaf_of:
            key = leaf_of[value]
            if key[0] == "port":
                return f"port:{key[2]}"
            if key[0] == "register":
                if key[3] != "QN":
                    fail(f"{key[2]} drives {bit} from {key[3]}")
                return f"qn:{key[2]}"
            if key[0] in ("gate", "block"):
                return f"pin:{key[2]}:{key[3]}"
            fail(f"{bit} is driven by nothing in the patched netlist")
        if value in reuse:
            old = reuse[value][0]
            old_name, old_pin, _ = release.driver[old]
            return f"net:{old}:{old_name}:{old_pin}"
        source = patched.driver[bit]
        name = source[0]
        if patched.kind(name) == "buffer":
            return ref(patched.cells[name][1]["A"][0])
        if bit in copied:
            return copied[bit]
        master, pins = patched.cells[name]
        net = f"eco11_net_{len(copied)}"
        copied[bit] = f"new:{net}"
        slot = len(cells)
        cells.append(None)
        record = ["cell", f"eco11_cell_{slot}", master]
        for pin in sorted(pins):
            record += [pin, f"new:{net}" if pin in patched.outputs[master] else ref(pins[pin][0])]
        cells[slot] = record
        return copied[bit]

    moves = []
    for (kind, name, pin, index), bit in changed:
        if kind == "block":
            fail(f"the input {pin} of the kept module or macro {name} changed, which this round does not handle")
        target = ref(bit)
        moves.append(["port", name, target] if kind == "port" else ["endpoint", name, pin, target])
    cells = balance_or_trees(cells, moves)
    lines += cells + moves
    with open(plan_path, "w") as out:
        for line in lines:
            out.write("\t".join(line) + "\n")
    print(f"ECO11 CONES: {len(release_registers)} registers in the release netlist's top, "
          f"{len(patched_registers)} in the patched one; new: {' '.join(new_registers) or 'none'}; "
          f"dropped: {' '.join(removed_registers) or 'none'}")
    for (kind, name, pin, index), bit in changed:
        print(f"ECO11 CONES: changed endpoint {kind} {name} {pin}")
    print(f"ECO11 CONES: {len(cells)} gates to copy, {len(moves)} endpoints to move; plan in {plan_path}")


main()
