read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [expr {double([$block getDefUnits])}]

# One row for each shape of every signal pin: its centre and size in um, as
# place_pin takes them, and the die edge that it touches.
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set shapes 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} continue
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == [$die xMin]} {
        set edge west
        set along [$box yMin]
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set along [$box yMin]
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set along [$box xMin]
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set along [$box xMin]
      } else {
        utl::error FLW 950 "pin $name lies on no edge of the die"
      }
      lappend rows [list $edge $along $name [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        [expr {[$box getDX] / $dbu}] [expr {[$box getDY] / $dbu}]]
      incr shapes
    }
  }
  if {!$shapes} {
    utl::error FLW 951 "port $name has no placed pin"
  }
}

# TABLE
# Edges in turn clockwise from the north, pins along each edge from west to
# east or from south to north.
set out [open $::env(VIEW_FILE) w]
puts $out [format "%-16s %-6s %-5s %-5s %9s %9s %7s %7s" pin dir edge layer x y dx dy]
foreach edge {north east south west} {
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name direction layer x y dx dy
    puts $out [format "%-16s %-6s %-5s %-5s %9.3f %9.3f %7.3f %7.3f" $name $direction $edge $layer $x $y $dx $dy]
  }
}
close $out
puts "pins: [llength $rows] pin shapes of [llength [lsort -unique [lmap row $rows { lindex $row 2 }]]] ports written to $::env(VIEW_FILE)"
