set corner $::env(VIEW_CORNER)

# ONE CORNER
# With two corners in one session, the fast view takes the slow corner's
# clock-to-output and hides hold misses at the top.
suppress_message STA 1212
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# PARASITICS
# VIEW_PLACEMENT_ESTIMATE=1 times a database without detailed wires on
# placement estimates, so that the scripts can be tried before the route.
# Nothing written that way is a view to hand off.
set estimated [expr {$::env(VIEW_PLACEMENT_ESTIMATE) eq "1"}]
if {$estimated} {
  puts "VIEW PLACEMENT ESTIMATE: $::env(VIEW_ODB) is timed at $corner on wires estimated from placement, not on extracted parasitics"
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set parasitics "estimated from placement (VIEW_PLACEMENT_ESTIMATE=1)"
} else {
  set parasitics "extracted, $::env(VIEW_SPEF)"
}

proc read_parasitics {} {
  if {$::estimated} {
    estimate_parasitics -placement
  } else {
    read_spef $::env(VIEW_SPEF)
  }
}

# The SDC picks the register that the port budgets count from by its clock
# arrival, so the parasitics are read ahead of it. They are read once more
# after it, because a load that the SDC sets is timed wrongly until then.
proc read_constraints {sdc} {
  read_parasitics
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_parasitics
}
