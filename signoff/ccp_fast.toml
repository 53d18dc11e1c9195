include = ["signoff/ccp_fast.limits.toml", "signoff/ccp_retimed.toml"]

# Release 1.1's RTL and bench, with the grade's clock (make fast-design).
design = "build/fast/design.json"

# About 90,000 cells and 22 banks, flat: every tool gets four times its usual time.
patience = 4

[vars]
variant = "fast_fix"

# The grade's own synthesis and the database of its second ECO round
# (flow/fast_fix.tcl on the first round's).
[files]
synth = "build/ccp/results/asap7/ccp/$variant/1_2_yosys.v"
odb = "build/ccp/results/asap7/ccp/$variant/6_final.odb"
gds = "build/ccp/results/asap7/ccp/$variant/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["build/fast/ccp_func.sdc"]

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

# RELEASE 1.1'S OUTLINE AND PINS
# Placement and the clock tree are new, so only the block's boundary is held.
# The banks, the straps and the supply pins are held by the project's own
# floorplan check against the same database.
[frozen]
start = "build/ccp/results/asap7/ccp/base_eco11/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade replaces release 1.1 in the same slot of both decoder pipes"
