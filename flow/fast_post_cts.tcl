source flow/gate_balance.tcl
source flow/post_cts.tcl
