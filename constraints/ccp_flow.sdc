source constraints/ccp_func.sdc

# The flow leaves the scan enable free, so that hold repair also covers the
# shift paths from flop to flop. Sign-off holds it at 0 in func and 1 in
# shift, so no setup path starts at it there; here it gets no outside delay,
# so that setup repair does not chase it into the clock gates' test pins.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 0 [get_ports scan_en]
