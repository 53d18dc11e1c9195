import re
import sys

netlist, include_path = sys.argv[1:3]

# REGISTERS BY NAME
# Synthesis and the scan swap keep each flop's register name, with a suffix
# after a dollar sign. The output pin is QN on every flop the flow uses.
flops = {}
for line in open(netlist):
    match = re.match(r"\s*(\S+)\s+\\(\S+)\s*\(", line)
    if match and re.match(r"(DFF|SDF)", match.group(1)):
        cell, name = match.groups()
        register = name.split("$")[0].replace("\\", "")
        flops[register] = (name, "QN" if re.match(r"(DFF[HL]QN|SDF)", cell) else "Q")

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

missing = [register for vector, register, index in probes if register not in flops]
with open(include_path, "w") as include:
    for vector, register, index in probes:
        if register in flops:
            name, pin = flops[register]
            invert = "~" if pin == "QN" else ""
            include.write(f"assign {vector}[{index}] = {invert}dut.\\{name} .{pin};\n")

print(f"{len(probes) - len(missing)} of {len(probes)} registers found in {netlist}")
for register in missing[:10]:
    print(f"FAIL register not found: {register}")
sys.exit(1 if missing else 0)
