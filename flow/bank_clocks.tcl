# BANK CLOCKS
# Each bank's clock pin gets a BUFx4 beside it, fed by a BUFx6f at a tap on
# the clock gates' tree, so that the bank leads its request registers by
# what the SRAM input hold needs at FF (CCP specification, Clock tree). The
# tap starts at the gate nearest the bank and climbs while the hold at FF
# falls short. The BUFx6f keeps the long wire off the tapped net: with the
# wires of nine banks on one trunk, half of the tree arrived late.
set block [ord::get_db_block]
set bank_hold_target 12.0
set bank_setup_target $::env(SETUP_SLACK_MARGIN)

source flow/clock_nets.tcl

proc bank_input_pins {sram} {
  set pins {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend pins [sta::find_pin "[$sram getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

proc worst_slack {pins delay corner} {
  set ends [find_timing_paths -path_delay $delay -corner $corner -to $pins -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { return "" }
  return [get_property [lindex $ends 0] slack]
}

# BUFFERS
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set tap_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set core [$block getCoreArea]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set banks {}
foreach iterm $::bank_clocks {
  set sram [$iterm getInst]
  regexp {g_bank\\?\[(\d+)\\?\]} [$sram getName] -> index
  set buffer [odb::dbInst_create $block $buffer_master bank_clock_buffer_$index]
  set net [odb::dbNet_create $block bank_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # The pin faces the channel; the buffer stands in the channel beside it.
  set box [$iterm getBBox]
  set bank_box [$sram getBBox]
  set width [$buffer_master getWidth]
  if {[$box xMin] <= [$bank_box xMin]} {
    set x [expr {[$bank_box xMin] - $width - [ord::microns_to_dbu 0.5]}]
  } else {
    set x [expr {[$bank_box xMax] + [ord::microns_to_dbu 0.5]}]
  }
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set tap [odb::dbInst_create $block $tap_master bank_clock_tap_buffer_$index]
  set tap_net [odb::dbNet_create $block bank_clock_tap_$index]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  [$buffer findITerm A] connect $tap_net

  set registers [request_registers $sram]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach gate $gates {
    lassign [$gate getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $gate
      set nearest_distance $distance
    }
  }
  set path [tree_path [[$nearest findITerm CLK] getNet]]
  dict set banks $index [dict create sram $sram buffer $buffer tap $tap registers $registers path $path level 0]
  puts [format "BANK %d: %d request registers, gate %s %.1f um away, %d nets to the port" $index [llength $registers] \
    [$nearest getName] [ord::dbu_to_microns $nearest_distance] [llength $path]]
}

# TAPS
for {set round 0} {$round < 6} {incr round} {
  dict for {index bank} $banks {
    set path [dict get $bank path]
    set level [expr {min([dict get $bank level], [llength $path] - 1)}]
    set net [lindex $path $level]
    set tap [dict get $bank tap]
    set input [$tap findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $net
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      $tap setLocation {*}[[$driver getInst] getLocation]
      $tap setPlacementStatus PLACED
    }
  }
  estimate_parasitics -placement

  set moved 0
  dict for {index bank} $banks {
    set pins [bank_input_pins [dict get $bank sram]]
    set hold [worst_slack $pins min fast]
    set setup [worst_slack $pins max slow]
    set level [dict get $bank level]
    dict set banks $index hold $hold
    dict set banks $index setup $setup
    if {$hold ne "" && $hold < $bank_hold_target && $level < [llength [dict get $bank path]] - 1} {
      dict set banks $index level [incr level]
      incr moved
    } elseif {$setup ne "" && $setup < $bank_setup_target && $hold ne "" && $hold > $bank_hold_target + 20 && $level > 0} {
      dict set banks $index level [incr level -1]
      incr moved
    }
  }
  puts "BANK taps, round $round: $moved moved"
  if {!$moved} break
}

# LEADS
# Mean late arrival at the request registers less the bank's, per corner.
dict for {index bank} $banks {
  set sram [dict get $bank sram]
  set leads {}
  foreach corner {slow fast} {
    set bank_arrival [clock_arrival [sta::find_pin "[$sram getName]/clk"] $corner]
    set sum 0.0
    foreach register [dict get $bank registers] {
      set sum [expr {$sum + [clock_arrival [sta::find_pin "[$register getName]/CLK"] $corner]}]
    }
    lappend leads [expr {$sum / max(1, [llength [dict get $bank registers]]) - $bank_arrival}]
  }
  puts [format "BANK %2d: tap %d levels above the gate (%s), lead %.1f ps at SS and %.1f at FF, input hold at FF %.1f ps, setup at SS %.1f ps" \
    $index [dict get $bank level] [[lindex [dict get $bank path] [dict get $bank level]] getName] \
    {*}$leads [dict get $bank hold] [dict get $bank setup]]
}
