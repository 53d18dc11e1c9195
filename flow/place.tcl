set block [ord::get_db_block]

# PORT REGISTERS
# Every port is registered at the boundary, and with 403 ps left inside its
# register must stand within about 80 um of the pin. Global placement pulls
# the logic of the whole block; here each port's registers, and the few
# gates between pin and register, move next to the pin. North and south
# registers go into the bank channel nearest their pin, west and east ones
# 10 um inside the core. Detailed placement then legalizes them.
proc cell_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} { return register }
  if {[regexp {^(BUF|INV|HB)} $master]} { return buffer }
  if {[string match TIE* $master] || [[$inst getMaster] isBlock]} { return other }
  return logic
}

# Cells on the paths from a port to its registers, or {} where a path runs
# through more than three levels of logic. A port that meets more than four
# registers is left where the placer put it.
proc port_cone {net output} {
  set cells {}
  set seen {}
  set frontier [list [list $net 0]]
  while {[llength $frontier]} {
    lassign [lindex $frontier 0] net level
    set frontier [lrange $frontier 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {$output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set kind [cell_kind $inst]
      if {$kind eq "other"} continue
      lappend cells $inst
      if {$kind eq "register"} continue
      set next [expr {$kind eq "buffer" ? $level : $level + 1}]
      if {$next > 3} { return {} }
      foreach other [$inst getITerms] {
        if {($output ? [$other isInputSignal] : [$other isOutputSignal]) && [$other getNet] ne "NULL"} {
          lappend frontier [list [$other getNet] $next]
        }
      }
    }
  }
  return [lsort -unique $cells]
}

set core [$block getCoreArea]
set inset [ord::microns_to_dbu 10.0]

# Channel centres of each bank row, from the banks' own boxes.
set north_channels {}
set south_channels {}
foreach row {north south} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set upper [expr {[$box yMin] > ([$core yMin] + [$core yMax]) / 2}]
    if {$upper == ($row eq "north")} { lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] }
  }
  set edge [$core xMin]
  foreach box [lsort -integer -index 0 $boxes] {
    lassign $box left right bottom top
    if {$left - $edge > $inset} {
      lappend ${row}_channels [list [expr {($edge + $left) / 2}] [expr {$row eq "north" ? $bottom : $top}]]
    }
    set edge $right
  }
}

proc channel_target {channels x y} {
  set best ""
  foreach channel $channels {
    lassign $channel centre mouth
    if {$best eq "" || abs($centre - $x) < abs([lindex $best 0] - $x)} { set best $channel }
  }
  lassign $best centre mouth
  return [list $centre [expr {($y + $mouth) / 2}]]
}

set moved 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [string match scan_* $name] || $name eq "clk"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set cells [port_cone $net [expr {[$bterm getIoType] eq "OUTPUT"}]]
  set registers [llength [lmap inst $cells { expr {[cell_kind $inst] eq "register" ? $inst : [continue]} }]]
  if {$registers == 0 || $registers > 4} continue

  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y >= [$core yMax]} {
    lassign [channel_target $north_channels $x $y] x y
  } elseif {$y <= [$core yMin]} {
    lassign [channel_target $south_channels $x $y] x y
  } elseif {$x <= [$core xMin]} {
    set x [expr {[$core xMin] + $inset}]
  } else {
    set x [expr {[$core xMax] - $inset}]
  }
  foreach inst $cells {
    $inst setLocation $x $y
    incr moved
  }
}
puts "Ports: $moved register and gate placements moved next to their pins"

# SCAN CHAINS
source flow/scan_stitch.tcl
