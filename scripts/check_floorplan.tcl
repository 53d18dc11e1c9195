set results build/ccp/results/asap7/ccp/base
set placed_db [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$results/3_place.odb"}]
set start_db [expr {[info exists ::env(CHECK_START_ODB)] ? $::env(CHECK_START_ODB) : "$results/1_synth.odb"}]
set config_file [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.mk"}]

# A miss that stands in signoff/pending under check_floorplan.NAME is printed
# as OPEN and does not fail the run; a row whose check passes fails it.
set pending {}
if {[file exists signoff/pending]} {
  foreach line [split [read [open signoff/pending]] "\n"] {
    if {[regexp {^check_floorplan\.(\S+)\s+(.*)$} $line -> key reason]} { dict set pending $key $reason }
  }
}

set passed 0
set failed 0
set open 0
proc result {ok name text} {
  global passed failed open pending
  if {[dict exists $pending $name]} {
    if {$ok} {
      incr failed
      puts "FAIL $name: $text; remove its row from signoff/pending"
    } else {
      incr open
      puts "OPEN $name: $text (pending: [dict get $pending $name])"
    }
  } elseif {$ok} {
    incr passed
    puts "PASS $name: $text"
  } else {
    incr failed
    puts "FAIL $name: $text"
  }
}

proc load_block {file} {
  if {![file exists $file]} {
    puts "FAIL input: $file does not exist"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

proc um {block value} { return [expr {double($value) / [$block getDbUnitsPerMicron]}] }

# UTILIZATION AT THE START
# The synthesized netlist with each flop counted as the scan flop that
# replaces it, and the banks, over the core. Later repair, taps and the
# clock tree come on top.
set block [load_block $start_db]
set scan_master [[$block getDataBase] findMaster SDFHx1_ASAP7_75t_L]
set scan_area [expr {[um $block [$scan_master getWidth]] * [um $block [$scan_master getHeight]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match DFFHQN* [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
  }
}
set block [load_block $placed_db]
set core [$block getCoreArea]
set core_area [expr {[um $block [$core dx]] * [um $block [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
result [expr {abs($utilization - 56.0) <= 1.5}] utilization \
  [format "%.1f%% of the %.0f um2 core (%.0f um2 of cells and banks), target 56%%" $utilization $core_area $cell_area]

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [um $block [$core xMin]]
set core_bottom [um $block [$core yMin]]
set core_right [um $block [$core xMax]]
set core_top [um $block [$core yMax]]
set width [expr {$core_right - $core_left}]
set height [expr {$core_top - $core_bottom}]
set aspect [expr {max($width, $height) / min($width, $height)}]
result [expr {$aspect <= 1.25}] aspect [format "core %.2f x %.2f um, aspect %.3f, limit 1.25" $width $height $aspect]

# BANK ROWS
# North row R0/MY and south row MX/R180, alternating from the west, with
# the slots of the plan; every rd_out pin faces the centre band.
set north_slots {0 1 2 3 4 5 6 7 16 17 18}
set south_slots {8 9 10 11 12 13 14 15 19 20 21}
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
  regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index
  set box [$inst getBBox]
  lappend banks [list $index [um $block [$box xMin]] [um $block [$box yMin]] \
    [um $block [$box xMax]] [um $block [$box yMax]] [$inst getOrient] $inst]
}
result [expr {[llength $banks] == 22}] bank_count "[llength $banks] banks, 22 planned"

set row_faults {}
foreach {row slots edge orients} [list north $north_slots $core_top {R0 MY} south $south_slots $core_bottom {MX R180}] {
  set members {}
  foreach bank $banks {
    lassign $bank index left bottom right top orient
    if {[lsearch $slots $index] < 0} continue
    lappend members $bank
    set flush [expr {$row eq "north" ? abs($top - $edge) : abs($bottom - $edge)}]
    if {$flush > 0.1} { lappend row_faults "bank $index is [format %.2f $flush] um from the $row edge" }
  }
  set members [lsort -real -index 1 $members]
  set slot 0
  foreach bank $members {
    lassign $bank index left bottom right top orient
    if {$index != [lindex $slots $slot]} { lappend row_faults "bank $index stands in $row slot $slot" }
    set wanted [lindex $orients [expr {$slot % 2}]]
    if {$orient ne $wanted} { lappend row_faults "bank $index is $orient, $wanted planned" }
    incr slot
  }
}
result [expr {![llength $row_faults]}] bank_rows \
  [expr {[llength $row_faults] ? [join $row_faults "; "] : "two rows of 11, flush with the core edges, orientations as planned"}]

set facing_faults {}
set band_middle [expr {($core_bottom + $core_top) / 2}]
foreach bank $banks {
  lassign $bank index left bottom right top orient inst
  set bank_middle [expr {($bottom + $top) / 2}]
  foreach iterm [$inst getITerms] {
    if {![string match rd_out* [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    set pin_y [um $block [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {($pin_y - $bank_middle) * ($band_middle - $bank_middle) <= 0} {
      lappend facing_faults "bank $index"
      break
    }
  }
}
result [expr {![llength $facing_faults]}] read_data_side \
  [expr {[llength $facing_faults] ? "rd_out faces away from the centre band: [join $facing_faults {, }]" : "every bank's rd_out faces the centre band"}]

# CHANNELS
# Gaps between neighbouring banks of a row are either zero (a back-to-back
# pair) or a pin channel; the westmost gap is a channel too. The six
# channels of a row share the width that the banks leave, and none may be
# narrower than 12 um, the room for the bank pins' wiring and hold buffers.
set channel_width [expr {($width - 11 * 8.36) / 6}]
set channel_faults {}
set channels {}
foreach slots [list $north_slots $south_slots] {
  set members {}
  foreach bank $banks { if {[lsearch $slots [lindex $bank 0]] >= 0} { lappend members $bank } }
  set edge $core_left
  foreach bank [lsort -real -index 1 $members] {
    set gap [expr {[lindex $bank 1] - $edge}]
    if {$gap > 0.05} {
      lappend channels [format %.2f $gap]
      if {$gap < 12.0 || abs($gap - $channel_width) > 0.1} { lappend channel_faults "[format %.2f $gap] um west of bank [lindex $bank 0]" }
    }
    set edge [lindex $bank 3]
  }
}
result [expr {![llength $channel_faults] && [llength $channels] == 12}] channels \
  [expr {[llength $channel_faults] ? [join $channel_faults "; "] : "[llength $channels] channels of [lindex [lsort -real $channels] 0] to [lindex [lsort -real $channels] end] um"}]

# KEEP-OUTS
# No row and no cell may come within 1.08 um of a bank.
set halo [expr {round(1.08 * [$block getDbUnitsPerMicron]) - 1}]
set keepout_faults 0
foreach bank $banks {
  set box [[lindex $bank 6] getBBox]
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x2 && [$r xMax] > $x1 && [$r yMin] < $y2 && [$r yMax] > $y1} { incr keepout_faults }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach bank $banks {
    set b [[lindex $bank 6] getBBox]
    if {[$box xMin] < [$b xMax] + $halo && [$box xMax] > [$b xMin] - $halo &&
        [$box yMin] < [$b yMax] + $halo && [$box yMax] > [$b yMin] - $halo} {
      incr keepout_faults
    }
  }
}
result [expr {$keepout_faults == 0}] keepouts "$keepout_faults rows or cells within 1.08 um of a bank"

# PINS
# Edge and layer by interface; the clock within 2 um of the south centre.
set sides {
  unit_ west M4
  desc_ north M5
  reg_ north M5
  ret_ east M4
  pred_ east M4
  scan_ south M5
  rst_n south M5
  clk south M5
}
set die_left [um $block [$die xMin]]
set die_bottom [um $block [$die yMin]]
set die_right [um $block [$die xMax]]
set die_top [um $block [$die yMax]]
set pin_faults {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set planned ""
  foreach {prefix side layer} $sides {
    if {[string match "${prefix}*" $name]} { set planned [list $side $layer]; break }
  }
  if {$planned eq ""} {
    lappend pin_faults "$name belongs to no interface"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr pin_count
      set x [um $block [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um $block [expr {([$box yMin] + [$box yMax]) / 2}]]
      set distances [dict create \
        west [expr {$x - $die_left}] east [expr {$die_right - $x}] \
        south [expr {$y - $die_bottom}] north [expr {$die_top - $y}]]
      set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
      set layer [[$box getTechLayer] getName]
      if {[list $side $layer] ne $planned} { lappend pin_faults "$name on the $side edge on $layer" }
      if {$name eq "clk" && abs($x - ($die_left + $die_right) / 2) > 2.0} { lappend pin_faults "clk is [format %.1f [expr {$x - ($die_left + $die_right) / 2}]] um off the south centre" }
    }
  }
}
result [expr {![llength $pin_faults] && $pin_count > 0}] pin_sides \
  [expr {[llength $pin_faults] ? [join [lrange $pin_faults 0 9] "; "] : "$pin_count signal pins on their planned edges and layers"}]

# PORT REGISTERS
# Every port is registered at the boundary: each path from an input reaches
# a register, and each path into an output starts at one, within three
# levels of logic (an enable or reset may stand between), buffers aside.
# With at least 403 ps left inside, a functional port's registers may stand
# up to about 80 um of buffered wire from its pin.
proc buffer_cell {inst} { return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] }
proc register_cell {inst} { return [string match SDFH* [[$inst getMaster] getName]] }
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# {status registers}: status is ok, deep (a path runs past three levels) or unread.
proc port_registers {net output} {
  set registers {}
  set seen {}
  set frontier [list [list $net 0]]
  set loads 0
  while {[llength $frontier]} {
    lassign [lindex $frontier 0] net level
    set frontier [lrange $frontier 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {$output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {[register_cell $inst]} {
        lappend registers $inst
        continue
      }
      if {[string match TIE* [[$inst getMaster] getName]]} continue
      set next [expr {[buffer_cell $inst] ? $level : $level + 1}]
      if {$next > 3} { return [list deep {}] }
      foreach other [$inst getITerms] {
        if {($output ? [$other isInputSignal] : [$other isOutputSignal]) && [$other getNet] ne "NULL"} {
          lappend frontier [list [$other getNet] $next]
        }
      }
    }
  }
  return [list [expr {$loads ? "ok" : "unread"}] [lsort -unique $registers]]
}

set limit 80.0
set unregistered {}
set unread {}
set far {}
set worst 0.0
set worst_port ""
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in {clk scan_en}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  lassign [port_registers $net [expr {[$bterm getIoType] eq "OUTPUT"}]] status registers
  if {$status eq "unread"} {
    lappend unread $name
    continue
  }
  if {$status eq "deep"} {
    lappend unregistered $name
    continue
  }
  if {[string match scan_* $name]} continue
  lassign [centre [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]] pin_x pin_y
  foreach inst $registers {
    lassign [centre [$inst getBBox]] x y
    set distance [um $block [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    if {$distance > $worst} {
      set worst $distance
      set worst_port $name
    }
    if {$distance > $limit} { lappend far $name }
  }
}
set far [lsort -unique $far]
result [expr {![llength $unregistered]}] port_registered \
  [expr {[llength $unregistered] ? "[llength $unregistered] ports with deeper logic: [join [lrange $unregistered 0 11] {, }]" : "every port meets its registers within three levels ([llength $unread] inputs read by nothing)"}]
result [expr {![llength $far]}] port_register_distance \
  [format "%s; farthest %.1f um (%s), limit %.0f um" \
    [expr {[llength $far] ? "[llength $far] ports beyond the limit: [join [lrange $far 0 11] {, }]" : "all within the limit"}] \
    $worst $worst_port $limit]

# SCAN CHAINS
# Traced through the netlist from each scan_in to its scan_out, across the
# buffers and inverters that repair may have put on a chain.
proc next_stage {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found [list wire [$out getNet]] }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
  }
  return $found
}

set flop_total 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr flop_total }
}
set lengths {}
set chain_faults {}
set chained 0
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] is missing"
    continue
  }
  set frontier [list [$bterm getNet]]
  set length 0
  set end ""
  while {[llength $frontier] && $end eq ""} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set stages [next_stage $net]
    set flops [lsearch -all -inline -index 0 $stages flop]
    set ports [lsearch -all -inline -index 0 $stages port]
    if {[llength $flops] > 1} {
      lappend chain_faults "chain $chain forks after $length flops"
      break
    }
    if {[llength $flops] == 1} {
      incr length
      set frontier [list [[[lindex $flops 0 1] findITerm QN] getNet]]
    } elseif {[llength $ports]} {
      set end [lindex $ports 0 1]
    } else {
      foreach stage [lsearch -all -inline -index 0 $stages wire] { lappend frontier [lindex $stage 1] }
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain ends at [expr {$end eq {} ? {no port} : $end}] after $length flops"
  }
  lappend lengths $length
  incr chained $length
}
set shortest [tcl::mathfunc::min {*}[concat $lengths 0]]
set longest [tcl::mathfunc::max {*}[concat $lengths 0]]
if {[llength $lengths]} { set shortest [tcl::mathfunc::min {*}$lengths] }
result [expr {![llength $chain_faults] && $chained == $flop_total && $flop_total > 0}] scan_chains \
  [expr {[llength $chain_faults] ? [join $chain_faults "; "] : "16 chains hold all $flop_total scan flops"}]
result [expr {[llength $lengths] == 16 && $longest - $shortest <= 1}] scan_balance \
  "chain lengths $shortest to $longest flops"

# ROUTING LAYERS
# Signals on M2 to M7 in the flow settings, signal pins below M8, supply pins on M9.
set config [read [open $config_file]]
set layer_faults {}
foreach {variable wanted} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  if {![regexp "export $variable\\s*=\\s*(\\S+)" $config -> value]} {
    lappend layer_faults "$variable is not set in $config_file"
  } elseif {$value ne $wanted} {
    lappend layer_faults "$variable is $value"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {$supply && $layer ne "M9"} { lappend layer_faults "[$bterm getName] has a pin on $layer" }
      if {!$supply && [[$box getTechLayer] getRoutingLevel] > 7} { lappend layer_faults "[$bterm getName] has a pin on $layer" }
    }
  }
}
# A routed wire's layers, read op by op: a path, junction or short starts on
# a layer, and a via leaves the wire on the layer above or below it.
set layer_ops [lmap op {PATH JUNCTION SHORT VWIRE VIA TECH_VIA} { set ::odb::dbWireDecoder_$op }]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in $layer_ops && [[$decoder getLayer] getRoutingLevel] > 7} {
      lappend layer_faults "[$net getName] is routed on [[$decoder getLayer] getName]"
      break
    }
  }
}
result [expr {![llength $layer_faults]}] routing_layers \
  [expr {[llength $layer_faults] ? [join [lrange [lsort -unique $layer_faults] 0 9] "; "] : "signals on M2 to M7, supply pins on M9"}]

puts "$open open in signoff/pending"
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
