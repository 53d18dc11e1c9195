# Port budgets count from the registers' mean clock arrival, which only the
# built tree gives, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(CCP_SDC)
estimate_parasitics -placement
report_clock_skew

# BANK CLOCKS
source flow/bank_clocks.tcl

# SCAN ORDER
source flow/scan_nets.tcl
source flow/scan_order.tcl

# TIMING REPAIR
# Scan flops stay off the cells that synthesis may map to, not off repair.
# SDFHx1 drives its fanout slowly (104 ps clock-to-QN into 7 fF at SS on
# the statistics unit's worst path), and its larger twins share its pins.
unset_dont_use [get_lib_cells */SDFH*]
source flow/hold_classes.tcl
estimate_parasitics -placement
report_hold_misses "before repair" $::env(HOLD_SLACK_MARGIN)
repair_timing_helper -setup
set buffers_before_hold [buffer_names]
repair_timing_helper -hold
report_hold_buffers "clock-tree stage" $buffers_before_hold $::env(RESULTS_DIR)/hold_buffers_cts.txt
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
