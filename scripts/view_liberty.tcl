set corner $::env(VIEW_CORNER)

# ONE CORNER
# With both corners in one session, the fast view takes the slow corner's
# clock-to-output and hides hold misses at the top.
suppress_message STA 1212
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc constraints/ccp_views.sdc
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# write_timing_model counts the clock's source latency into the arcs.
set_clock_latency -source 0 [all_clocks]

# MODEL
write_timing_model -library_name ccp_$corner -cell_name ccp $::env(VIEW_FILE)
