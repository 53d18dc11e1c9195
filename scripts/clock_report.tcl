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
# port, with the SDC's derates. Registers behind a clock gate are counted
# apart from the free-running ones.
source flow/clock_nets.tcl
sta::find_timing -full_update
set arrivals(free) {}
set arrivals(gated) {}
set arrivals(banks) {}
set unclocked {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF)} $master]} {
    set kind free
    foreach net [tree_path [[$inst findITerm CLK] getNet]] {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} { set kind gated }
    }
    set pin_name CLK
  } elseif {$master eq "fakeram7_256x32"} {
    set kind banks
    set pin_name clk
  } else {
    continue
  }
  set arrival [clock_arrival [sta::find_pin "[$inst getName]/$pin_name"] ""]
  if {$arrival eq ""} {
    lappend unclocked [$inst getName]
    continue
  }
  lappend arrivals($kind) $arrival
  set arrival_of([$inst getName]) $arrival
}
set arrivals(registers) [concat $arrivals(free) $arrivals(gated)]

foreach kind {registers free gated banks} {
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

# BANK LEAD
# Mean arrival at the registers that drive a bank's inputs, less the bank's.
set leads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32" || ![info exists arrival_of([$inst getName])]} continue
  regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index
  set sum 0.0
  set count 0
  foreach register [request_registers $inst] {
    if {![info exists arrival_of([$register getName])]} continue
    set sum [expr {$sum + $arrival_of([$register getName])}]
    incr count
  }
  if {!$count} {
    lappend unclocked "request registers of bank $index"
    continue
  }
  set lead [expr {$sum / $count - $arrival_of([$inst getName])}]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend inputs [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set hold [lindex [find_timing_paths -path_delay min -to $inputs -group_path_count 1] 0]
  lappend leads [list $index $lead $count [expr {$hold eq "" ? "none" : [format %.1f [get_property $hold slack]]}]]
}
foreach entry [lsort -integer -index 0 $leads] {
  lappend lines [format "bank %2d  lead %6.1f ps over %d request registers, input hold slack %s ps" {*}$entry]
}
if {[llength $leads]} {
  set sorted [lsort -real -index 1 $leads]
  lappend lines [format "bank lead min %.1f ps (bank %d), max %.1f ps (bank %d)" \
    [lindex $sorted 0 1] [lindex $sorted 0 0] [lindex $sorted end 1] [lindex $sorted end 0]]
}

# REPORT
set faults [expr {[llength $unclocked] + ![llength $arrivals(registers)] + ![llength $arrivals(banks)]}]
foreach name [lrange $unclocked 0 9] {
  lappend lines "no clock arrival at $name"
}
lappend lines [expr {$faults ? "FAIL clock report: [llength $unclocked] clock pins without arrival" : "PASS clock report: every register and bank clock pin measured"}]
file mkdir build/checks
set report [open build/checks/clock_report_$corner.txt w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
exit [expr {$faults ? 1 : 0}]
