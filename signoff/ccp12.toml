include = ["signoff/ccp.limits.toml", "signoff/ccp_retimed.toml"]

# The patched copy that make eco12-flat-copy writes: RTL and bench of release 1.2.
design = "build/eco12_flat/design.json"

# About 90,000 cells and 22 banks, flat: every tool gets four times its usual time.
patience = 4

[vars]
variant = "base12_fix"

# The patched RTL's synthesis and the database of the functional round and
# its repair on the new run's repaired database, after the second round of
# flow/fast_fix.tcl (make release12-base; the fix variant keeps the
# functional round's netlist as its synth file).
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

# FROZEN INTERFACE
# Release 1.2 is a new run of the release flow, so its cells and clock tree
# are its own. It keeps the ports, pin shapes, pin order and outline of
# release 1.1, which the floorplan stage places and no later stage moves. The
# start is release 1.0's floorplan database (make stage-floorplan), whose pins and outline releases 1.0 and 1.1 kept.
[frozen]
start = "build/ccp/results/asap7/ccp/base/2_floorplan.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 replaces release 1.1 in the same slot of both decoder pipes"
