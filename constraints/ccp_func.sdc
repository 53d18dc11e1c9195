# CLOCK
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Shift is timed in its own mode, so functional timing holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

source constraints/ccp_ports.sdc

# SCAN, SOUTH
# The chains carry no data in this mode. Their ports keep the budget of the
# reset pin beside them, so that every chain end stays constrained.
set_input_delay {*}$outside -max 510 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 510 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
