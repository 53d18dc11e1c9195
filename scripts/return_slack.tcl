source scripts/slow_corner.tcl

# RETURN PATHS
# For each bank, the paths from its SRAM's rd_out pins to the D pins of the
# bank's RT registers in the crossbar. Brackets inside instance names are
# escaped in the database.
set lines {}
set faults 0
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
    lappend lines [format "%4d  %4d  %6d  %10s  %s" $bank [llength $from] [llength $to] "no path" "-"]
    incr faults
    continue
  }
  set worst [lindex $ends 0]
  set slack [expr {[$worst slack] * 1e12}]
  set endpoint [get_full_name [[$worst path] pin]]
  lappend lines [format "%4d  %4d  %2d/%-3d  %10.1f  %s" $bank [llength $from] [llength $ends] [llength $to] $slack $endpoint]
  if {$slack < 0} {
    incr faults
  }
}

# REPORT
set header [format "%4s  %4s  %6s  %10s  %s" bank from to "slack ps" "worst endpoint"]
set result [expr {$faults ? "FAIL return slack: $faults of 22 banks without a path or with negative slack" : "PASS return slack: every bank has a path and no negative slack"}]
file mkdir build/checks
set report [open build/checks/return_slack.txt w]
foreach line [concat [list $header] $lines [list $result]] {
  puts $line
  puts $report $line
}
close $report
exit [expr {$faults ? 1 : 0}]
