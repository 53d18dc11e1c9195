# GATED BRANCHES
# The tree builder balances each clock gate's subtree only coarsely against
# the free-running registers. On release 1.1's routed database timed at
# 892 ps, every failing path launched from a later clock than it captured,
# most often a free-running register (430 ps at SS) into a gated group that
# the tree clocked 50 to 70 ps earlier. Each gated group whose registers
# arrive earlier than the free-running ones' mean is therefore delayed at
# its gate's clock pin by a chain of buffers, so that its mean meets theirs.
# A group that arrives late is left as it is.
source flow/clock_nets.tcl

set ::clock_tree_built 1
read_sdc $::env(CCP_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ::balance_tolerance 8.0

# The first clock gate above each register, or "" for a free-running one.
proc register_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach net [tree_path $net] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return [$driver getInst]
    }
  }
  return ""
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set ::free_pins {}
set ::gate_pins [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set gate [register_gate $inst]
  set pin [sta::find_pin "[$inst getName]/CLK"]
  if {$gate eq ""} {
    lappend ::free_pins $pin
  } else {
    dict lappend ::gate_pins [$gate getName] $pin
  }
}

proc group_arrivals {} {
  estimate_parasitics -placement
  sta::find_timing -full_update
  set free [mean [lmap pin $::free_pins { clock_arrival $pin slow }]]
  set gates [dict create]
  dict for {gate pins} $::gate_pins {
    dict set gates $gate [mean [lmap pin $pins { clock_arrival $pin slow }]]
  }
  return [list $free $gates]
}

proc report_groups {label free gates} {
  set early 0
  set late 0
  set spread {}
  dict for {gate arrival} $gates {
    set offset [expr {$arrival - $free}]
    lappend spread $offset
    if {$offset < -$::balance_tolerance} { incr early }
    if {$offset > $::balance_tolerance} { incr late }
  }
  puts [format "GATES %s: free-running mean %.1f ps at SS, %d gated groups from %+.1f to %+.1f ps of it, %d early and %d late by over %.0f ps" \
    $label $free [dict size $gates] [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $early $late $::balance_tolerance]
}

# DELAY CHAINS
# One buffer is added per round to every group that is still early by more
# than the tolerance, next to its gate, and the arrivals are measured again.
set added [dict create]
for {set round 0} {$round < 8} {incr round} {
  lassign [group_arrivals] free gates
  report_groups "round $round" $free $gates
  set delayed 0
  dict for {gate arrival} $gates {
    if {$arrival >= $free - $::balance_tolerance} continue
    set inst [$block findInst $gate]
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    set count [expr {[dict exists $added $gate] ? [dict get $added $gate] : 0}]
    set buffer [odb::dbInst_create $block $delay_master gate_delay_[string map {. _ [ _ ] _ \\ {}} $gate]_$count]
    set delayed_net [odb::dbNet_create $block [$buffer getName]_net]
    $delayed_net setSigType CLOCK
    $clock disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed_net
    $clock connect $delayed_net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    dict set added $gate [incr count]
    incr delayed
  }
  puts "GATES round $round: $delayed groups delayed by one more buffer"
  if {!$delayed} break
}
set buffers [tcl::mathop::+ 0 {*}[dict values $added]]
puts "GATES: $buffers delay buffers ahead of [dict size $added] of [dict size $::gate_pins] clock gates"
global_connect
