import os
import re
import sys

netlist, folder = sys.argv[1:3]
sdf = sys.argv[3] if len(sys.argv) > 3 else ""

# Cells of every flavour take the RVT models.
text = open(netlist).read()
text = re.sub(r"_ASAP7_75t_(L|SL) ", "_ASAP7_75t_R ", text)

# REGISTERS BY NAME
# Synthesis and the scan swap keep each flop's register name, with a suffix
# after a dollar sign. The output pin is QN on every flop the flow uses.
registers = {}
memories = {}
for match in re.finditer(r"(?m)^\s*(\S+)\s+\\(\S+)\s+\(", text):
    cell, name = match.groups()
    if re.match(r"(DFF|SDF)", cell):
        registers[name.split("$")[0].replace("\\", "")] = (name, "QN" if re.match(r"(DFF[HL]QN|SDF)", cell) else "Q")
    bank = re.match(r"g_bank\[(\d+)\]\.", name)
    if bank and cell.startswith("fakeram7_256x32"):
        memories[int(bank.group(1))] = name

# RQ AND RT OF EVERY BANK
probes = []
for bank in range(22):
    prefix = f"u_xbar.g_bank[{bank}].u_xbar_bank"
    probes.append(("request_ce", f"{prefix}.bank_ce", bank))
    probes.append(("request_we", f"{prefix}.bank_we", bank))
    probes += [("request_addr", f"{prefix}.bank_addr[{bit}]", 8 * bank + bit) for bit in range(8)]
    probes += [("request_wdata", f"{prefix}.bank_wdata[{bit}]", 32 * bank + bit) for bit in range(32)]
    probes += [("return_word", f"{prefix}.return_data[{bit}]", 32 * bank + bit) for bit in range(32)]

# FRONT END
# The centre sums of the 32 window columns, and the pairs that the arriving
# read writes. A slot pair holds two columns of 33 bits, centre lowest.
for pair in range(16):
    for column in range(2):
        probes += [("slot_centre", f"u_frontend.g_slot[{pair}].stored[{33 * column + bit}]", 11 * (2 * pair + column) + bit)
                   for bit in range(11)]
probes += [("slot_enable", f"u_frontend.arrived_enable[{bit}]", bit) for bit in range(3)]

# STATISTICS
# Each queue entry keeps its word lane, address and bank index in the low
# 12 of its 98 bits, and its Cb and Cr samples in entry_chroma.
probes += [("stats_position", f"u_stats.request_position[{bit}]", bit) for bit in range(2)]
for entry in range(3):
    probes.append(("stats_used", f"u_stats.g_state[{entry}].used", entry))
    probes += [("stats_requested", f"u_stats.g_state[{entry}].requested[{lane}]", 2 * entry + lane) for lane in range(2)]
    probes += [("stats_entry", f"u_stats.entry_sample[{98 * entry + bit}]", 12 * entry + bit) for bit in range(12)]
    probes += [("stats_chroma", f"u_stats.entry_chroma[{20 * entry + bit}]", 20 * entry + bit) for bit in range(20)]

# RETURN WRITER AND REGISTER WINDOW
probes += [("merge_data", f"u_return_writer.merge_data[{bit}]", bit) for bit in range(30)]
probes += [("merge_mask", f"u_return_writer.merge_mask[{bit}]", bit) for bit in range(3)]
probes += [("window_data", f"u_regs.reg_rdata[{bit}]", bit) for bit in range(32)]

# UNIT WRITER (release 1.2, LATENCY_UNIT_MERGE=1)
# The merge read's request flop, the bank, address and samples of word 0 of
# the hold register, the flush flag and carried-sample count that decide
# which lanes the merge keeps, and the two flops of which one rises at the
# edge that captures the merged word. Release 1.2's bench declares these vectors.
if os.environ.get("LATENCY_UNIT_MERGE", "") == "1":
    probes.append(("unit_request", "u_unit_writer.merge_req_valid", 0))
    probes += [("unit_bank", f"u_unit_writer.hold_bank[{bit}]", bit) for bit in range(5)]
    probes += [("unit_addr", f"u_unit_writer.hold_addr[{bit}]", bit) for bit in range(8)]
    probes += [("unit_word", f"u_unit_writer.hold_data[{bit}]", bit) for bit in range(30)]
    probes.append(("unit_flush", "u_unit_writer.flush", 0))
    probes += [("unit_carry", f"u_unit_writer.carry_count[{bit}]", bit) for bit in range(2)]
    probes.append(("unit_capture", "u_unit_writer.merge_held", 0))
    probes.append(("unit_capture", "u_unit_writer.merge_staged", 1))

missing = [register for vector, register, index in probes if register not in registers]
missing += [f"SRAM of bank {bank}" for bank in range(22) if bank not in memories]
print(f"{len(probes) + 22 - len(missing)} of {len(probes) + 22} registers and SRAMs found in {netlist}")
for register in missing[:10]:
    print(f"FAIL register not found: {register}")
if missing:
    sys.exit(1)

# A delayed output is read on its own net, after the delay.
driven = {}


def write_probes():
    with open(f"{folder}/probes.svh", "w") as include:
        for vector, register, index in probes:
            name, pin = registers[register]
            invert = "~" if pin == "QN" else ""
            net = driven.get((name, pin), "dut.\\" + f"{name} .{pin}")
            include.write(f"assign {vector}[{index}] = {invert}{net};\n")
        for bank, name in sorted(memories.items()):
            net = driven.get((name, "rd_out"), "dut.\\" + f"{name} .rd_out")
            include.write(f"assign sram_word[32 * {bank} +: 32] = {net};\n")


if not sdf:
    write_probes()
    open(f"{folder}/simulated.v", "w").write(text)
    sys.exit(0)

# DELAYS FROM THE SDF
# Icarus 13 annotates an SDF far too slowly for this block: its search for
# each instance runs over the whole top level (about 55 minutes for the
# IOPATH entries of one placed netlist) and each INTERCONNECT entry took
# several seconds. So the delays go into the netlist instead. Each cell output is
# driven through a continuous assignment that carries the largest arc into
# that pin (rise and fall, the slow value of each triple), plus the wire
# delay of its net to the farthest load, which every load then sees.
# Wires from the input ports and the timing checks are left out.


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(path, divider):
    position = -1
    index = 0
    while index < len(path):
        if path[index] == "\\":
            index += 1
        elif path[index] == divider:
            position = index
        index += 1
    if position < 0:
        return "", path
    return unescape(path[:position]), re.sub(r"\[\d+\]$", "", path[position + 1:])


def slow_values(values, scale):
    result = []
    for value in values:
        numbers = [number for number in value.strip("()").split(":") if number]
        result.append(float(numbers[-1]) * scale if numbers else 0.0)
    return result


scale = 1.0
divider = "/"
instance = ""
outputs = {}
wires = {}
counts = {"IOPATH": 0, "COND": 0, "TIMINGCHECK": 0, "other": 0}
skip_depth = 0
conditional = False
for line in open(sdf):
    stripped = line.strip()
    if skip_depth:
        skip_depth += stripped.count("(") - stripped.count(")")
        counts["TIMINGCHECK"] += stripped.startswith("(")
        continue
    if stripped.startswith("(COND"):
        counts["COND"] += 1
        conditional = True
        if "(IOPATH" not in stripped:
            continue
        stripped = stripped[stripped.index("(IOPATH"):]
    if conditional and stripped.startswith("(IOPATH"):
        stripped = stripped[:-1]
        conditional = False
    timescale = re.match(r"\(TIMESCALE\s+([\d.]+)\s*(\w+)\)", stripped)
    if timescale:
        scale = float(timescale.group(1)) * {"us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[timescale.group(2)]
    elif stripped.startswith("(DIVIDER"):
        divider = stripped[len("(DIVIDER"):].strip(" )")
    elif stripped.startswith("(INSTANCE"):
        instance = unescape(stripped[len("(INSTANCE"):].strip(" )"))
    elif stripped.startswith("(TIMINGCHECK"):
        skip_depth = stripped.count("(") - stripped.count(")")
    elif stripped.startswith("(INTERCONNECT"):
        tokens = re.findall(r"\([^()]*\)|[^\s()]+", stripped[1:-1])
        delay = max(slow_values(tokens[3:], scale))
        driver = split_pin(tokens[1], divider)
        low, high = wires.get(driver, (delay, delay))
        wires[driver] = (min(low, delay), max(high, delay))
    elif stripped.startswith("(IOPATH"):
        counts["IOPATH"] += 1
        tokens = re.findall(r"\((?:posedge|negedge) [^()]*\)|\([^()]*\)|[^\s()]+", stripped[1:-1])
        pin = re.sub(r"\[\d+\]$", "", tokens[2])
        values = slow_values(tokens[3:], scale)
        rise, fall = (values * 2)[:2] if len(values) == 1 else values[:2]
        previous = outputs.setdefault(instance, {}).get(pin, (0.0, 0.0))
        outputs[instance][pin] = (max(previous[0], rise), max(previous[1], fall))
    elif stripped.startswith("(") and not re.match(r"\((DELAYFILE|SDFVERSION|DESIGN|DATE|VENDOR|PROGRAM|VERSION|VOLTAGE|"
                                                  r"PROCESS|TEMPERATURE|CELL|CELLTYPE|DELAY|ABSOLUTE)\b", stripped):
        counts["other"] += 1
if counts["other"]:
    print(f"FAIL SDF: {counts['other']} entries of a kind this script does not take")
    sys.exit(1)

# Each cell output gets a net of its own, named after the instance and pin.
# Only the SRAM output is a bus.
delayed = 0
carried = set()
assignments = []


def delay_outputs(match):
    global delayed
    cell, name, body = match.group(2), match.group(3).strip().lstrip("\\"), match.group(4)
    pins = outputs.get(name)
    if not pins:
        return match.group(0)
    for pin, (rise, fall) in pins.items():
        connection = re.search(r"\." + pin + r"\(((?:[^()]|\([^()]*\))*)\)", body)
        if not connection or not connection.group(1).strip():
            continue
        wire = wires.get((name, pin), (0.0, 0.0))[1]
        carried.add((name, pin))
        width = "[31:0] " if cell.startswith("fakeram7_256x32") else ""
        net = f"\\{name}/{pin} "
        assignments.append(f"  wire {width}{net};\n")
        assignments.append(f"  assign #({rise + wire:.3f}, {fall + wire:.3f}) {connection.group(1)} = {net};\n")
        parts = connection.group(1).strip().strip("{}").split(",")
        if all(re.fullmatch(r"\s*(\\\S+ |[\w\[\]]+)\s*", part) for part in parts):
            driven[(name, pin)] = "{" + ", ".join(f"dut.{part.strip()} " for part in parts) + "}"
        body = body[:connection.start(1)] + net + body[connection.end(1):]
        delayed += 1
    return f"{match.group(1)}{cell} {match.group(3)} ({body});"


text = re.sub(r"(?ms)^(\s*)(?!module\b)(\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);", delay_outputs, text)
start = re.search(r"(?m)^module\s+ccp\b", text).start()
header = text.index(");", start) + 2
end = text.index("endmodule", header)
declarations = "".join(line for line in assignments if line.startswith("  wire"))
statements = "".join(line for line in assignments if line.startswith("  assign"))
text = "`timescale 1ns/1ps\n" + text[:header] + "\n" + declarations + text[header:end] + statements + text[end:]
open(f"{folder}/simulated.v", "w").write(text)
write_probes()

spreads = sorted((high - low, driver) for driver, (low, high) in wires.items() if driver[0])
ports = [driver for driver in wires if not driver[0]]
print(f"delays from {sdf}: {delayed} cell outputs delayed by the largest of {counts['IOPATH']} IOPATH"
      f" ({counts['COND']} of them conditional) plus the wire to the farthest load;"
      f" {counts['TIMINGCHECK']} timing checks and the wires of {len(ports)} input ports left out")
print(f"wire delay spread within a net at most {spreads[-1][0] * 1000:.1f} ps ({spreads[-1][1][0]}/{spreads[-1][1][1]}),"
      f" {sum(spread >= 0.005 for spread, _ in spreads)} of {len(spreads)} nets over 5 ps;"
      f" {len(set(wires) - carried) - len(ports)} nets without a delayed driver")
