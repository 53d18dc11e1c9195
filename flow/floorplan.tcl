set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# BANKS
# Two rows of eleven, flush with the north and south core edges. Slots run
# west to east: luma banks first, then the chroma banks near the east ports.
set north_slots {0 1 2 3 4 5 6 7 16 17 18}
set south_slots {8 9 10 11 12 13 14 15 19 20 21}

set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
  if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    utl::error FLW 901 "[$inst getName] is a bank without an index"
  }
  dict set banks $index $inst
}
if {[dict size $banks] != 22} {
  utl::error FLW 902 "found [dict size $banks] banks, expected 22"
}
set bank_master [[ord::get_db] findMaster fakeram7_256x32]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]

# Back-to-back pairs turn their pins outwards, so each of the six channels
# is shared by the pins of two banks (the westmost channel by one).
set channel [expr {($core_right - $core_left - 11 * $bank_width) / 6.0}]
puts "Bank channels [format %.2f $channel] um"

# place_macro puts the bank pins on the M4 tracks, which can lift a bank by a
# few nanometres; a north bank that then crosses the core edge goes one
# track pitch lower.
proc place_bank {inst x y orientation} {
  set core_top [[[ord::get_db_block] getCoreArea] yMax]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  if {[[$inst getBBox] yMax] > $core_top} {
    $inst setPlacementStatus UNPLACED
    place_macro -macro_name [$inst getName] -location [list $x [expr {$y - 0.048}]] -orientation $orientation
  }
  $inst setPlacementStatus FIRM
}

# The read data pins lie in the lowest 16 um of a bank. North banks stay
# upright and south banks are flipped, so every rd_out faces the centre band.
for {set slot 0} {$slot < 11} {incr slot} {
  set x [expr {$core_left + $channel * (1 + $slot / 2) + $bank_width * $slot}]
  set north [dict get $banks [lindex $north_slots $slot]]
  set south [dict get $banks [lindex $south_slots $slot]]
  if {$slot % 2 == 0} {
    place_bank $north $x [expr {$core_top - $bank_height}] R0
    place_bank $south $x $core_bottom MX
  } else {
    place_bank $north $x [expr {$core_top - $bank_height}] MY
    place_bank $south $x $core_bottom R180
  }
}

foreach index [lsort -integer [dict keys $banks]] {
  set inst [dict get $banks $index]
  set box [$inst getBBox]
  puts [format "Bank %2d %-5s %8.3f %8.3f" $index [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# SCAN FLOPS
source flow/scan_swap.tcl
