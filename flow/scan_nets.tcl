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
