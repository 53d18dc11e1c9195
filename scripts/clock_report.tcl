source scripts/slow_corner.tcl
if {!$tree_built} {
  puts "FAIL clock report: clock tree not built in $database"
  exit 1
}

# UTILIZATION
# Standard cells with their taps, and the macros, over the core. Fill and
# decaps stand in free space and are left out.
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set lines {}
lappend lines [format "utilization  %.1f%%: standard cells and taps %.0f um2, macros %.0f um2, core %.0f um2" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

# INSERTION DELAY
# Late arrival of the rising clock edge at each clock pin, from the clk
# port, with the SDC's derates.
sta::find_timing -full_update
set arrivals(registers) {}
set arrivals(banks) {}
set unclocked {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF)} $master]} {
    set kind registers
    set pin_name CLK
  } elseif {$master eq "fakeram7_256x32"} {
    set kind banks
    set pin_name clk
  } else {
    continue
  }
  set pin [sta::find_pin "[$inst getName]/$pin_name"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    lappend unclocked [$inst getName]
    continue
  }
  lappend arrivals($kind) [expr {[$path arrival] * 1e12}]
}

foreach kind {registers banks} {
  set values [lsort -real $arrivals($kind)]
  if {![llength $values]} {
    lappend lines "$kind: no clock pin with an arrival"
    continue
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean($kind) [expr {$sum / [llength $values]}]
  lappend lines [format "%-9s  %5d clock pins, insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps" $kind \
    [llength $values] [lindex $values 0] $mean($kind) [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}
if {[info exists mean(registers)] && [info exists mean(banks)]} {
  lappend lines [format "banks minus registers, mean insertion: %.1f ps" [expr {$mean(banks) - $mean(registers)}]]
}

# REPORT
set faults [expr {[llength $unclocked] + ![llength $arrivals(registers)] + ![llength $arrivals(banks)]}]
foreach name [lrange $unclocked 0 9] {
  lappend lines "no clock arrival at $name"
}
lappend lines [expr {$faults ? "FAIL clock report: [llength $unclocked] clock pins without arrival" : "PASS clock report: every register and bank clock pin measured"}]
file mkdir build/checks
set report [open build/checks/clock_report.txt w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
exit [expr {$faults ? 1 : 0}]
