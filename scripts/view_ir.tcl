source scripts/view_session.tcl
source flow/final_report.tcl
read_constraints constraints/ccp_func.sdc
set report $::env(VIEW_FILE)
set block [ord::get_db_block]

# POWER
# Every net toggles at 0.2 of the clock, as no workload activity is read
# here. Each bank draws the specification's 2 mW on top of its own figure.
set_power_activity -global -activity 0.2
set bank_power 0.0
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  dict set banks [$inst getName] 1
  set own [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] end]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$own + 0.002}]
  set bank_power [expr {$bank_power + $own + 0.002}]
}

set out [open $report w]
puts $out "ccp static IR drop, corner $corner, mode func"
puts $out "database $::env(VIEW_ODB)"
puts $out "parasitics $parasitics"
puts $out "activity 0.2 on every net, banks at their own power plus 2 mW each ([format %.2f [expr {$bank_power * 1e3}]] mW for all banks)"
puts $out "each net fed over all its M9 straps, which are its pins"
puts $out ""
puts $out "POWER"
close $out
report_power -digits 4 >> $report

# DROP
# Each net is fed over the whole of its top layer, which holds only the
# block's M9 pin straps, as a chip feeds them.
foreach {net voltage} [list VDD $::env(TC_VOLTAGE) VSS 0.0] {
  set out [open $report a]
  puts $out ""
  puts $out "$net AT $voltage V"
  close $out
  set_pdnsim_net_voltage -net $net -voltage $voltage
  set voltages [file rootname $report]_$net.csv
  tee -file $report -append [list analyze_power_grid -net $net -source_type FULL -voltage_file $voltages]

  # The worst cell pin and the worst bank pin, from the voltage of every pin
  # on the net.
  set worst {0 ""}
  set worst_bank {0 ""}
  set in [open $voltages]
  gets $in
  while {[gets $in line] >= 0} {
    lassign [split $line ,] inst term layer x y volts
    set drop [expr {abs($voltage - $volts) * 1e3}]
    set place [format "%s/%s at x %.1f y %.1f um" $inst $term $x $y]
    if {$drop > [lindex $worst 0]} { set worst [list $drop $place] }
    if {[dict exists $banks $inst] && $drop > [lindex $worst_bank 0]} { set worst_bank [list $drop $place] }
  }
  close $in
  file delete $voltages
  if {[lindex $worst_bank 1] eq ""} {
    utl::error FLW 960 "no bank pin of $net among the voltages that analyze_power_grid wrote"
  }
  set out [open $report a]
  foreach {label entry} [list "worst pin " $worst "worst bank" $worst_bank] {
    puts $out [format "%s %.2f mV, %.2f%% of %s V, %s" $label [lindex $entry 0] \
      [expr {[lindex $entry 0] / 10.0 / $::env(TC_VOLTAGE)}] $::env(TC_VOLTAGE) [lindex $entry 1]]
  }
  close $out
}
