set variant [expr {[info exists ::env(CHECK_VARIANT)] ? $::env(CHECK_VARIANT) : "base"}]
set results build/ccp/results/asap7/ccp/$variant
set logs build/ccp/logs/asap7/ccp/$variant

set passed 0
set failed 0
proc result {ok name text} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $text"
  } else {
    incr failed
    puts "FAIL $name: $text"
  }
}

proc log_text {file} {
  if {![file exists $file]} {
    puts "FAIL input: $file does not exist"
    exit 1
  }
  return [read [open $file]]
}

# CONSTRAINTS
# The flow reads the committed SDC when it loads the netlist (1_synth) and
# runs check_setup on it before the floorplan. Both modes' own files are
# judged again on the placed design by signoff's early run.
set text [log_text $logs/1_synth.log]
set unmatched [regexp -all -inline {\[WARNING STA-[0-9]+\] [^\n]*'[^'\n]*' not found[^\n]*} $text]
result [expr {![llength $unmatched]}] sdc_names \
  [expr {[llength $unmatched] ? [join [lrange $unmatched 0 9] "; "] : "every name in the flow's SDC matches"}]

set text [log_text $logs/2_1_floorplan.log]
if {![regexp {Floorplan check_setup\n-+\n(.*?)number instances in verilog} $text -> findings]} {
  result 0 check_setup "no check_setup report in $logs/2_1_floorplan.log"
} else {
  set findings [string trim $findings]
  result [expr {$findings eq ""}] check_setup \
    [expr {$findings eq "" ? "no unconstrained endpoint, unclocked register, loop or bad generated clock" : [string range $findings 0 600]}]
}

# PLACEMENT
read_db $results/3_place.odb
set block [ord::get_db_block]
set message ""
set illegal [catch {check_placement -verbose} message]
result [expr {!$illegal}] placement [expr {$illegal ? $message : "check_placement is clean"}]

# MACROS
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
set macro_faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_faults "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "[$inst getName] leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { lappend macro_faults "[$inst getName] is off the manufacturing grid" }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend macro_faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
result [expr {![llength $macro_faults] && [llength $macros] == 22}] macros \
  [expr {[llength $macro_faults] ? [join [lrange $macro_faults 0 9] "; "] : "[llength $macros] macros fixed inside the core, on grid, apart"}]

# SUPPLIES
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} { incr open_pins }
  }
}
result [expr {$open_pins == 0}] supply_pins "$open_pins supply pins off their supply net"

# Every cell stands in a row under the followpin rails, so the grid's own
# connectivity is checked here (-floorplanning), in seconds instead of
# minutes; the cells' contact with it is signoff's grid check after routing.
foreach net {VDD VSS} {
  set message ""
  set broken [catch {check_power_grid -net $net -floorplanning} message]
  result [expr {!$broken}] grid/$net [expr {$broken ? $message : "check_power_grid is clean"}]
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
