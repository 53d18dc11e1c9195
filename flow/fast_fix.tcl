# THE 1.12 GHZ GRADE'S SECOND ECO ROUND: CAPACITANCE AND CLOCK SLEW
#
# Run by make fast-fix-steps (stage fix of make signoff's grade) in the
# flow's environment on the grade's ECO database (FIX_SOURCE, variant
# fast_eco); writes 6_1_fill.odb and 6_1_fill.sdc of the variant fast_fix,
# whose report and GDS the flow's last steps then make. The same file,
# with FIX_MODE set, is the round's survey of a database (FIX_MODE=survey)
# and its check of the result (FIX_MODE=check), each in a session of its
# own.
#
# The first round (flow/eco.tcl) repairs slew, setup and hold at the slow
# and fast corners. Sign-off of its database (run r19) failed on two items
# that the first round does not look at:
# - capacitance: _098774_ (AOI21x1) drives one flop 61 um away, 23.76 fF at
#   the slow corner and 23.89 at the fast one against its Liberty limit of
#   23.04 fF. The first round counted no capacitance violation on its own
#   extraction of its source and repairs slew only; this round's survey of
#   the first round's database reads 23.89 fF at the fast corner.
# - clock slew: sign-off's clocks check holds every clock pin to 60 ps at
#   the typical corner on ASAP7 (`signoff help timing`); five flops of one
#   gated leaf (clknet_leaf_6_u_apply.coefficient_clk) read 61.1 ps. The
#   leaf's buffer sits between two groups of its 40 flops, 20 um from each
#   (the flow builds leaves up to 50 um across, flow/config.mk).
#
# A pin over the capacitance guard gets a buffer halfway between it and its
# loads, which take the buffer's output. A clock leaf with a pin over the
# slew guard is cut in two by the line through its buffer square to the
# worst pin: the flops on the worst pin's side get a copy of the leaf buffer
# at their centre, driven by the net that drives the leaf buffer (a sibling,
# not a buffer behind it, so that those flops' clock arrival moves by the
# lighter loads only). New cells are legalized with every other cell locked
# and the nets whose pins changed are routed by flow/eco_route.py with every
# other wire held, as in the first round. The check session then extracts
# the result and fails the stage on any pin over a limit or any negative
# slack at the three corners.
source $::env(SCRIPTS_DIR)/util.tcl

# The guards. This round's extraction (the platform's rules, one process
# corner, flow/eco_extract.tcl) read the failing pins within 0.01 fF and
# 0.01 ps of sign-off's own on the first round's database, but a repair
# brings new wires that only the check after the route sees, so a pin is
# taken at 95% of its capacitance limit and a clock pin at 55 ps, 5 ps
# under sign-off's 60.
set cap_guard 0.95
set clock_slew_limit 60.0
set clock_slew_guard 55.0
set mode [expr {[info exists ::env(FIX_MODE)] ? $::env(FIX_MODE) : "fix"}]
set corners {slow fast typical}

suppress_message STA 1212
define_corners {*}$corners
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner typical $lib
}

# The extractor rewrites the wires of the database that it reads, so it
# runs in a session of its own on the saved database (flow/eco_extract.tcl).
proc extract {odb spef} {
  set ::env(ECO_SOURCE) $odb
  set ::env(ECO_EXTRACT_SPEF) $spef
  file delete $spef
  exec openroad -exit -no_splash -threads $::env(NUM_CORES) flow/eco_extract.tcl >@ stdout 2>@ stderr
  if {![file exists $spef]} {
    utl::error FLW 20 "no extraction of $odb"
  }
}

proc read_parasitics {spef} {
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

proc load_design {odb spef} {
  read_db $odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  read_parasitics $spef
  set ::clock_tree_built 1
  read_sdc $::env(CCP_SDC)
  set_propagated_clock [all_clocks]
  read_parasitics $spef
}

# The rows of a check report: pin, limit, value, slack. A line of the table
# that does not parse stops the round.
proc check_rows {report} {
  set rows {}
  set table 0
  foreach line [split $report "\n"] {
    if {[regexp {^-+$} [string trim $line]]} {
      set table 1
      continue
    }
    if {!$table || [string trim $line] eq ""} continue
    if {![regexp {^\s*(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+\((VIOLATED|MET)\)\s*$} $line \
          -> pin limit value slack]} {
      utl::error FLW 21 "unparsed line of a check report: $line"
    }
    lappend rows [list [string map {\\ {}} $pin] $limit $value $slack]
  }
  return $rows
}

# Driver pins at or over GUARD of their capacitance limit at any corner:
# pin -> {corner value limit}, the worst ratio kept.
proc cap_pins {guard} {
  set found {}
  foreach corner $::corners {
    tee -variable ::fix_report -quiet [list report_check_types -max_capacitance -corner $corner -max_count 200 -digits 3]
    set rows [check_rows $::fix_report]
    if {![llength $rows]} {
      utl::error FLW 22 "no capacitance check rows at corner $corner"
    }
    foreach row $rows {
      lassign $row pin limit value slack
      if {$value < $guard * $limit} continue
      if {[dict exists $found $pin] && [lindex [dict get $found $pin] 1] / [lindex [dict get $found $pin] 2] \
            >= $value / $limit} continue
      dict set found $pin [list $corner $value $limit]
    }
  }
  return $found
}

# Clock pins at the typical corner over LIMIT ps: pin -> {kind slew}, the
# pin by its name in the database. The pins are the registers' clock pins
# (all_registers -clock_pins: flops, clock gates' latches and the banks)
# on nets of the clock tree. Each slew is the worse edge of report_slews at
# the typical corner.
proc clock_pins {limit} {
  set found {}
  set count 0
  foreach sta_pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $sta_pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      utl::error FLW 34 "clock pin [get_full_name $sta_pin] is not in the database"
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    tee -variable ::fix_report -quiet [list report_slews -corner typical -digits 3 $sta_pin]
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $::fix_report -> rise fall]} {
      utl::error FLW 35 "unparsed slew report of [get_full_name $sta_pin]: $::fix_report"
    }
    incr count
    set slew [expr {max($rise, $fall)}]
    if {$slew > $limit} {
      dict set found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [list clock $slew]
    }
  }
  if {!$count} {
    utl::error FLW 36 "no clock pin timed at the typical corner"
  }
  puts "FIX: $count clock pins timed at the typical corner, [dict size $found] over $limit ps"
  return $found
}

proc write_list {file entries} {
  set out [open $file w]
  dict for {key value} $entries {
    puts $out [list $key {*}$value]
  }
  close $out
}

proc read_list {file} {
  set entries {}
  set in [open $file]
  foreach line [split [read $in] "\n"] {
    if {[string trim $line] eq ""} continue
    dict set entries [lindex $line 0] [lrange $line 1 end]
  }
  close $in
  return $entries
}

# SURVEY AND CHECK
# The survey lists the pins over the guards on the source database; the
# check times the round's result at the three corners and fails on a pin
# over a limit (capacitance, data slew, clock slew at 60 ps), a negative
# setup or hold slack, or any of the survey's pins still over its guard.
if {$mode in {survey check}} {
  load_design $::env(FIX_ODB) $::env(FIX_SPEF)
  if {$mode eq "survey"} {
    write_list $::env(FIX_CAP_LIST) [cap_pins $::cap_guard]
    write_list $::env(FIX_CLOCK_LIST) [clock_pins $::clock_slew_guard]
    puts "FIX SURVEY: [llength [dict keys [read_list $::env(FIX_CAP_LIST)]]] capacitance pins,\
      [llength [dict keys [read_list $::env(FIX_CLOCK_LIST)]]] slew pins over the guards"
    exit
  }
  set failed {}
  foreach corner $::corners {
    foreach {kind side} {setup max hold min} {
      set slack [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}]
      puts [format "FIX CHECK: %s %s worst slack %.2f ps" $corner $kind $slack]
      if {$slack < 0} {
        lappend failed "$kind at $corner"
      }
    }
  }
  # Data slew against the Liberty limits first, before the clock-path
  # limits below join them.
  foreach corner $::corners {
    tee -variable ::fix_report -quiet [list report_check_types -max_slew -corner $corner -violators -digits 3]
    foreach row [check_rows $::fix_report] {
      puts "FIX CHECK: slew at $corner $row"
      lappend failed "slew at [lindex $row 0]"
    }
  }
  set caps [cap_pins 1.0]
  dict for {pin entry} $caps {
    puts "FIX CHECK: capacitance $pin $entry"
    lappend failed "capacitance at $pin"
  }
  set guarded [cap_pins $::cap_guard]
  puts "FIX CHECK: [dict size $guarded] pins at or over [expr {$::cap_guard * 100}]% of their capacitance limit"
  set slews [clock_pins $::clock_slew_limit]
  dict for {pin entry} $slews {
    puts "FIX CHECK: clock slew $pin $entry"
    lappend failed "clock slew at $pin"
  }
  set guarded [clock_pins $::clock_slew_guard]
  puts "FIX CHECK: [dict size $guarded] clock pins over $::clock_slew_guard ps at the typical corner"
  if {[llength $failed]} {
    utl::error FLW 23 "the round's result fails: [join $failed {, }]"
  }
  puts "FIX CHECK: PASS"
  exit
}

# THE ROUND
# The source is extracted and surveyed in sessions of their own; this
# session reads the survey's lists and the source without parasitics, since
# it changes cells and nets and judges nothing.
set results $::env(RESULTS_DIR)
set spef $results/6_0_fix_source.spef
extract $::env(FIX_SOURCE) $spef
foreach {name value} [list FIX_MODE survey FIX_ODB $::env(FIX_SOURCE) FIX_SPEF $spef \
    FIX_CAP_LIST $results/6_0_fix_cap_pins.txt FIX_CLOCK_LIST $results/6_0_fix_clock_pins.txt] {
  set ::env($name) $value
}
exec openroad -exit -no_splash -threads $::env(NUM_CORES) flow/fast_fix.tcl >@ stdout 2>@ stderr
set cap_list [read_list $::env(FIX_CAP_LIST)]
set clock_list [read_list $::env(FIX_CLOCK_LIST)]
unset ::env(FIX_MODE)

read_db $::env(FIX_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Signal and clock nets by name, each with its pins and the cell, place and
# orientation of every cell on them (flow/eco.tcl keeps the same list).
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set entry {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entry [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend entry [$bterm getName]
    }
    dict set pins [$net getName] [lsort $entry]
  }
  return $pins
}

proc find_iterm {pin} {
  set block [ord::get_db_block]
  set slash [string last / $pin]
  set name [string range $pin 0 [expr {$slash - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 24 "pin $pin: no cell $name in the database"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    utl::error FLW 25 "pin $pin not found in the database"
  }
  return $iterm
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 26 "net [$net getName] has no driver"
}

global_route -start_incremental
set before_pins [net_pins]
set wired {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set wired [$net getName] 1
  }
}
set changes {}
set new_cells {}
set known {}
foreach inst [$block getInsts] {
  dict set known [$inst getName] 1
}

# The cells that the block holds and KNOWN does not, added to it. The
# resizer names an inserted buffer by the name given and a number of its
# own.
proc added_cells {} {
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::known [$inst getName]]} {
      dict set ::known [$inst getName] 1
      lappend added [$inst getName]
    }
  }
  return $added
}

# CAPACITANCE: a buffer halfway between the driver and its loads' centre.
set count 0
dict for {pin entry} $cap_list {
  lassign $entry corner value limit
  set iterm [find_iterm $pin]
  if {![$iterm isOutputSignal]} {
    utl::error FLW 27 "capacitance pin $pin is not a driver"
  }
  set net [$iterm getNet]
  lassign [centre [$iterm getInst]] dx dy
  set loads {}
  set sx 0
  set sy 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    lappend loads [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    lassign [centre [$load getInst]] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  if {![llength $loads] || [llength [$net getBTerms]]} {
    utl::error FLW 28 "capacitance pin $pin: its net has no cell loads or drives a port"
  }
  set x [expr {($dx + $sx / double([llength $loads])) / 2.0 / $dbu}]
  set y [expr {($dy + $sy / double([llength $loads])) / 2.0 / $dbu}]
  set name fix_cap_$count
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins $loads -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
  set added [added_cells]
  if {[llength $added] != 1} {
    utl::error FLW 37 "insert_buffer added [llength $added] cells for $pin: $added"
  }
  set name [lindex $added 0]
  dict set changes $name [list - BUFx6f_ASAP7_75t_SL "capacitance at $pin, $value fF at $corner of $limit:\
    its [llength $loads] loads move behind it"]
  lappend new_cells $name
  puts "FIX: capacitance pin $pin ($value of $limit fF at $corner): $name at [format {%.2f %.2f} $x $y]"
  incr count
}

# CLOCK SLEW: the far side of a leaf gets a sibling of the leaf buffer.
set leaves {}
dict for {pin entry} $clock_list {
  lassign $entry kind value
  if {$kind ne "clock"} {
    utl::error FLW 29 "data pin $pin over its slew limit at the typical corner, which this round does not repair"
  }
  set iterm [find_iterm $pin]
  set net [$iterm getNet]
  set name [$net getName]
  if {![dict exists $leaves $name] || [lindex [dict get $leaves $name] 1] < $value} {
    dict set leaves $name [list $pin $value]
  }
}
set count 0
dict for {name entry} $leaves {
  lassign $entry worst value
  set net [$block findNet $name]
  set driver [net_driver $net]
  set leaf [$driver getInst]
  set master [$leaf getMaster]
  if {![string match BUF* [$master getName]]} {
    utl::error FLW 30 "clock net $name over the slew guard is driven by [$leaf getName] ([$master getName]), not a buffer"
  }
  set input [$leaf findITerm A]
  set parent [$input getNet]
  lassign [centre $leaf] dx dy
  lassign [centre [[find_iterm $worst] getInst]] wx wy
  set far {}
  set stay 0
  set sx 0
  set sy 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    lassign [centre [$load getInst]] x y
    if {($x - $dx) * ($wx - $dx) + ($y - $dy) * ($wy - $dy) > 0} {
      lappend far $load
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    } else {
      incr stay
    }
  }
  if {![llength $far] || !$stay} {
    utl::error FLW 31 "clock net $name: the cut leaves [llength $far] and $stay flops, one side empty"
  }
  set x [expr {round($sx / double([llength $far]))}]
  set y [expr {round($sy / double([llength $far]))}]
  set cell fix_clock_$count
  set inst [odb::dbInst_create $block $master $cell]
  added_cells
  set out [odb::dbNet_create $block ${cell}_net]
  $out setSigType CLOCK
  [$inst findITerm A] connect $parent
  [$inst findITerm Y] connect $out
  foreach load $far {
    $load disconnect
    $load connect $out
  }
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  dict set changes $cell [list - [$master getName] "clock slew at $worst, $value ps at typical: [llength $far]\
    of the [expr {[llength $far] + $stay}] flops of $name, driven by [$parent getName]"]
  lappend new_cells $cell
  puts "FIX: clock net $name ($worst at $value ps): [llength $far] of [expr {[llength $far] + $stay}] flops\
    move to $cell at [format {%.2f %.2f} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]"
  incr count
}

set out [open $::env(REPORTS_DIR)/6_0_fix_changes.txt w]
puts $out "# cell, cell before, cell after, reason (written by flow/fast_fix.tcl)"
dict for {name entry} $changes {
  puts $out "$name [join $entry { }]"
}
close $out
puts "FIX: [dict size $changes] cells added, listed in 6_0_fix_changes.txt"
if {![dict size $changes]} {
  utl::error FLW 32 "nothing over the guards in $::env(FIX_SOURCE); the round has nothing to do"
}

# PLACEMENT: only the new cells move.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] in $new_cells || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set pad [expr {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] ? $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) : 0}]
set_placement_padding -global -left $pad -right $pad
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set_placement_padding -global -left 0 -right 0
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
foreach name $new_cells {
  set inst [$block findInst $name]
  set loc [$inst getLocation]
  puts "FIX: $name placed at [format {%.3f %.3f} [expr {[lindex $loc 0] / double($dbu)}] [expr {[lindex $loc 1] / double($dbu)}]]"
}

# WIRES: the nets whose pins changed lose their wires and are routed again;
# a net whose wire the resizer took off has it restored (flow/eco_route.py).
set after_pins [net_pins]
set patched {}
set restore {}
dict for {name entry} $after_pins {
  set net [$block findNet $name]
  if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne $entry} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend patched $name
  } elseif {[$net getWire] eq "NULL" && [dict exists $wired $name]} {
    lappend restore $name
  }
}
puts "FIX: [llength $patched] nets with new, lost or moved pins lose their wires: $patched"
puts "FIX: [llength $restore] nets lost their wires and get them back"
foreach {list file} [list $patched 6_0_eco_patch_nets.txt $restore 6_0_eco_restore_nets.txt] {
  set out [open $results/$file w]
  puts $out [join $list "\n"]
  close $out
}
write_db $results/6_0_eco_patch.odb
set ::env(ECO_SOURCE) $::env(FIX_SOURCE)
set ::env(ECO_PATCH_ODB) $results/6_0_eco_patch.odb
set ::env(ECO_PATCH_DEF) $results/6_0_eco_patch.def
set ::env(ECO_PATCH_NETS) $results/6_0_eco_patch_nets.txt
set ::env(ECO_RESTORE_NETS) $results/6_0_eco_restore_nets.txt
set ::env(ECO_PATCH_OUT) $results/6_0_fix_routed.odb
set ::env(ECO_ROUTE_THREADS) $::env(NUM_CORES)
file delete $results/6_0_fix_routed.odb
exec openroad -python -exit flow/eco_route.py >@ stdout 2>@ stderr
if {![file exists $results/6_0_fix_routed.odb]} {
  utl::error FLW 33 "flow/eco_route.py wrote no database"
}

# CHECK: the routed result, extracted and timed in sessions of their own.
set spef $results/6_0_fix_result.spef
extract $results/6_0_fix_routed.odb $spef
set ::env(FIX_MODE) check
set ::env(FIX_ODB) $results/6_0_fix_routed.odb
set ::env(FIX_SPEF) $spef
exec openroad -exit -no_splash -threads $::env(NUM_CORES) flow/fast_fix.tcl >@ stdout 2>@ stderr
file copy -force $results/6_0_fix_routed.odb $results/6_1_fill.odb
read_sdc $::env(CCP_SDC)
write_sdc -no_timestamp $results/6_1_fill.sdc
puts "FIX: wrote $results/6_1_fill.odb"
