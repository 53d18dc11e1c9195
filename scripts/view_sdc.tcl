set mode $::env(VIEW_MODE)

# BOTH CORNERS
# The port delays refer to the register nearest the mean clock arrival.
# With both corners and their parasitics loaded, the register chosen is the
# nearest at both, and write_sdc keeps it by name.
suppress_message STA 1212
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEW_ODB)
read_spef -corner slow $::env(VIEW_SLOW_SPEF)
read_spef -corner fast $::env(VIEW_FAST_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/ccp_$mode.sdc
write_sdc -no_timestamp $::env(VIEW_FILE)
