include = ["signoff/ccp.limits.toml", "signoff/ccp_retimed.toml"]
design = "design.json"

# About 90,000 cells and 22 banks, flat: every tool gets four times its usual time.
patience = 4

[vars]
variant = "base"

[files]
synth = "build/ccp/results/asap7/ccp/$variant/1_2_yosys.v"
odb = "build/ccp/results/asap7/ccp/$variant/6_final.odb"
gds = "build/ccp/results/asap7/ccp/$variant/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ccp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccp_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x32"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become SDFHx1 after the floorplan and are stitched into 16 chains after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["desc_data[20]", "desc_data[21]", "desc_data[22]", "desc_data[23]", "desc_data[24]", "desc_data[25]", "desc_data[26]", "desc_data[27]", "desc_data[28]", "desc_data[29]", "desc_data[30]", "desc_data[31]", "desc_data[32]", "desc_data[33]", "desc_data[34]", "desc_data[35]", "desc_data[36]", "desc_data[37]", "desc_data[38]", "desc_data[39]", "desc_data[40]", "desc_data[41]", "desc_data[42]", "desc_data[43]", "desc_data[44]", "desc_data[45]", "desc_data[46]", "desc_data[47]", "desc_data[48]", "desc_data[49]", "desc_data[50]", "desc_data[51]", "desc_data[52]", "desc_data[53]", "desc_data[54]", "desc_data[55]", "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]"]
reason = "descriptor bits 63 to 20 are reserved and ignored by the block"

[power]
mode = "func"

# PORTS OUTSIDE THEIR OWN MODE
# Every port keeps a delay in both modes. In shift the functional interfaces
# keep their outside delays, and in func the scan ports keep those of the
# reset pin beside them.
[[timing.port]]
name = "unit_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]

[[timing.port]]
name = "ret_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "pred_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]
