source $::env(SCRIPTS_DIR)/load.tcl
source flow/route_access.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# The flow's own router arguments, with the step's number of passes.
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
route_with_access [list {*}$additional_args -output_drc $::env(REPORTS_DIR)/5_2_route_step_drc.rpt \
  -droute_end_iter [expr {$::env(ROUTE_STEP_PASSES) - 1}] -verbose 1]

orfs_write_db $::env(RESULTS_DIR)/5_2_route_step.odb
