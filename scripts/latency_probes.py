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

probes = [("operand", f"u_regs.reg_rdata[{bit}]", bit) for bit in range(32)]
for bank in range(22):
    prefix = f"u_xbar.g_bank[{bank}].u_xbar_bank"
    probes.append(("request_ce", f"{prefix}.bank_ce", bank))
    probes.append(("request_we", f"{prefix}.bank_we", bank))
    probes += [("request_addr", f"{prefix}.bank_addr[{bit}]", 8 * bank + bit) for bit in range(8)]
    probes += [("return_word", f"{prefix}.return_data[{bit}]", 32 * bank + bit) for bit in range(32)]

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
