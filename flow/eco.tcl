source $::env(SCRIPTS_DIR)/util.tcl
source flow/hold_buffers.tcl
source flow/route_access.tcl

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
unset_dont_use [get_lib_cells */SDFH*]

# PARASITICS
# Sign-off's own extraction can be named by ECO_SLOW_SPEF and ECO_FAST_SPEF.
# Without them the routed wires are extracted here by the platform's rules,
# which hold one process corner for both. A database without detailed wires
# (make eco-check before routing) is timed on placement estimates.
set ::estimated 0
if {[info exists ::env(ECO_SLOW_SPEF)] && [info exists ::env(ECO_FAST_SPEF)]} {
  set ::slow_spef $::env(ECO_SLOW_SPEF)
  set ::fast_spef $::env(ECO_FAST_SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_0_eco.spef
  file delete $::env(DESIGN_NAME).totCap
  set ::slow_spef $::env(RESULTS_DIR)/6_0_eco.spef
  set ::fast_spef $::env(RESULTS_DIR)/6_0_eco.spef
  set ::estimated [expr {![file exists $::slow_spef]}]
}

# CONSTRAINTS
# The port budgets count from the register nearest the mean clock arrival,
# which the SDC finds from the parasitics already read. They are read once
# more after it, because a load that the SDC sets is timed wrongly until
# then.
proc read_parasitics {} {
  if {$::estimated} {
    estimate_parasitics -placement
  } else {
    read_spef -corner slow $::slow_spef
    read_spef -corner fast $::fast_spef
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(CCP_SDC)
set_propagated_clock [all_clocks]
read_parasitics

puts "ECO: timing of $::env(ECO_SOURCE) before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# The wiring stays. Only nets whose pins change lose their wires further
# down, and the router takes them from the saved guides.
remove_fillers
global_route -start_incremental
set before [net_pins]
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# SETUP
# Flavour swaps keep each cell's footprint and pins, so no wire moves.
repair_timing -setup -sequence vt_swap -setup_margin 0 -verbose

# HOLD
# Each endpoint inside the flow's margin gets delay buffers just ahead of its
# pin, one for each 20 ps missing. The resizer's own hold repair rebuilds its
# trees from the detailed wiring and stops on nets it cannot map (RSZ-0074),
# so the buffers go in by hand. A new net has no parasitics until the block
# is extracted again, which makes its delay look smaller.
set margin $::env(HOLD_SLACK_MARGIN)
set added 0
for {set round 0} {$round < 4} {incr round} {
  set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
    -endpoint_path_count 1]
  if {![llength $paths]} break
  set added [add_hold_buffers $paths $margin eco_hold $added]
}
puts "ECO: $added hold buffers"

puts "ECO: timing after repair, before routing"
report_worst_slack -max
report_worst_slack -min
report_tns
if {[info exists ::env(ECO_REPORT_ONLY)] && $::env(ECO_REPORT_ONLY)} {
  exit
}

# PLACEMENT
# Cells that the repair left alone are locked, so that only new cells move.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set pad [expr {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] ? $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) : 0}]
set_placement_padding -global -left $pad -right $pad
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
set after [net_pins]
set changed 0
dict for {name entry} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $entry} continue
  set net [[ord::get_db_block] findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
puts "ECO: $changed nets with new, lost or moved pins lose their wires"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
route_with_access $route_args

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
