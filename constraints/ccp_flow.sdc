source constraints/ccp_func.sdc

# The flow leaves the scan enable free, so that hold repair also covers the
# shift paths from flop to flop. Sign-off holds it at 0 in func and 1 in shift.
unset_case_analysis [get_ports scan_en]
