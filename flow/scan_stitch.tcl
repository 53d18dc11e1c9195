set block [ord::get_db_block]

proc scan_port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# Hand a scan output from its tie cell, or the port buffer behind it, to the
# last flop of its chain.
proc drive_scan_out {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set port_net [$bterm getNet]
  set load $bterm
  set old $port_net
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set load [[$iterm getInst] findITerm A]
      set old [$load getNet]
    }
  }
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {$load eq $bterm} {
    # No port buffer stands behind this port (its tie was not buffered), so
    # the chain's last flop would drive the port and its own logic loads on
    # one net. A buffer of its own goes in at the pin, where the detailed
    # placer legalizes it.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] \
      "scan_out_buffer_[string map {[ _ ] {}} $name]"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], ([$pin xMin] + [$pin xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$buffer getMaster] getHeight], ([$pin yMin] + [$pin yMax]) / 2))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return
  }
  $load disconnect
  $load connect $net
  if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
}

proc flop_output {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 1 $flops]

# CHAINS
# The flops are cut into 16 groups of equal count from west to east. Each
# chain climbs the western half of its group and comes back down the eastern
# half, so it starts and ends at the south edge beside its pins. SDFHx1 has
# only QN, so every stage inverts.
set chains 16
set total [llength $flops]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set group [lrange $flops $first $last]
  set half [expr {[llength $group] / 2}]
  set up [lsort -integer -index 2 [lrange $group 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $group $half end]]

  set net [scan_port_net "scan_in\[$chain\]"]
  set order {}
  foreach entry [concat $up $down] {
    set flop [lindex $entry 0]
    [$flop findITerm SI] connect $net
    set net [flop_output $flop]
    lappend order [$flop getName]
  }
  drive_scan_out "scan_out\[$chain\]" $net
  puts $chain_file "$chain [llength $order] $order"
}
close $chain_file
puts "Scan: $total flops in $chains chains of [expr {$total / $chains}] to [expr {($total + $chains - 1) / $chains}]"
