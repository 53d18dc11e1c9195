source scripts/view_session.tcl
set mode $::env(VIEW_MODE)
read_constraints constraints/ccp_$mode.sdc
set report $::env(VIEW_FILE)
set block [ord::get_db_block]

proc slack_of {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {![llength $paths]} { return "no path" }
  return [format %.1f [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]]
}

# Clock arrival in ps at a clock pin, early (min) or late (max), derated.
proc clock_arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  set arrival ""
  while {[$paths has_next]} {
    set time [expr {[[$paths next] arrival] * 1e12}]
    if {$arrival eq "" || ($side eq "max" ? $time > $arrival : $time < $arrival)} { set arrival $time }
  }
  $paths finish
  return $arrival
}

set out [open $report w]
puts $out "ccp timing, mode $mode, corner $corner"
puts $out "database $::env(VIEW_ODB)"
puts $out "constraints [constraint_file constraints/ccp_$mode.sdc], clocks propagated, parasitics $parasitics"
puts $out ""
puts $out "WORST SETUP PATH"
close $out
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report

set out [open $report a]
puts $out ""
puts $out "WORST HOLD PATH"
close $out
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report

# PORTS BY INTERFACE
# Worst slack from the inputs and to the outputs of each interface, with the
# outside delays of the SDC.
set out [open $report a]
puts $out ""
puts $out "PORT SLACK BY INTERFACE (ps)"
puts $out [format "%-10s %7s %12s %12s %8s %12s %12s" interface inputs "setup" "hold" outputs "setup" "hold"]
foreach prefix {unit_ desc_ reg_ ret_ pred_ rst_n scan_} {
  set inputs [get_ports -quiet -filter "direction == input" ${prefix}*]
  set outputs [get_ports -quiet -filter "direction == output" ${prefix}*]
  set row [list [string trimright $prefix _] [llength $inputs]]
  foreach side {max min} {
    lappend row [expr {[llength $inputs] ? [slack_of -from $inputs -path_delay $side] : "-"}]
  }
  lappend row [llength $outputs]
  foreach side {max min} {
    lappend row [expr {[llength $outputs] ? [slack_of -to $outputs -path_delay $side] : "-"}]
  }
  puts $out [format "%-10s %7s %12s %12s %8s %12s %12s" {*}$row]
}

# CLOCK INSERTION
# From the clk pin to the clock pins of the flops and of the banks, with the
# SDC's derates. The port budgets count from the mean arrival at the flops
# (midway between early and late), which the SDC takes at this corner.
set arrivals [dict create registers {} banks {}]
set unclocked [dict create registers {} banks {}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind banks
    set pin_name clk
  } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
    set kind registers
    set pin_name CLK
  } else {
    continue
  }
  set pin [sta::find_pin "[$inst getName]/$pin_name"]
  set early [clock_arrival $pin min]
  set late [clock_arrival $pin max]
  if {$early eq "" || $late eq ""} {
    dict lappend unclocked $kind [$inst getName]
    continue
  }
  dict lappend arrivals $kind [list $early $late]
}
puts $out ""
puts $out "CLOCK INSERTION FROM THE clk PIN (ps)"
puts $out [format "%-10s %6s %10s %10s %10s %10s %10s" "" pins "early min" "early mean" "late mean" "late max" "spread"]
foreach kind {registers banks} {
  set pairs [dict get $arrivals $kind]
  if {![llength $pairs]} {
    utl::error FLW 940 "no clock arrives at any of the $kind"
  }
  set early [lmap pair $pairs { lindex $pair 0 }]
  set late [lmap pair $pairs { lindex $pair 1 }]
  set count [llength $pairs]
  puts $out [format "%-10s %6d %10.1f %10.1f %10.1f %10.1f %10.1f" $kind $count \
    [tcl::mathfunc::min {*}$early] [expr {[tcl::mathop::+ {*}$early] / $count}] \
    [expr {[tcl::mathop::+ {*}$late] / $count}] [tcl::mathfunc::max {*}$late] \
    [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]]
}

# Clock pins that no clock reaches
foreach kind {registers banks} {
  set names [dict get $unclocked $kind]
  if {[llength $names]} {
    puts $out [format "%-10s %6d without a clock in this session, such as %s" $kind [llength $names] [lindex $names 0]]
  }
}
set reference [lindex [at_mean_arrival clk] end]
puts $out [format "mean arrival at the flops %.1f ps, the port budgets' reference (%s at %.1f ps early, %.1f ps late)" \
  [mean_clock_arrival clk] [get_full_name $reference] [clock_arrival $reference min] [clock_arrival $reference max]]
close $out
