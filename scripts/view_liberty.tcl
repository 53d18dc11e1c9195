source scripts/view_session.tcl
read_constraints constraints/ccp_views.sdc

# write_timing_model counts the clock's source latency into the arcs.
set_clock_latency -source 0 [all_clocks]

# MODEL
write_timing_model -library_name ccp_$corner -cell_name ccp $::env(VIEW_FILE)
