# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so its arcs carry twice the derate and its
# setup checks grow by the same 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_256x32]

# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# RESET
set_input_delay {*}$outside -max 510 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# UNIT INPUT, WEST
set_input_delay {*}$outside -max 380 [get_ports {unit_data[*] unit_valid}]
set_input_delay {*}$outside -min 0 [get_ports {unit_data[*] unit_valid}]
set_output_delay {*}$outside -max 380 [get_ports unit_ready]
set_output_delay {*}$outside -min 0 [get_ports unit_ready]

# DESCRIPTOR, NORTH
set_input_delay {*}$outside -max 420 [get_ports {desc_data[*] desc_valid}]
set_input_delay {*}$outside -min 0 [get_ports {desc_data[*] desc_valid}]
set_output_delay {*}$outside -max 420 [get_ports desc_ready]
set_output_delay {*}$outside -min 0 [get_ports desc_ready]

# REGISTER PORT, NORTH
set_input_delay {*}$outside -max 510 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$outside -max 510 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# CHROMA RETURN, EAST
set_input_delay {*}$outside -max 470 [get_ports {ret_data[*] ret_valid}]
set_input_delay {*}$outside -min 0 [get_ports {ret_data[*] ret_valid}]
set_output_delay {*}$outside -max 470 [get_ports ret_ready]
set_output_delay {*}$outside -min 0 [get_ports ret_ready]

# PREDICTION OUTPUT, EAST
set_output_delay {*}$outside -max 470 [get_ports {pred_data[*] pred_valid}]
set_output_delay {*}$outside -min 0 [get_ports {pred_data[*] pred_valid}]
set_input_delay {*}$outside -max 470 [get_ports pred_ready]
set_input_delay {*}$outside -min 0 [get_ports pred_ready]
