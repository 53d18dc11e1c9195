set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)

# ONE CORNER
# The port delays count from the register nearest the mean clock arrival,
# which sign-off finds at each corner on its own. Each file is written in a
# session of one corner with its parasitics, so write_sdc names the register
# that sign-off takes at that corner.
suppress_message STA 1212
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/ccp_$mode.sdc
write_sdc -no_timestamp $::env(VIEW_FILE)
