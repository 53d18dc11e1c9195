# The interface rules of flow/eco11_rules.tcl, seen to pass on a database of
# the functional round and to fail on its damaged copy.
#
#   RULES_ODB=6_0_eco11.odb openroad -exit tests/flow/eco11_rules_fails.tcl
#
# The newly read pins are those behind an eco11_input_* buffer, and the new
# registers those that the round's added list names. The damage joins the
# output of the buffer of the first newly read pin to a register of the
# release and to the input of the buffer of reg_ack, so that both rules
# break. Prints PASS only if the rules pass on the database and fail twice
# on its copy.
source flow/eco11_rules.tcl
read_db $::env(RULES_ODB)
set block [ord::get_db_block]

set newly_read {}
set buffer_net ""
foreach bterm [$block getBTerms] {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match eco11_input_* [[$iterm getInst] getName]]} {
      lappend newly_read [$bterm getName]
      if {$buffer_net eq ""} { set buffer_net [[[$iterm getInst] findITerm Y] getNet] }
    }
  }
}
set new_names {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match *boundary_reserved* [$inst getName]]} {
    lappend new_names [$inst getName]
  }
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match {u_regs.error\\\[2\\\]*} [$inst getName]]} {
    lappend new_names [$inst getName]
  }
}
if {![llength $newly_read] || [llength $new_names] != 2} {
  puts "FAIL: [llength $newly_read] newly read pins and [llength $new_names] new registers found in $::env(RULES_ODB)"
  exit 1
}

set faults [interface_faults $newly_read $new_names]
puts "true database: [llength $faults] faults"
foreach fault $faults { puts "  $fault" }

# DAMAGE
set output [[[$block findBTerm reg_ack] getNet] getFirstOutput]
set load [[$output getInst] findITerm A]
$load disconnect
$load connect $buffer_net
set register ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [$inst getName] ni $new_names} {
    set register $inst
    break
  }
}
[$register findITerm D] disconnect
[$register findITerm D] connect $buffer_net
set damaged [interface_faults $newly_read $new_names]
puts "damaged copy ([[$output getInst] getName]/A and [$register getName]/D on [$buffer_net getName]): [llength $damaged] faults"
foreach fault $damaged { puts "  $fault" }

if {[llength $faults] == 0 && [llength $damaged] >= 2} {
  puts "PASS"
  exit 0
}
puts "FAIL"
exit 1
