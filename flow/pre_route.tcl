# LAYER ADJUSTMENT
# The first detailed route (run r05) left most of its faults on M2 and M3
# (11,259 end-of-line keep-out faults on M2 alone) while M5 to M7 carried 7%
# of the wire. Global routing is steered upwards so that the lower layers
# keep room for pin access.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15

# HOLD
# The pass after the tree can stop early (RSZ-0064, run r07), so a second
# pass runs here on placement parasitics, where it is quick, with the same
# margin as the repair on global-route parasitics that follows.
estimate_parasitics -placement
repair_timing_helper -hold

source flow/hold_buffers.tcl

# SCAN INPUTS
# The first flop of some chains hangs on a leaf that also clocks a bank and
# arrives up to 90 ps after the registers' mean, to which the scan inputs'
# budget is referred. The resizer stops on these port-driven paths after
# three buffers (44 ps short in run r07), so delay buffers go in ahead of the
# first flop, one for each 20 ps still missing, until every path meets the
# margin. The paths have over 300 ps of setup slack.
set margin $::env(HOLD_SLACK_MARGIN)
set added 0
for {set round 0} {$round < 4} {incr round} {
  set paths [find_timing_paths -path_delay min -from [get_ports scan_in*] \
    -group_path_count 100 -endpoint_path_count 1 -slack_max $margin]
  if {![llength $paths]} break
  set added [add_hold_buffers $paths $margin scan_hold $added]
  estimate_parasitics -placement
}
foreach path [find_timing_paths -path_delay min -from [get_ports scan_in*] \
    -group_path_count 100 -endpoint_path_count 1] {
  puts [format "SCAN: %s to %s, hold slack %.1f ps" [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
puts "SCAN: $added delay buffers on the scan inputs"

# The flow's own legalizations pad each cell; this one does the same.
set pad [expr {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] ? $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) : 0}]
set_placement_padding -global -left $pad -right $pad
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
