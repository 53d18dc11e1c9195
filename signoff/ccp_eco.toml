include = ["signoff/ccp.limits.toml", "signoff/ccp_retimed.toml"]

# The patched copy that make eco11-copy writes: RTL and bench of release 1.1.
design = "build/eco11/design.json"

# About 90,000 cells and 22 banks, flat: every tool gets four times its usual time.
patience = 4

[vars]
variant = "base_eco11"

# The resynthesized netlist of the patched RTL and the ECO's database.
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
reason = "flops become SDFHx1 after the floorplan and are stitched into 16 chains after global placement; the ECO stitches its two flops into chains of 1,035"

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

# FROZEN RELEASE DATABASE
# The ECO adds cells on free sites with every release cell locked, so no
# release cell moves, and pins, their order and the outline stay those of
# release 1.0. The two new flops hang on existing leaf nets of the tree.
# Placement also counts a removed cell. The gates that the change leaves
# dead are named by the ECO round when it removes them, and they are not
# listed here yet, so placement fails on them until they are.
[frozen]
start = "build/ccp/results/asap7/ccp/base_eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_sequencer.boundary_reserved*",
  "u_regs.error[2]*",
  "_097902_", "_097903_", "_097907_", "_097908_",
  "_097909_", "_097910_", "_097925_", "_097926_",
]
reason = "release 1.1 adds the flag of the reserved descriptor bits and ERROR bit 2 as two new sinks of the clock tree (boundary_reserved on the leaf net of the descriptor boundary registers, error[2] on that of the other ERROR bits), and removes the eight gates of the release's read-data cone of bit 2 (_097902_ to _097926_) that the change leaves dead"

# ECO TARGETS
# Derived in the specification, Release 1.1 ECO.
[[goal]]
figure = "cells_added"
min = 59
max = 105

[[goal]]
figure = "cells_removed"
max = 10

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 247
