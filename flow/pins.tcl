set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]

# The centre band lies between the two bank rows.
set band_bottom $die_bottom
set band_top $die_top
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
  set box [$inst getBBox]
  set bottom [ord::dbu_to_microns [$box yMin]]
  set top [ord::dbu_to_microns [$box yMax]]
  if {$bottom > ($die_bottom + $die_top) / 2} {
    set band_top [expr {min($band_top, $bottom)}]
  } else {
    set band_bottom [expr {max($band_bottom, $top)}]
  }
}

# M5 pins keep clear of the M5 supply straps, so every pin can leave the edge
# on its own layer. The flow sources this file inside a procedure, hence the
# global list.
global straps
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
      lappend straps [list [ord::dbu_to_microns [$wire xMin]] [ord::dbu_to_microns [$wire xMax]]]
    }
  }
}
set straps [lsort -unique $straps]

proc on_track {position offset pitch} {
  return [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
}

proc clear_of_straps {x} {
  foreach strap $::straps {
    lassign $strap left right
    if {$x > $left - 0.1 && $x < $right + 0.1} { return 0 }
  }
  return 1
}

proc free_m5_track {x} {
  set x [on_track $x 0.012 0.048]
  for {set step 0} {$step < 20} {incr step} {
    foreach candidate [list [expr {$x + $step * 0.048}] [expr {$x - $step * 0.048}]] {
      if {[clear_of_straps $candidate]} { return $candidate }
    }
  }
  utl::error FLW 910 "no free M5 track near $x"
}

proc ports_with_prefix {prefix} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match "${prefix}*" [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc place_m4 {name x y} {
  place_pin -pin_name $name -layer M4 -location [list $x [on_track $y 0.012 0.048]] \
    -pin_size {0.5 0.024} -force_to_die_boundary
}

proc place_m5 {name x y} {
  place_pin -pin_name $name -layer M5 -location [list [free_m5_track $x] $y] \
    -pin_size {0.024 0.5} -force_to_die_boundary
}

# Pins of one interface stand 0.96 um apart (20 M4 or M5 tracks), with a
# gap of 4 um between interfaces that share an edge.
set pitch 0.96
set gap 4.0

# WEST: unit input
set names [ports_with_prefix unit_]
set y [expr {($band_bottom + $band_top - ([llength $names] - 1) * $pitch) / 2}]
foreach name $names {
  place_m4 $name $die_left $y
  set y [expr {$y + $pitch}]
}

# EAST: prediction output below, chroma return above
set lower [ports_with_prefix pred_]
set upper [ports_with_prefix ret_]
set span [expr {([llength $lower] + [llength $upper] - 2) * $pitch + $gap}]
set y [expr {($band_bottom + $band_top - $span) / 2}]
foreach name $lower {
  place_m4 $name $die_right $y
  set y [expr {$y + $pitch}]
}
set y [expr {$y - $pitch + $gap}]
foreach name $upper {
  place_m4 $name $die_right $y
  set y [expr {$y + $pitch}]
}

# NORTH: descriptor to the west, register port to the east
set west [ports_with_prefix desc_]
set east [ports_with_prefix reg_]
set span [expr {([llength $west] + [llength $east] - 2) * $pitch + $gap}]
set x [expr {($die_left + $die_right - $span) / 2}]
foreach name $west {
  place_m5 $name $x $die_top
  set x [expr {$x + $pitch}]
}
set x [expr {$x - $pitch + $gap}]
foreach name $east {
  place_m5 $name $x $die_top
  set x [expr {$x + $pitch}]
}

# SOUTH: clock at the centre, reset and scan enable beside it. Chain k runs
# up and back down the k-th of 16 core strips, so scan_in[k] and
# scan_out[k] sit under the strip's left and right quarters.
set centre [expr {($die_left + $die_right) / 2}]
place_m5 clk $centre $die_bottom
place_m5 rst_n [expr {$centre + 2.0}] $die_bottom
place_m5 scan_en [expr {$centre - 2.0}] $die_bottom

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set strip [expr {[ord::dbu_to_microns [$core dx]] / 16.0}]
for {set chain 0} {$chain < 16} {incr chain} {
  set left [expr {$core_left + $chain * $strip}]
  place_m5 "scan_in\[$chain\]" [expr {$left + $strip / 4}] $die_bottom
  place_m5 "scan_out\[$chain\]" [expr {$left + 3 * $strip / 4}] $die_bottom
}

set unplaced [llength [lmap bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
  set bterm
}]]
if {$unplaced > 0} {
  utl::error FLW 911 "$unplaced ports have no pin"
}
