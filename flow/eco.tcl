# THE ECO ROUND ON THE ROUTED BLOCK
# Run by make eco on the final database of a variant (ECO_SOURCE); writes
# 6_1_fill.odb and 6_1_fill.sdc of the variant VARIANT_eco, whose report and
# GDS the flow's last steps then make.
#
# Two rounds. The flavour round changes cell flavours only (RVT or LVT to
# SLVT): a flavour keeps the cell's footprint and pin shapes, so no cell
# moves and no wire changes. The patch round does what a flavour cannot (a
# buffer at an input port without one, a larger drive where a pin is still
# over its slew limit, delay buffers where hold fails): its cells are
# legalized with every other cell locked, the nets whose pins changed lose
# their wires, and flow/eco_route.py routes those nets with every other wire
# held. The router cannot take the whole routed block again: in place, it
# re-routes every tile with the old wiring loaded, and at eight threads it
# stood at 37.6 GB after a fifth of its first pass (runs/r14_eco.rst).
source $::env(SCRIPTS_DIR)/util.tcl
source flow/hold_buffers.tcl

# Signal and clock nets by name, each with its pins and the cell, place and
# orientation of every cell on them, the cell without its flavour. A net
# whose entry changes across the round lost or gained a pin, or has a pin
# that moved or changed its shape.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set entry {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set cell [regsub {_(R|L|SL)$} [[$inst getMaster] getName] {}]
      lappend entry [list [$inst getName] [[$iterm getMTerm] getName] $cell \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend entry [$bterm getName]
    }
    dict set pins [$net getName] [lsort $entry]
  }
  return $pins
}

# VIEWS
suppress_message STA 1212
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]

# PARASITICS
# Sign-off's own extraction can be named by ECO_SLOW_SPEF and ECO_FAST_SPEF.
# Without them the routed wires are extracted by the platform's rules, which
# hold one process corner for both, in a session of its own
# (flow/eco_extract.tcl): the extractor rewrites the wires of the database
# that it reads and drops the router's patches. A database without detailed
# wires (make eco-check before routing) is timed on placement estimates.
set ::estimated 0
if {[info exists ::env(ECO_SLOW_SPEF)] && [info exists ::env(ECO_FAST_SPEF)]} {
  set ::slow_spef $::env(ECO_SLOW_SPEF)
  set ::fast_spef $::env(ECO_FAST_SPEF)
} else {
  set ::env(ECO_EXTRACT_SPEF) $::env(RESULTS_DIR)/6_0_eco.spef
  file delete $::env(ECO_EXTRACT_SPEF)
  exec openroad -exit -no_splash -threads $::env(NUM_CORES) flow/eco_extract.tcl >@ stdout 2>@ stderr
  set ::slow_spef $::env(ECO_EXTRACT_SPEF)
  set ::fast_spef $::env(ECO_EXTRACT_SPEF)
  set ::estimated [expr {![file exists $::slow_spef]}]
}

# CONSTRAINTS
# The port budgets count from the register nearest the mean clock arrival,
# which the SDC finds from the parasitics already read. They are read once
# more after it, because a load that the SDC sets is timed wrongly until
# then.
proc read_parasitics {} {
  if {$::estimated} {
    estimate_parasitics -placement
  } else {
    read_spef -corner slow $::slow_spef
    read_spef -corner fast $::fast_spef
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(CCP_SDC)
set_propagated_clock [all_clocks]
read_parasitics

puts "ECO: timing of $::env(ECO_SOURCE) before repair"
puts "ECO: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
report_worst_slack -max
report_worst_slack -min
report_tns

# A bank or any other cell without a flavour has no faster master.
proc flavour_of {master} {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    return ""
  }
  return $flavour
}

proc faster_master {master} {
  set flavour [flavour_of $master]
  if {$flavour eq ""} {
    return ""
  }
  set next [dict get {R SL L SL SL {}} $flavour]
  if {$next eq ""} {
    return ""
  }
  set name [regsub {_(R|L|SL)$} $master "_$next"]
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

# Pins over their slew limit, from the checker's own report.
proc slew_violators {} {
  tee -variable ::slew_report -quiet {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $::slew_report "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins [string map {\\ {}} $pin]
    }
  }
  return [lsort -unique $pins]
}

# The cell under a pin name that the timer prints, whose brackets the
# database may hold escaped.
proc pin_iterm {pin} {
  set block [ord::get_db_block]
  set slash [string last / $pin]
  set name [string range $pin 0 [expr {$slash - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    return ""
  }
  return [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
}

proc net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc pin_driver {pin} {
  set iterm [pin_iterm $pin]
  if {$iterm eq ""} {
    puts "ECO: slew pin $pin not found in the database"
    return ""
  }
  if {[$iterm isOutputSignal]} {
    return [$iterm getInst]
  }
  set driver [net_driver [$iterm getNet]]
  if {$driver eq ""} {
    puts "ECO: slew pin $pin has no cell driving it"
  }
  return $driver
}

proc report_eco {title} {
  puts "ECO: $title"
  puts "ECO: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
  report_check_types -max_slew -max_capacitance -violators
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

set block [ord::get_db_block]
set changes {}
proc note_change {name before after reason} {
  global changes
  dict set changes $name [list $before $after $reason]
}

set before_pins [net_pins]
set wired {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set wired [$net getName] 1
  }
}

# PATCH ROUND: OR TREES AT THE PORTS
# Where ECO_PORT_OR_TREES is 1 (releases 1.2 and 2.1), an OR tree from
# input ports deeper than its leaves need is rebuilt balanced
# (flow/port_or_trees.tcl), before the global router is set up, since it
# removes nets. Its new nets are timed without parasitics until the block is
# extracted again.
if {[info exists ::env(ECO_PORT_OR_TREES)] && $::env(ECO_PORT_OR_TREES)} {
  source flow/port_or_trees.tcl
  port_or_trees
}

# The resizer marks the nets of a changed cell for the global router, which
# has to be set up for it (a segmentation fault in addDirtyNet otherwise).
global_route -start_incremental

# FLAVOUR ROUND: SLEW
# The driver of each pin over its limit takes the fastest flavour of its
# own cell, which drives harder with the same footprint. A driver that is
# the fastest flavour already gets a sharper input edge from the cells that
# drive it.
for {set round 0} {$round < 3} {incr round} {
  set changed 0
  foreach pin [slew_violators] {
    set driver [pin_driver $pin]
    if {$driver eq ""} continue
    # A bank's output is left to the patch round below, which splits its net.
    if {[[$driver getMaster] isBlock]} continue
    set cells [list $driver]
    if {[faster_master [[$driver getMaster] getName]] eq ""} {
      set cells {}
      foreach input [$driver getITerms] {
        if {![$input isInputSignal]} continue
        set up [net_driver [$input getNet]]
        if {$up ne ""} {
          lappend cells $up
        }
      }
    }
    foreach cell $cells {
      set master [[$cell getMaster] getName]
      set faster [faster_master $master]
      if {$faster eq ""} continue
      replace_cell [$cell getName] $faster
      note_change [$cell getName] $master $faster "slew at $pin"
      puts "ECO: slew pin $pin, [$cell getName] $master to $faster"
      incr changed
    }
  }
  if {!$changed} break
}

# FLAVOUR ROUND: SETUP
# The resizer's flavour swaps, to the flow's setup margin.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -sequence vt_swap -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict get $masters $name] ne $master} {
    note_change $name [dict get $masters $name] $master setup
  }
}
# The resizer takes the wires off a swapped cell's nets (flow/eco_route.py
# restores them unchanged), so the extracted parasitics are read again and
# the round is judged on them.
read_parasitics
report_eco "timing after the flavour round"

# PATCH ROUND: PORT BUFFERS
# Every input port drives a buffer or a delay cell. The scan inputs are made
# after the flow buffers the ports, and a chain whose first hop needed no
# hold buffer is left with its port on the flop's scan pin; such a port gets
# a buffer at its pin.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ![string match BUF* $master] && ![string match HB* $master]} {
      set bare 1
    }
  }
  if {!$bare} continue
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2)) / double($dbu)}]
  set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2)) / double($dbu)}]
  set name "port_buffer_[string map {[ _ ] {}} [$bterm getName]]"
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
  note_change $name {} BUFx2_ASAP7_75t_R "port buffer of [$bterm getName]"
  puts "ECO: [$bterm getName] gets $name"
}

# PATCH ROUND: SLEW
# A pin still over its limit has a driver of the fastest flavour and a wire
# that the drive alone cannot pull in (a BUFx10 on 92 loads read 324 ps at
# BUFx24, run r14_eco). The far half of its net's loads, by distance from
# the driver, move behind a new BUFx6f at their centre. The resizer's own
# repair_design stops here on the nets of swapped cells (RSZ-0074, no tree
# from the global routes). The new nets are timed on nothing until the
# block is extracted again, so the round does not judge them.
set split 0
# An input port's own net ends at its port buffer, which stands at the pin,
# so a slew read on it from the old wire's parasitics goes with the route.
foreach pin [slew_violators] {
  if {[string first / $pin] < 0 && [$block findBTerm $pin] ne "NULL"} {
    puts "ECO: slew at port $pin: its net ends at its port buffer once routed"
    continue
  }
  set iterm [pin_iterm $pin]
  if {$iterm eq ""} {
    utl::error FLW 3 "slew pin $pin not found in the database"
  }
  set net [$iterm getNet]
  if {[string match eco_slew_* [$net getName]] || [info exists split_nets([$net getName])]} continue
  set split_nets([$net getName]) 1
  set driver [net_driver $net]
  if {$driver eq "" && [llength [$net getBTerms]]} {
    puts "ECO: slew pin $pin is on the net of port [[lindex [$net getBTerms] 0] getName], which ends at\
      its port buffer once routed"
    continue
  }
  if {$driver eq ""} {
    utl::error FLW 4 "slew pin $pin has no cell driving it"
  }
  set box [$driver getBBox]
  set dx [expr {([$box xMin] + [$box xMax]) / 2}]
  set dy [expr {([$box yMin] + [$box yMax]) / 2}]
  set loads {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set box [[$load getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend loads [list $load [expr {abs($x - $dx) + abs($y - $dy)}] $x $y]
  }
  set far [lrange [lsort -real -decreasing -index 1 $loads] 0 [expr {([llength $loads] + 1) / 2 - 1}]]
  set pins {}
  set sx 0
  set sy 0
  foreach entry $far {
    lassign $entry load distance x y
    set name "[[$load getInst] getName]/[[$load getMTerm] getName]"
    set found [get_pins -quiet $name]
    if {![llength $found]} {
      utl::error FLW 5 "load pin $name not found by the timer"
    }
    lappend pins $found
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set dbu [$block getDbUnitsPerMicron]
  set cx [expr {$sx / double([llength $far]) / $dbu}]
  set cy [expr {$sy / double([llength $far]) / $dbu}]
  set name eco_slew_$split
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins $pins -location [list $cx $cy] \
    -buffer_name $name -net_name ${name}_net
  note_change $name {} BUFx6f_ASAP7_75t_SL "slew at $pin: [llength $far] of [llength $loads] loads of [$net getName]"
  puts "ECO: slew pin $pin: [llength $far] of the [llength $loads] loads of [$net getName] move behind $name"
  incr split
}

# PATCH ROUND: HOLD
# An endpoint under zero gets delay buffers just ahead of its pin, one for
# each 20 ps missing (flow/hold_buffers.tcl). A new net has no parasitics
# until the block is extracted again, which makes its delay look smaller.
set added 0
for {set round 0} {$round < 4} {incr round} {
  set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 \
    -endpoint_path_count 1]
  if {![llength $paths]} break
  set added [add_hold_buffers $paths 0 eco_hold $added]
}
puts "ECO: $added hold buffers"
report_eco "timing after the patch round, new nets without parasitics"

set swap_file [open $::env(REPORTS_DIR)/6_0_eco_changes.txt w]
puts $swap_file "# cell, cell before, cell after, reason (written by flow/eco.tcl)"
dict for {name entry} $changes {
  puts $swap_file "$name [join [lmap field $entry {expr {$field eq {} ? {-} : $field}}] { }]"
}
close $swap_file
puts "ECO: [dict size $changes] cells changed, listed in 6_0_eco_changes.txt"
if {[info exists ::env(ECO_REPORT_ONLY)] && $::env(ECO_REPORT_ONLY)} {
  exit
}

# PLACEMENT
# Cells that the patch round left alone are locked, so that only new and
# larger cells move. Fillers make room first and fill again after.
set after_pins [net_pins]
set patched {}
dict for {name entry} $after_pins {
  if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne $entry} {
    lappend patched $name
  }
}
if {[llength $patched]} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $masters $name]} continue
    # The OR trees' new gates are older than the masters list.
    if {[dict exists $changes $name] && [lindex [dict get $changes $name] 0] eq {}} continue
    if {[regsub {_(R|L|SL)$} [dict get $masters $name] {}] ne [regsub {_(R|L|SL)$} [[$inst getMaster] getName] {}]} continue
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
}

# WIRES
# The nets whose pins changed, moved or were added lose their wires, to be
# routed again. A net whose pins stayed but whose wire the resizer took off
# with a flavour swap has it restored from the source unchanged.
# flow/eco_route.py does both.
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
puts "ECO: [llength $patched] nets with new, lost or moved pins lose their wires: $patched"
puts "ECO: [llength $restore] nets lost their wires to flavour swaps and get them back"
foreach {list file} [list $patched 6_0_eco_patch_nets.txt $restore 6_0_eco_restore_nets.txt] {
  set out [open $::env(RESULTS_DIR)/$file w]
  puts $out [join $list "\n"]
  close $out
}
write_db $::env(RESULTS_DIR)/6_0_eco_patch.odb
set ::env(ECO_PATCH_ODB) $::env(RESULTS_DIR)/6_0_eco_patch.odb
set ::env(ECO_PATCH_DEF) $::env(RESULTS_DIR)/6_0_eco_patch.def
set ::env(ECO_PATCH_NETS) $::env(RESULTS_DIR)/6_0_eco_patch_nets.txt
set ::env(ECO_RESTORE_NETS) $::env(RESULTS_DIR)/6_0_eco_restore_nets.txt
set ::env(ECO_PATCH_OUT) $::env(RESULTS_DIR)/6_1_fill.odb
set ::env(ECO_ROUTE_THREADS) $::env(NUM_CORES)
file delete $::env(RESULTS_DIR)/6_1_fill.odb
exec openroad -python -exit flow/eco_route.py >@ stdout 2>@ stderr
if {![file exists $::env(RESULTS_DIR)/6_1_fill.odb]} {
  utl::error FLW 2 "flow/eco_route.py wrote no database"
}
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
