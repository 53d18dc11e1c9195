# THE FUNCTIONAL ECO ON THE ROUTED BLOCK
# Run by make eco11 on the release database (ECO_SOURCE) with the release's
# synthesized netlist (ECO11_RELEASE_NETLIST) and the patched RTL's
# (ECO11_NETLIST); writes 6_0_eco11.odb and the round's lists, which
# flow/eco.tcl then repairs as a round of its own.
#
# The new gates come from the patched netlist (flow/eco11_cones.py): only
# the cones of the registers whose next state changed, and within them only
# the nets that the release lacks, with an OR tree that synthesis made
# deeper than the ports' three levels rebuilt balanced. Each new register
# becomes an SDFHx1 under its synthesized name. Cells that the change
# leaves without a load are removed. No cell of the release moves: the new
# cells are legalized with every other cell locked.
source $::env(SCRIPTS_DIR)/util.tcl
source flow/clock_nets.tcl
source flow/scan_nets.tcl
source flow/eco11_rules.tcl

set results $::env(RESULTS_DIR)
set work $results/eco11_cones
file mkdir $work

# VIEWS
# Sign-off judges the clocks at three corners; the fast and slow corners
# carry the flow's repair.
suppress_message STA 1212
define_corners slow typical fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
set typical_libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
foreach flavour {RVT LVT SLVT} {
  if {![llength [lsearch -all $typical_libs *_${flavour}_TT_*]]} {
    utl::error FLW 1101 "no typical $flavour library in TC_NLDM_LIB_FILES"
  }
}
foreach lib $typical_libs {
  read_liberty -corner typical $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]
set block [ord::get_db_block]
set db [ord::get_db]

# PARASITICS
# As in flow/eco.tcl: the routed wires are extracted in a session of their
# own, and a database without detailed wires is timed on placement
# estimates.
set ::env(ECO_EXTRACT_SPEF) $results/6_0_eco11.spef
file delete $::env(ECO_EXTRACT_SPEF)
exec openroad -exit -no_splash -threads $::env(NUM_CORES) flow/eco_extract.tcl >@ stdout 2>@ stderr
set ::estimated [expr {![file exists $::env(ECO_EXTRACT_SPEF)]}]
proc read_parasitics {} {
  if {$::estimated} {
    estimate_parasitics -placement
  } else {
    foreach corner {slow typical fast} {
      read_spef -corner $corner $::env(ECO_EXTRACT_SPEF)
    }
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(CCP_SDC)
set_propagated_clock [all_clocks]
read_parasitics
puts "ECO11: timing of $::env(ECO_SOURCE) before the change[expr {$::estimated ? ", on placement estimates" : ""}]"
report_worst_slack -max
report_worst_slack -min

# PLAN
# Output pins of every master, bus pins also by their stem, for the planner.
set out [open $work/outputs.txt w]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT"} {
        lappend pins [$mterm getName] [regsub {\[\d+\]$} [$mterm getName] {}]
      }
    }
    puts $out [join [concat [$master getName] [lsort -unique $pins]] " "]
  }
}
close $out
set function_libs {}
foreach lib $::env(SLOW_LIB_FILES) {
  if {[regexp {asap7sc7p5t_(AO|OA|INVBUF|SIMPLE)_} [file tail $lib]]} { lappend function_libs $lib }
}
set plan $results/6_0_eco11_plan.txt
file delete $plan
exec python3 flow/eco11_cones.py $::env(ECO11_RELEASE_NETLIST) $::env(ECO11_NETLIST) $plan $work \
  {*}$function_libs >@ stdout 2>@ stderr
if {![file exists $plan]} {
  utl::error FLW 1102 "flow/eco11_cones.py wrote no plan"
}

# NETLIST
set added {}
set removed {}
set rewired {}
set touched {}
set new_flops {}
set new_cells {}
set qn_buffers {}
set newly_read {}
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

proc connect {iterm net} {
  global touched
  if {[$iterm getNet] ne "NULL"} {
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}

proc new_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

proc new_cell {master name} {
  global added new_cells
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    utl::error FLW 1103 "cannot create $name ($master)"
  }
  lappend added [list $name $master]
  lappend new_cells $cell
  return $cell
}

# The net that an input port's data reaches behind its port and hold
# buffers. A port that nothing read gets a buffer at its pin, as the flow
# gave every other input.
proc port_data_net {name} {
  global block port_buffer_master
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 1104 "no port $name"
  }
  set net [$bterm getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm Y] getNet]
  }
  if {[llength [$net getITerms]] == 0 && $net eq [$bterm getNet]} {
    global newly_read
    lappend newly_read $name
    set buffer [new_cell [$port_buffer_master getName] "eco11_input_[string map {[ _ ] {}} $name]"]
    connect [$buffer findITerm A] $net
    set net [new_net "eco11_input_[string map {[ _ ] {}} $name]_net"]
    connect [$buffer findITerm Y] $net
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$port_buffer_master getWidth], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$port_buffer_master getHeight], ([$box yMin] + [$box yMax]) / 2))}]
    $buffer setLocation $x $y
  }
  return $net
}

proc ref_net {ref} {
  global block
  set colon [string first : $ref]
  set kind [string range $ref 0 [expr {$colon - 1}]]
  set value [string range $ref [expr {$colon + 1}] end]
  switch $kind {
    new { return [new_net $value] }
    qn {
      set inst [$block findInst $value]
      if {$inst eq "NULL"} {
        utl::error FLW 1105 "no register $value"
      }
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        global qn_count
        connect $output [new_net "eco11_qn_[incr qn_count]"]
      }
      # The new loads of a register of the release hang on a buffer of
      # their own, not on the SDFHx1's output: in a trial on a global-route
      # database, three more loads on request_addr[1] cost a path to the
      # crossbar 29 ps of setup, and with the buffers the worst setup slack
      # stayed where it was.
      global new_flops qn_buffers
      if {$inst in $new_flops} {
        return [$output getNet]
      }
      if {![dict exists $qn_buffers $value]} {
        set buffer [new_cell BUFx2_ASAP7_75t_L "eco11_qn_buffer_[dict size $qn_buffers]"]
        connect [$buffer findITerm A] [$output getNet]
        set net [new_net "eco11_qn_buffer_[dict size $qn_buffers]_net"]
        connect [$buffer findITerm Y] $net
        dict set qn_buffers $value $net
      }
      return [dict get $qn_buffers $value]
    }
    port { return [port_data_net $value] }
    net {
      # net:NAME:DRIVER:PIN, names holding no colon. The driver's own pin
      # decides: the flow renames a net when it buffers a port.
      lassign [split $value :] name driver pin
      set inst [$block findInst $driver]
      if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
        return [[$inst findITerm $pin] getNet]
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 1106 "the release net $name and its driver $driver are not in the database"
      }
      return $net
    }
    pin {
      lassign [split $value :] name pin
      return [[[$block findInst $name] findITerm $pin] getNet]
    }
    tie {
      global tie_count
      set master [expr {$value eq "H" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
      set tie [new_cell $master "eco11_tie_[incr tie_count]"]
      set net [new_net "eco11_tie_${tie_count}_net"]
      connect [$tie findITerm $value] $net
      return $net
    }
  }
  utl::error FLW 1107 "unknown reference $ref in the plan"
}

set records {}
set plan_file [open $plan]
foreach line [split [string trimright [read $plan_file] "\n"] "\n"] {
  lappend records [split $line "\t"]
}
close $plan_file

# Registers first, so that the cones can name their outputs.
foreach record $records {
  if {[lindex $record 0] eq "flop"} {
    set flop [new_cell [lindex $record 2] [lindex $record 1]]
    lappend new_flops $flop
  } elseif {[lindex $record 0] eq "removed"} {
    utl::error FLW 1108 "the patch drops the register [lindex $record 1], which this round does not handle"
  }
}
set old_nets {}
foreach record $records {
  switch [lindex $record 0] {
    cell {
      set cell [new_cell [lindex $record 2] [lindex $record 1]]
      foreach {pin ref} [lrange $record 3 end] {
        connect [$cell findITerm $pin] [ref_net $ref]
      }
    }
    endpoint {
      lassign $record kind name pin ref
      set inst [$block findInst $name]
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} { lappend old_nets [$iterm getNet] }
      connect $iterm [ref_net $ref]
    }
    port {
      utl::error FLW 1109 "the output port [lindex $record 1] changed, which this round does not handle"
    }
  }
}
puts "ECO11: [llength $added] cells added: [llength $new_flops] registers, [expr {[llength $added] - [llength $new_flops]}] gates, buffers and ties"

# DEAD LOGIC
# A net left without a load takes its driver with it, unless that is a
# register, a clock gate or a macro, and then the nets behind that driver.
proc loaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return [expr {$net ne "NULL"}] }
  return [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
}

set pending [lmap net $old_nets { $net getName }]
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [loaded $net]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG)} $master] || [[$inst getMaster] isBlock]} continue
    if {[llength [lmap output [$inst getITerms] { expr {[$output isOutputSignal] && [loaded [$output getNet]] ? $output : [continue]} }]]} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend pending [[$input getNet] getName]
        dict set touched [[$input getNet] getName] 1
      }
    }
    lappend removed [list [$inst getName] $master]
    odb::dbInst_destroy $inst
  }
  if {![llength [$net getITerms]]} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "ECO11: [llength $removed] cells removed: [join [lmap entry $removed { lindex $entry 0 }] { }]"

# SCAN CHAINS
# Traced as the floorplan check traces them.
proc trace_chain {chain} {
  global block
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
        set frontier [list [[$inst findITerm QN] getNet]]
        break
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend frontier [[$inst findITerm Y] getNet]
      }
    }
  }
  return $flops
}

proc chain_lengths {} {
  set lengths {}
  for {set chain 0} {$chain < 16} {incr chain} {
    lappend lengths [llength [trace_chain $chain]]
  }
  return $lengths
}

# INTERFACE RULES
set new_names [lmap flop $new_flops { $flop getName }]
set rule_faults [interface_faults $newly_read $new_names]
if {[llength $rule_faults]} {
  foreach fault $rule_faults { puts "ECO11: $fault" }
  utl::error FLW 1118 "[llength $rule_faults] faults against the interface's rules"
}
puts "ECO11: no input reaches an output through logic alone; the [llength $newly_read] newly read pins reach no register of the release"

# CLOCK LEAVES
# A new register is clocked from the leaf of its own kind, not the nearest:
# one with a bus index from the leaf of its bus's other bits, the others
# from the leaf of the boundary registers of the ports that its cone reads,
# or where it reads no port, of the registers that its cone reads.
#
# Only registers on the clock port's own tree count: a leaf behind a clock
# gate passes edges only while the gate is enabled. In run r27 the
# statistics queue's gated clock (u_stats.g_entry[1].entry_clock) led the
# count for u_unit_writer.stage_last_luma_above, which sign-off's
# equivalence check then found to hold its value where the synthesized
# netlist loads it. Every new register must be clocked by the clock port in
# the resynthesized netlist; the round handles no other.
proc clock_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc on_port_clock {insts} {
  set kept {}
  foreach inst $insts {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [llength [[clock_root $net] getBTerms]]} {
      lappend kept $inst
    }
  }
  return $kept
}

set netlist_file [open $::env(ECO11_NETLIST)]
set netlist_text [read $netlist_file]
close $netlist_file
foreach flop $new_flops {
  set written "\\[string map {\\\[ \[ \\\] \]} [$flop getName]] "
  set at [string first $written $netlist_text]
  if {$at < 0 || ![regexp {^[^;]*?\.CLK\(([^)]*)\)} [string range $netlist_text $at [expr {$at + 400}]] -> clock]} {
    utl::error FLW 1125 "no clock pin of [$flop getName] in $::env(ECO11_NETLIST)"
  }
  if {[string trim $clock] ne "clk"} {
    utl::error FLW 1126 "[$flop getName] is clocked by [string trim $clock] in the resynthesized netlist, not by the clock port"
  }
}
unset netlist_text
proc bus_siblings {flop} {
  global block new_flops
  if {![regexp {^(.*)\\\[\d+\\\](.*)$} [$flop getName] -> stem tail]} { return {} }
  set found {}
  foreach inst [$block getInsts] {
    if {$inst in $new_flops} continue
    if {[regexp {^(.*)\\\[\d+\\\]} [$inst getName] -> other] && $other eq $stem && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc cone_ports {flop} {
  set ports {}
  set seen {}
  set frontier [list [[$flop findITerm D] getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} continue
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend frontier [$input getNet] }
      }
    }
  }
  return [lsort -unique $ports]
}

# Registers whose data input a port of the stem reaches through buffers alone.
proc boundary_registers {stem} {
  global block new_flops
  set found {}
  foreach bterm [$block getBTerms] {
    if {![string match "${stem}*" [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
    set frontier [list [$bterm getNet]]
    while {[llength $frontier]} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D" && $inst ni $new_flops} {
          lappend found $inst
        } elseif {[regexp {^(BUF|HB)} $master]} {
          lappend frontier [[$inst findITerm Y] getNet]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Registers of the release whose outputs the data input reads through logic.
proc cone_registers {flop} {
  global new_flops
  set found {}
  set seen {}
  set frontier [list [[$flop findITerm D] getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        if {$inst ni $new_flops} { lappend found $inst }
        continue
      }
      if {[regexp {^ICG} $master]} continue
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend frontier [$input getNet] }
      }
    }
  }
  return [lsort -unique $found]
}

# Each new register goes into a chain of the shortest length, a different
# one for each, between two flops of its leaf. Where the leaf of most of its
# kind has no such hop left, the next leaf of its kind is taken.
set lengths [chain_lengths]
puts "ECO11: chain lengths before: $lengths"
set shortest [tcl::mathfunc::min {*}$lengths]
set hops {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {[lindex $lengths $chain] != $shortest} continue
  set flops [trace_chain $chain]
  for {set i 1} {$i < [llength $flops]} {incr i} {
    set before [lindex $flops [expr {$i - 1}]]
    set after [lindex $flops $i]
    set leaf [[[$before findITerm CLK] getNet] getName]
    if {[[[$after findITerm CLK] getNet] getName] eq $leaf} {
      dict lappend hops "$chain $leaf" [list $before $after]
    }
  }
}

set leaves {}
foreach flop $new_flops {
  set siblings [on_port_clock [bus_siblings $flop]]
  set reason "the other bits of its bus"
  if {![llength $siblings]} {
    set stems [lsort -unique [lmap port [cone_ports $flop] { regsub {\[\d+\]$} $port {} }]]
    foreach stem $stems { lappend siblings {*}[on_port_clock [boundary_registers $stem]] }
    set reason "the boundary registers of [join $stems {, }]"
  }
  if {![llength $siblings]} {
    set siblings [on_port_clock [cone_registers $flop]]
    set reason "the registers on the clock port's tree that its data input reads"
  }
  if {![llength $siblings]} {
    utl::error FLW 1110 "no register of the kind of [$flop getName] to take its clock leaf from"
  }
  set counts {}
  foreach inst $siblings { dict incr counts [[[$inst findITerm CLK] getNet] getName] }
  set ranked [lsort -stride 2 -index 1 -integer -decreasing $counts]
  lappend leaves [list $flop $ranked $reason [llength $siblings]]
}

# The first leaf of each register's ranking that leaves a chain for the
# others, the registers taken in turn. The scan order keeps a leaf group,
# and mostly its siblings, inside one chain, so two new registers of
# neighbouring leaves can find a single chain of the shorter length between
# them. With ECO11_HOP_OUTSIDE_LEAF=1 such a register then goes into another
# chain of that length, at the hop nearest to it, outside its leaf group;
# the hold repair of the round that follows covers that hop.
set outside_leaf [expr {[info exists ::env(ECO11_HOP_OUTSIDE_LEAF)] && $::env(ECO11_HOP_OUTSIDE_LEAF)}]
proc assign {entries used} {
  global hops outside_leaf lengths shortest
  if {![llength $entries]} { return {} }
  set rest [lrange $entries 1 end]
  lassign [lindex $entries 0] flop ranked
  foreach {leaf count} $ranked {
    for {set chain 0} {$chain < 16} {incr chain} {
      if {$chain in $used || ![dict exists $hops "$chain $leaf"]} continue
      set others [assign $rest [concat $used $chain]]
      if {$others ne "FAIL"} {
        return [concat [list [list $leaf $chain 1]] $others]
      }
    }
  }
  if {$outside_leaf} {
    for {set chain 0} {$chain < 16} {incr chain} {
      if {$chain in $used || [lindex $lengths $chain] != $shortest} continue
      set others [assign $rest [concat $used $chain]]
      if {$others ne "FAIL"} {
        return [concat [list [list [lindex $ranked 0] $chain 0]] $others]
      }
    }
  }
  return FAIL
}
set choice [assign $leaves {}]
if {$choice eq "FAIL"} {
  foreach entry $leaves {
    lassign $entry flop ranked
    foreach {leaf count} $ranked {
      set chains [lmap key [dict keys $hops "* $leaf"] { lindex $key 0 }]
      puts "ECO11: [$flop getName]: leaf $leaf ($count of its kind) has hops in the chains of $shortest flops: [expr {[llength $chains] ? $chains : {none}}]"
    }
  }
  utl::error FLW 1112 "no chain of $shortest flops has a hop inside a leaf of each new register's kind, a different chain for each"
}
set leaf_of {}
set chain_of {}
set inside_of {}
foreach entry $leaves pick $choice {
  lassign $entry flop ranked reason total
  lassign $pick leaf chain inside
  dict set leaf_of [$flop getName] $leaf
  dict set chain_of [$flop getName] $chain
  dict set inside_of [$flop getName] $inside
  connect [$flop findITerm CLK] [$block findNet $leaf]
  puts "ECO11: [$flop getName] clocked from $leaf, the leaf of [dict get $ranked $leaf] of the $total registers of $reason (leaves: $ranked)"
}

# PLACEMENT
# A new cell starts at the mean place of the cells and pins that it shares
# nets with, clock and supply nets and nets of more than 40 pins aside; new
# cells follow each other over a few rounds. The detailed placer then finds
# free sites for them with every other cell locked, and the fillers go back
# around them.
proc anchors {cell} {
  set points {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $cell} continue
      set box [$inst getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [expr {[$inst getPlacementStatus] eq "NONE" ? 0 : 1}]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] 1]
    }
  }
  return $points
}

foreach cell $new_cells {
  if {![string match eco11_input_* [$cell getName]]} {
    set points [lmap point [anchors $cell] { expr {[lindex $point 2] ? $point : [continue]} }]
    if {[llength $points]} {
      $cell setLocation [expr {round([tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / double([llength $points]))}] \
        [expr {round([tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / double([llength $points]))}]
    }
  }
  $cell setPlacementStatus PLACED
}
for {set round 0} {$round < 8} {incr round} {
  foreach cell $new_cells {
    if {[string match eco11_input_* [$cell getName]]} continue
    set points [anchors $cell]
    if {![llength $points]} continue
    $cell setLocation [expr {round([tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / double([llength $points]))}] \
      [expr {round([tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / double([llength $points]))}]
  }
}

# FANOUT
# The new gates are synthesis's, and synthesis leaves fanout to the flow's
# repair. In run r27 three new nets had 40, 86 and 73 loads across up to
# 172 um, with 360 to 655 ps of slew, and the repair round after the route
# left setup 181 ps short. With ECO11_MAX_FANOUT=N (release 1.2: 16; 0, as
# release 1.1 ran, leaves nets alone) each signal net that a new cell drives
# with more than N loads has its loads split in halves across the longer
# side of their box until each group has at most N, and each group hangs on
# a buffer of its own at the group's centre, driven by the net.
set max_fanout [expr {[info exists ::env(ECO11_MAX_FANOUT)] ? $::env(ECO11_MAX_FANOUT) : 0}]
proc load_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc fanout_groups {loads limit} {
  if {[llength $loads] <= $limit} { return [list $loads] }
  set xs [lmap iterm $loads { lindex [load_point $iterm] 0 }]
  set ys [lmap iterm $loads { lindex [load_point $iterm] 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lmap iterm $loads { list [lindex [load_point $iterm] $axis] [[$iterm getInst] getName] [[$iterm getMTerm] getName] $iterm }]
  set sorted [lmap entry [lsort -index 0 -integer [lsort -index 1 [lsort -index 2 $keyed]]] { lindex $entry 3 }]
  set half [expr {[llength $sorted] / 2}]
  return [concat [fanout_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [fanout_groups [lrange $sorted $half end] $limit]]
}
set fanout_buffers 0
if {$max_fanout > 0} {
  set driven {}
  foreach cell $new_cells {
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[$net getSigType] ne "SIGNAL"} continue
      set loads [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
      if {[llength $loads] > $max_fanout} {
        lappend driven [list [$net getName] $loads]
      }
    }
  }
  foreach entry [lsort -index 0 $driven] {
    lassign $entry name loads
    set net [$block findNet $name]
    set groups [fanout_groups $loads $max_fanout]
    foreach group $groups {
      set buffer [new_cell BUFx4f_ASAP7_75t_R "eco11_fanout_$fanout_buffers"]
      set out [new_net "eco11_fanout_${fanout_buffers}_net"]
      incr fanout_buffers
      connect [$buffer findITerm A] $net
      connect [$buffer findITerm Y] $out
      foreach load $group { connect $load $out }
      set points [lmap load $group { load_point $load }]
      $buffer setLocation [expr {round([tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / double([llength $points]))}] \
        [expr {round([tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / double([llength $points]))}]
      $buffer setPlacementStatus PLACED
    }
    puts "ECO11: fanout: $name drove [llength $loads] loads, now [llength $groups] buffers of at most $max_fanout loads each"
  }
  puts "ECO11: fanout: $fanout_buffers buffers on [llength $driven] nets of more than $max_fanout loads"
}

# PIN ACCESS
# The new cells' nets are routed with every other wire held. A pin is an M1
# shape, reached by a VIA12 whose M2 plate sits on an M2 track; where held
# M2 wires of other nets cover, with their spacing, every place on the pin
# at which that plate could stand, the router cannot reach the pin (release
# 1.1's first routes: one M2 short at eco11_cell_6/B in each of two routes,
# under two release wires). The held M2 shapes around the new cells are
# read from the source (flow/eco_m2_shapes.py); after legalization a new
# cell with a pin that has no such place gets a placement blockage over its
# site and is legalized again, with every other cell locked, until each new
# pin has one, and no M2 of a new cell (pins and obstructions) meets a held
# M2 shape of another net. The blockages go before the fillers come back.
# Release 1.2's round needs more than five legalizations: its seven new
# scan flops land among the sequencer's and the unit writer's dense M2
# (run r26), and each blockage moves a flop only a site or two.
set margin [expr {20 * [$block getDbUnitsPerMicron]}]
set xs {}
set ys {}
foreach cell $new_cells {
  set box [$cell getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set ::env(ECO_M2_WINDOW) [join [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]]
set ::env(ECO_M2_OUT) $results/6_0_eco11_m2_shapes.txt
file delete $::env(ECO_M2_OUT)
exec openroad -python -exit -no_splash flow/eco_m2_shapes.py >@ stdout 2>@ stderr
if {![file exists $::env(ECO_M2_OUT)]} {
  utl::error FLW 1121 "flow/eco_m2_shapes.py wrote no shapes"
}
set tech [ord::get_db_tech]
set via12 [$tech findVia VIA12]
if {$via12 eq "NULL"} {
  utl::error FLW 1122 "no VIA12 in the technology"
}
foreach box [$via12 getBoxes] {
  set layer [[$box getTechLayer] getName]
  if {$layer in {M1 M2}} {
    dict set via_box $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set m2_layer [$tech findLayer M2]
set m2_spacing [$m2_layer getSpacing]
set m2_tracks [[$block findTrackGrid $m2_layer] getGridY]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
# Shapes by row of the cell grid, so that a pin looks at its own row and
# the rows beside it.
set m2_held {}
set f [open $::env(ECO_M2_OUT)]
set m2_count 0
while {[gets $f line] >= 0} {
  lassign $line net x1 y1 x2 y2
  if {[dict exists $touched $net]} continue
  for {set r [expr {$y1 / $row_height}]} {$r <= $y2 / $row_height} {incr r} {
    dict lappend m2_held $r [list $net $x1 $y1 $x2 $y2]
  }
  incr m2_count
}
close $f
puts "ECO11: $m2_count held M2 shapes around the new cells (nets whose pins change left out)"

# A place for the VIA12 on the pin: its M1 box inside one of the pin's M1
# shapes, centred on an M2 track, with its M2 plate, widened by the M2
# spacing, clear of every held M2 shape of another net. Returns {x y} or "".
# The name pin_access is the router's command.
proc via12_place {iterm} {
  global m2_held m2_tracks via_box m2_spacing row_height
  set net [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
  lassign [dict get $via_box M1] m1x1 m1y1 m1x2 m1y2
  lassign [dict get $via_box M2] m2x1 m2y1 m2x2 m2y2
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if {[$layer getName] ne "M1"} continue
    set x1 [expr {[$rect xMin] - $m1x1}]
    set x2 [expr {[$rect xMax] - $m1x2}]
    set y1 [expr {[$rect yMin] - $m1y1}]
    set y2 [expr {[$rect yMax] - $m1y2}]
    if {$x1 > $x2} continue
    set places {}
    for {set x $x1} {$x <= $x2} {incr x 9} { lappend places $x }
    if {[lindex $places end] != $x2} { lappend places $x2 }
    foreach y $m2_tracks {
      if {$y < $y1 || $y > $y2} continue
      set row [expr {$y / $row_height}]
      set near {}
      foreach r [list [expr {$row - 1}] $row [expr {$row + 1}]] {
        if {[dict exists $m2_held $r]} { lappend near {*}[dict get $m2_held $r] }
      }
      foreach x $places {
        set bx1 [expr {$x + $m2x1 - $m2_spacing}]
        set bx2 [expr {$x + $m2x2 + $m2_spacing}]
        set by1 [expr {$y + $m2y1 - $m2_spacing}]
        set by2 [expr {$y + $m2y2 + $m2_spacing}]
        set clear 1
        foreach shape $near {
          lassign $shape other sx1 sy1 sx2 sy2
          if {$other ne $net && $sx1 < $bx2 && $sx2 > $bx1 && $sy1 < $by2 && $sy2 > $by1} {
            set clear 0
            break
          }
        }
        if {$clear} { return [list $x $y] }
      }
    }
  }
  return ""
}

# A cell's own M2 (the scan flops have M2 pins and an M2 obstruction) must
# keep the M2 spacing from every held M2 shape of another net: the router
# cannot move a held wire off a cell placed under it (release 1.1's third
# round: two M2 shorts at the SE pins of the two new flops).
proc cell_m2_boxes {cell} {
  set master [$cell getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set box [$cell getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set orient [$cell getOrient]
  set boxes {}
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] { lappend shapes [list [$mterm getName] $geometry] }
    }
  }
  foreach geometry [$master getObstructions] { lappend shapes [list "" $geometry] }
  foreach entry $shapes {
    lassign $entry pin geometry
    if {[$geometry getTechLayer] eq "NULL" || [[$geometry getTechLayer] getName] ne "M2"} continue
    set x1 [$geometry xMin]; set x2 [$geometry xMax]; set y1 [$geometry yMin]; set y2 [$geometry yMax]
    switch $orient {
      R0 { }
      MX { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
      MY { lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2 }
      R180 {
        lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
        lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
      }
      default { utl::error FLW 1124 "[$cell getName] has orientation $orient" }
    }
    set net ""
    if {$pin ne ""} {
      set iterm [$cell findITerm $pin]
      if {[$iterm getNet] ne "NULL"} { set net [[$iterm getNet] getName] }
    }
    lappend boxes [list $pin $net [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]]
  }
  return $boxes
}

proc m2_faults {cell} {
  global m2_held m2_spacing row_height
  set faults {}
  foreach entry [cell_m2_boxes $cell] {
    lassign $entry pin net x1 y1 x2 y2
    set bx1 [expr {$x1 - $m2_spacing}]
    set bx2 [expr {$x2 + $m2_spacing}]
    set by1 [expr {$y1 - $m2_spacing}]
    set by2 [expr {$y2 + $m2_spacing}]
    set rows {}
    for {set r [expr {$by1 / $row_height}]} {$r <= $by2 / $row_height} {incr r} {
      if {[dict exists $m2_held $r]} { lappend rows {*}[dict get $m2_held $r] }
    }
    foreach shape $rows {
      lassign $shape other sx1 sy1 sx2 sy2
      if {($net eq "" || $other ne $net) && $sx1 < $bx2 && $sx2 > $bx1 && $sy1 < $by2 && $sy2 > $by1} {
        lappend faults "[expr {$pin eq "" ? "obstruction" : $pin}] against $other"
        break
      }
    }
  }
  return [lsort -unique $faults]
}

# The router reaches a pin only at the access points that its own pin
# access picks, in the master's coordinates, and not at any free place: in
# release 1.2's round the Y pins of two buffers had four free places, but
# the router's point lay on a held slot clock's M2 track, and their routes
# kept a short there (run r26). With ECO11_ACCESS_POINTS=1 the round runs
# the router's pin access after each legalization, and a new pin whose
# preferred point has its VIA12 M2 plate, widened by the spacing, on a held
# M2 shape of a net that the route may not release (flow/eco_route.py: a
# clock or supply net, or one on a non-default rule) is unreachable too. A
# held signal net there is released by the route, as 239 of the 241 such
# points of that round were.
set access_points [expr {[info exists ::env(ECO11_ACCESS_POINTS)] && $::env(ECO11_ACCESS_POINTS)}]
set fixed_nets {}
if {$access_points} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} {
      dict set fixed_nets [string map {\\ {}} [$net getName]] 1
    }
  }
}

proc access_point_faults {cell} {
  global m2_held via_box m2_spacing row_height fixed_nets
  set master [$cell getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$cell getLocation] x0 y0
  set orient [$cell getOrient]
  lassign [dict get $via_box M2] m2x1 m2y1 m2x2 m2y2
  set faults {}
  foreach iterm [$cell getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    set net [[$iterm getNet] getName]
    foreach point [$iterm getPrefAccessPoints] {
      lassign [$point getPoint] px py
      switch $orient {
        R0 { }
        MX { set py [expr {$height - $py}] }
        MY { set px [expr {$width - $px}] }
        R180 {
          set px [expr {$width - $px}]
          set py [expr {$height - $py}]
        }
        default { utl::error FLW 1125 "[$cell getName] has orientation $orient" }
      }
      set x [expr {$x0 + $px}]
      set y [expr {$y0 + $py}]
      set bx1 [expr {$x + $m2x1 - $m2_spacing}]
      set bx2 [expr {$x + $m2x2 + $m2_spacing}]
      set by1 [expr {$y + $m2y1 - $m2_spacing}]
      set by2 [expr {$y + $m2y2 + $m2_spacing}]
      set row [expr {$y / $row_height}]
      foreach r [list [expr {$row - 1}] $row [expr {$row + 1}]] {
        if {![dict exists $m2_held $r]} continue
        foreach shape [dict get $m2_held $r] {
          lassign $shape other sx1 sy1 sx2 sy2
          if {[dict exists $fixed_nets $other] && $sx1 < $bx2 && $sx2 > $bx1 && $sy1 < $by2 && $sy2 > $by1} {
            lappend faults "[[$iterm getMTerm] getName] access point against $other"
            break
          }
        }
      }
    }
  }
  return [lsort -unique $faults]
}

proc unreachable_pins {cell} {
  global access_points
  set pins {}
  foreach iterm [$cell getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    if {[via12_place $iterm] eq ""} { lappend pins [[$iterm getMTerm] getName] }
  }
  if {$access_points} {
    lappend pins {*}[access_point_faults $cell]
  }
  return [concat $pins [m2_faults $cell]]
}

set fillers 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} { incr fillers }
}
if {$fillers} {
  remove_fillers
}
set places {}
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $new_cells} continue
  dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set pad [expr {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] ? $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) : 0}]
set_placement_padding -global -left $pad -right $pad
detailed_placement
set access_blockages {}
if {$access_points} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
for {set round 1} {1} {incr round} {
  if {$access_points} {
    pin_access
  }
  set unreachable {}
  foreach cell $new_cells {
    set pins [unreachable_pins $cell]
    if {[llength $pins]} {
      lappend unreachable $cell
      lassign [$cell getLocation] x y
      puts [format "ECO11: pin access, legalization %d: %s (%s) at %.3f %.3f um: %s" $round \
        [$cell getName] [[$cell getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [join $pins ", "]]
    }
  }
  if {![llength $unreachable]} {
    puts "ECO11: pin access: every signal pin of the [llength $new_cells] new cells has a free VIA12 place, and no cell's own M2 meets a held M2 shape, after legalization $round"
    break
  }
  if {$round == 40} {
    utl::error FLW 1123 "[llength $unreachable] new cells without pin access after $round legalizations"
  }
  foreach cell $unreachable {
    set box [$cell getBBox]
    lappend access_blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set held_new {}
  foreach cell $new_cells {
    if {$cell ni $unreachable} {
      $cell setPlacementStatus LOCKED
      lappend held_new $cell
    }
  }
  detailed_placement
  foreach cell $held_new {
    $cell setPlacementStatus PLACED
  }
}
foreach blockage $access_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set_placement_padding -global -left 0 -right 0
if {$fillers} {
  filler_placement $::env(FILL_CELLS)
}
check_placement -verbose
set moved 0
dict for {name entry} $places {
  set inst [$block findInst $name]
  if {[list [$inst getLocation] [$inst getOrient]] ne $entry} { incr moved }
}
if {$moved} {
  utl::error FLW 1111 "$moved cells of the release moved in the legalization"
}
foreach cell $new_cells {
  lassign [$cell getLocation] x y
  puts [format "ECO11: %-40s %-24s at %7.2f %7.2f um" [$cell getName] [[$cell getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
global_connect

# SCAN
# The new register goes between the two flops of its chain and leaf that
# stand nearest to it: the flop after it takes its scan input from the new
# register, which takes the one that flop had.
foreach flop $new_flops {
  set leaf [dict get $leaf_of [$flop getName]]
  set chain [dict get $chain_of [$flop getName]]
  lassign [$flop getLocation] fx fy
  set best ""
  if {[dict get $inside_of [$flop getName]]} {
    set candidates [dict get $hops "$chain $leaf"]
  } else {
    set flops [trace_chain $chain]
    set candidates {}
    for {set i 1} {$i < [llength $flops]} {incr i} {
      lappend candidates [list [lindex $flops [expr {$i - 1}]] [lindex $flops $i]]
    }
  }
  foreach hop $candidates {
    lassign $hop before after
    lassign [$after getLocation] x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $chain $before $after]
    }
  }
  lassign $best distance chain before after
  set si [$after findITerm SI]
  set hop_net [$si getNet]
  connect [$flop findITerm SI] $hop_net
  connect [$flop findITerm SE] [[$after findITerm SE] getNet]
  connect $si [flop_output $flop]
  lappend rewired [list [$after getName] SI [$hop_net getName] [[$si getNet] getName]]
  lappend rewired [list [$flop getName] SI - [$hop_net getName]]
  puts [format "ECO11: %s goes into chain %d between %s and %s, %.1f um from the latter, %s" [$flop getName] $chain \
    [$before getName] [$after getName] [ord::dbu_to_microns $distance] \
    [expr {[dict get $inside_of [$flop getName]] ? "inside its leaf group" : "OUTSIDE its leaf group (ECO11_HOP_OUTSIDE_LEAF)"}]]
}
set lengths [chain_lengths]
set out [open $results/6_0_eco11_chains.txt w]
puts $out "# chain, flops after the round (written by flow/eco11.tcl)"
for {set chain 0} {$chain < 16} {incr chain} {
  puts $out "$chain [lindex $lengths $chain]"
}
close $out
puts "ECO11: chain lengths after: $lengths"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  utl::error FLW 1113 "chain lengths spread by more than one flop: $lengths"
}

# CLOCK ARRIVAL
# Sign-off holds every register on a port path within 5% of the period of
# the mean arrival at all registers, at each corner, midway between early
# and late. The new registers are measured against that mean and against
# the mean of the port registers. The changed nets have no parasitics
# before they are routed, so a new register's own wire is not counted; the
# spread of its leaf's other registers is printed beside it.
read_parasitics
sta::find_timing -full_update
proc arrival_ps {inst corner} {
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin "[$inst getName]/CLK"] vertices] 0] rise]
  if {![dict exists $times clk $corner]} { return "" }
  return [expr {[dict get $times clk $corner] * 1e12}]
}

proc port_registers {} {
  global block
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || $name eq "clk" || [string match scan_* $name]} continue
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set frontier [list [$bterm getNet]]
    set seen {}
    while {[llength $frontier]} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
          if {$output || [[$iterm getMTerm] getName] eq "D"} { dict set found [$inst getName] $inst }
          continue
        }
        if {[regexp {^(TIE|ICG)} $master] || [[$inst getMaster] isBlock]} continue
        foreach other [$inst getITerms] {
          if {$output ? [$other isInputSignal] : [$other isOutputSignal]} { lappend frontier [$other getNet] }
        }
      }
    }
  }
  return [dict values $found]
}

set period [get_property [get_clocks clk] period]
set limit [expr {0.05 * $period}]
set registers [port_registers]
set arrival_faults 0
puts [format "ECO11: clock arrival, ps (limit %.1f ps from the mean, 5%% of %.0f ps); %d port registers" $limit $period [llength $registers]]
foreach corner {slow typical fast} {
  set mean [mean_clock_arrival clk $corner]
  set sum 0.0
  foreach inst $registers { set sum [expr {$sum + [arrival_ps $inst $corner]}] }
  set port_mean [expr {$sum / [llength $registers]}]
  foreach flop $new_flops {
    set arrival [arrival_ps $flop $corner]
    if {$arrival eq ""} {
      utl::error FLW 1114 "no clock arrival at [$flop getName] at $corner"
    }
    set leaf [$block findNet [dict get $leaf_of [$flop getName]]]
    set others {}
    foreach iterm [$leaf getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && $inst ni $new_flops && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend others [arrival_ps $inst $corner]
      }
    }
    set ok [expr {abs($arrival - $mean) <= $limit && abs($arrival - $port_mean) <= $limit}]
    if {!$ok} { incr arrival_faults }
    puts [format "ECO11:   %-7s %-40s %6.1f, mean of all registers %6.1f (%+.1f), of port registers %6.1f (%+.1f), leaf's others %.1f to %.1f %s" \
      $corner [$flop getName] $arrival $mean [expr {$arrival - $mean}] $port_mean [expr {$arrival - $port_mean}] \
      [tcl::mathfunc::min {*}$others] [tcl::mathfunc::max {*}$others] [expr {$ok ? "" : "OUTSIDE"}]]
  }
}
if {$arrival_faults} {
  utl::error FLW 1115 "$arrival_faults clock arrivals of new registers outside $limit ps of the mean"
}
report_worst_slack -max
report_worst_slack -min

# LISTS
# Cells added and removed and the scan inputs rewired, for the netlist
# comparison with the source (scripts/eco_netlist_check.py).
foreach {file title entries} [list \
    6_0_eco11_added.txt "cell, master" $added \
    6_0_eco11_removed.txt "cell, master" $removed \
    6_0_eco11_scan.txt "cell, pin, net before (- for a new cell), net after" $rewired] {
  set out [open $results/$file w]
  puts $out "# $title (written by flow/eco11.tcl)"
  foreach entry $entries {
    puts $out [join $entry "\t"]
  }
  close $out
}

# WIRES
# Every net whose pins changed loses its wire and is routed by
# flow/eco_route.py with every other wire held.
set patched {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getNonDefaultRule] ne "NULL"} {
    utl::error FLW 1116 "$name has a non-default rule, which flow/eco_route.py does not copy"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend patched $name
}
puts "ECO11: [llength $patched] nets to route: $patched"
foreach {list file} [list $patched 6_0_eco11_patch_nets.txt {} 6_0_eco11_restore_nets.txt] {
  set out [open $results/$file w]
  puts $out [join $list "\n"]
  close $out
}
write_db $results/6_0_eco11_patch.odb
if {[info exists ::env(ECO_REPORT_ONLY)] && $::env(ECO_REPORT_ONLY)} {
  exit
}
set ::env(ECO_PATCH_ODB) $results/6_0_eco11_patch.odb
set ::env(ECO_PATCH_DEF) $results/6_0_eco11_patch.def
set ::env(ECO_PATCH_NETS) $results/6_0_eco11_patch_nets.txt
set ::env(ECO_RESTORE_NETS) $results/6_0_eco11_restore_nets.txt
set ::env(ECO_PATCH_OUT) $results/6_0_eco11.odb
set ::env(ECO_ROUTE_THREADS) $::env(NUM_CORES)
file delete $results/6_0_eco11.odb
exec openroad -python -exit flow/eco11_route.py >@ stdout 2>@ stderr
if {![file exists $results/6_0_eco11.odb]} {
  utl::error FLW 1117 "flow/eco_route.py wrote no database"
}
write_sdc -no_timestamp $results/6_0_eco11.sdc
puts "ECO11: wrote $results/6_0_eco11.odb"
