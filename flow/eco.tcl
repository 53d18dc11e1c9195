source $::env(SCRIPTS_DIR)/util.tcl

# Signal and clock nets by name, each with its pins and the master, place and
# orientation of every cell on them. A net whose entry changes across the
# repair lost or gained a pin, or has a pin that moved.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set entry {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entry [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend entry [$bterm getName]
    }
    dict set pins [$net getName] [lsort $entry]
  }
  return $pins
}

# VIEWS
suppress_message STA 1212
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# Sign-off's own extraction can be named by ECO_SLOW_SPEF and ECO_FAST_SPEF.
# Without them the routed wires are extracted here by the platform's rules,
# which hold one process corner for both.
if {[info exists ::env(ECO_SLOW_SPEF)] && [info exists ::env(ECO_FAST_SPEF)]} {
  set slow_spef $::env(ECO_SLOW_SPEF)
  set fast_spef $::env(ECO_FAST_SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_0_eco.spef
  file delete $::env(DESIGN_NAME).totCap
  set slow_spef $::env(RESULTS_DIR)/6_0_eco.spef
  set fast_spef $::env(RESULTS_DIR)/6_0_eco.spef
}

# CONSTRAINTS
# The port budgets count from the register nearest the mean clock arrival,
# which the SDC finds from the parasitics already read. They are read once
# more after it, because a load that the SDC sets is timed wrongly until
# then.
read_spef -corner slow $slow_spef
read_spef -corner fast $fast_spef
set ::clock_tree_built 1
read_sdc $::env(CCP_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $slow_spef
read_spef -corner fast $fast_spef

puts "ECO: timing of $::env(ECO_SOURCE) before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR
remove_fillers
set before [net_pins]
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The resizer builds its trees from the detailed wiring where there is any,
# and stops on a net whose wire it cannot map onto the pins (RSZ-0074).
# Wiring that was put back on the unchanged nets after the repair then
# failed detailed routing on nets far from any change (DRT-0206), so every
# wire is removed here and flow/eco_route.tcl routes the block again from the
# legalized cells. The timer keeps the extracted parasitics of the nets that
# the repair leaves alone, and estimates the others from placement.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
est::set_parasitics_src placement
puts "ECO: timing without the wires"
report_worst_slack -max
report_worst_slack -min

repair_timing_helper -hold
repair_timing_helper -setup

puts "ECO: timing after repair, before routing"
report_worst_slack -max
report_worst_slack -min
report_tns
if {[info exists ::env(ECO_REPORT_ONLY)] && $::env(ECO_REPORT_ONLY)} {
  exit
}

# PLACEMENT
# Cells that the repair left alone are locked, so that only new and resized
# cells move.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO: [expr {[llength [[ord::get_db_block] getInsts]] - [llength $locked]}] cells new, resized or fixed"

# RESULT
set after [net_pins]
set changed 0
dict for {name entry} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $entry} { incr changed }
}
puts "ECO: $changed nets with new, lost or moved pins"

write_db $::env(RESULTS_DIR)/6_0_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
