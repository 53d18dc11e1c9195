source scripts/slow_corner.tcl

# RETURN PATHS
# For each bank, the paths from its SRAM's rd_out pins to the D pins of the
# bank's RT registers in the crossbar. Brackets inside instance names are
# escaped in the database.
set dbu [$block getDefUnits]
set lines {}
set without_path 0
set negative 0
set worst_bank -1
set worst_slack {}
for {set bank 0} {$bank < 22} {incr bank} {
  set sram [$block findInst "g_bank\\\[$bank\\\].u_bank.u_sram"]
  set from {}
  if {$sram ne "NULL"} {
    foreach iterm [$sram getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[string match rd_out* $pin]} {
        lappend from [sta::find_pin "[$sram getName]/$pin"]
      }
    }
  }
  set to {}
  set prefix "u_xbar.g_bank\\\[$bank\\\].u_xbar_bank.return_data\\\["
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend to [sta::find_pin "[$inst getName]/D"]
    }
  }

  set ends {}
  if {[llength $from] && [llength $to]} {
    set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count [llength $to] \
      -endpoint_path_count 1 -sort_by_slack]
  }
  if {![llength $ends]} {
    lappend lines [format "%4d  %-6s  %4d  %6d  %-15s  %-15s  %-15s  %7s  %10s  %s" $bank \
      [expr {$sram eq "NULL" ? "-" : [$sram getOrient]}] [llength $from] [llength $to] - - - - "no path" -]
    incr without_path
    continue
  }
  set worst [lindex $ends 0]
  set slack [expr {[$worst slack] * 1e12}]
  set start_pin [get_property $worst startpoint]
  set end_pin [[$worst path] pin]
  set endpoint [get_full_name $end_pin]

  # POSITIONS
  # The SRAM's origin, and the centres of the worst path's rd_out pin and
  # of its register's D pin, in um.
  set origin [$sram getLocation]
  set sram_xy [list [expr {[lindex $origin 0] / double($dbu)}] [expr {[lindex $origin 1] / double($dbu)}]]
  set pin_xy {}
  foreach pin [list $start_pin $end_pin] {
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    lappend pin_xy [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  lassign $pin_xy rd_out_xy register_xy
  set distance [expr {abs([lindex $rd_out_xy 0] - [lindex $register_xy 0]) + abs([lindex $rd_out_xy 1] - [lindex $register_xy 1])}]

  lappend lines [format "%4d  %-6s  %4d  %2d/%-3d  %-15s  %-15s  %-15s  %7.1f  %10.1f  %s" $bank [$sram getOrient] \
    [llength $from] [llength $ends] [llength $to] [format "%.1f,%.1f" {*}$sram_xy] [format "%.1f,%.1f" {*}$rd_out_xy] \
    [format "%.1f,%.1f" {*}$register_xy] $distance $slack $endpoint]
  if {$slack < 0} {
    incr negative
  }
  if {$worst_slack eq {} || $slack < $worst_slack} {
    set worst_bank $bank
    set worst_slack $slack
  }
}

# DERATES
# Read back from the constraints as STA holds them, for the report's first
# line.
set report_path [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "build/checks/return_slack.txt"}]
file mkdir [file dirname $report_path]
set constraints_copy [file rootname $report_path].sdc
write_sdc $constraints_copy
set derates {}
set channel [open $constraints_copy]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^set_timing_derate (.*)-late ([0-9.]+) *(.*)$} $line -> kind value object]} {
    set scope [string trim [string map {-cell_delay "cell delay" -cell_check "cell check" -net_delay "net delay"} $kind]]
    if {$object ne ""} {
      set scope_cell $object
      regexp {/([^/\}]+)\}} $object -> scope_cell
      set scope [string trim "$scope_cell $scope"]
    }
    lappend derates [format "%.2f (%s)" $value [expr {$scope eq "" ? "all" : $scope}]]
  }
}
close $channel

# REPORT
set conditions "setup at [expr {[info exists corner] ? $corner : "SS"}], late derates [join $derates {, }], parasitics $parasitics"
set header [format "%4s  %-6s  %4s  %6s  %-15s  %-15s  %-15s  %7s  %10s  %s" bank orient from to "SRAM origin um" \
  "rd_out pin um" "register D um" "dist um" "slack ps" "worst endpoint"]
if {$worst_bank < 0} {
  set worst "no bank has a return path"
} else {
  set worst [format "worst bank %d at %.1f ps" $worst_bank $worst_slack]
}
set faults [expr {$without_path + $negative}]
if {$faults} {
  set result "FAIL return slack: $negative of 22 banks with negative slack, $without_path without a path, $worst"
} else {
  set result "PASS return slack: every bank has a path, $worst"
}
set report [open $report_path w]
foreach line [concat [list $conditions $header] $lines [list $result]] {
  puts $line
  puts $report $line
}
close $report
exit [expr {$faults ? 1 : 0}]
