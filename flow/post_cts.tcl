# BANK CLOCKS
# Each bank's clock pin joins the net of the nearest leaf buffer that clocks
# flops, so the banks see the flops' insertion delay.
global bank_clocks
set block [ord::get_db_block]

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set clocks_flops 0
  foreach sink [$net getITerms] {
    if {[string match SDFH* [[[$sink getInst] getMaster] getName]]} { set clocks_flops 1; break }
  }
  if {!$clocks_flops} continue
  lassign [$inst getLocation] x y
  lappend leaves [list $net $x $y]
}
if {![llength $leaves]} {
  utl::error FLW 920 "the clock tree has no leaf buffer that clocks flops"
}

foreach iterm $bank_clocks {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "CTS: %s on %s, %.1f um away" [[$iterm getInst] getName] [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}

# TIMING REPAIR
# Port budgets count from the registers' mean clock arrival, which only the
# built tree gives, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(CCP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
