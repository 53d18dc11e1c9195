# The timing views are written from the flow's constraints without their
# driving cells. write_timing_model counts an input's driver, the clock
# port's too, into every arc, and the top times its own drivers once more.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source constraints/ccp_flow.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
