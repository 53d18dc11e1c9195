read_db $::env(VIEW_ODB)

# The platform's rules hold a single process corner, so the file of every
# corner carries the same wire parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_FILE)

# The extractor leaves a total-capacitance file in the working directory.
file delete $::env(DESIGN_NAME).totCap

# An unrouted database gives no extraction, and write_spef then writes
# nothing without failing.
if {![file exists $::env(VIEW_FILE)]} {
  utl::error FLW 930 "no parasitics extracted from $::env(VIEW_ODB), which has no routed wires"
}
