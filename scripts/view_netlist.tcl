source $::env(SCRIPTS_DIR)/util.tcl

suppress_message STA 1212
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# The supply netlist keeps every cell, taps, fillers and decaps too, for
# comparison with the layout. The plain one leaves out the cells without a
# function, as the flow's own netlist does.
if {$::env(VIEW_SUPPLIES)} {
  write_verilog -include_pwr_gnd $::env(VIEW_FILE)
} else {
  write_verilog -remove_cells [find_physical_only_masters] $::env(VIEW_FILE)
}
