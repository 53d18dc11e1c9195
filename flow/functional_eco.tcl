source $::env(SCRIPTS_DIR)/util.tcl
source flow/clock_nets.tcl
source flow/scan_nets.tcl
source flow/eco11_rules.tcl

set results $::env(RESULTS_DIR)
set stem $results/6_0_functional
set work $results/functional_cones
file mkdir $work
set prefix [expr {[info exists ::env(FUNCTIONAL_ECO_PREFIX)] ? $::env(FUNCTIONAL_ECO_PREFIX) : "eco12"}]
set started [clock seconds]
set helpers [file dirname [file normalize [info script]]]

# VIEWS
suppress_message STA 1212
define_corners slow typical fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
set typical_libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
foreach flavour {RVT LVT SLVT} {
  if {![llength [lsearch -all $typical_libs *_${flavour}_TT_*]]} {
    utl::error FLW 1201 "no typical $flavour library in TC_NLDM_LIB_FILES"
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
# The routed wires are extracted in a session of their own (flow/eco.tcl);
# a database without detailed wires is timed on placement estimates.
set ::env(ECO_EXTRACT_SPEF) $stem.spef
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
puts "FUNCTIONAL ECO: timing of $::env(ECO_SOURCE) before the change[expr {$::estimated ? ", on placement estimates" : ""}]"
report_worst_slack -max
report_worst_slack -min

# PLAN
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
set plan $stem\_plan.txt
file delete $plan
if {[info exists ::env(FUNCTIONAL_ECO_PLAN)] && $::env(FUNCTIONAL_ECO_PLAN) ne ""} {
  # A plan computed beforehand on the same two netlists, to save the sweep.
  puts "FUNCTIONAL ECO: plan taken from $::env(FUNCTIONAL_ECO_PLAN)"
  file copy $::env(FUNCTIONAL_ECO_PLAN) $plan
} else {
  # A register that synthesis named with another cell suffix (an enable of
  # the other polarity) would read as one register dropped and one added;
  # it keeps the release's name, and so its flop, clock and scan place,
  # unless FUNCTIONAL_ECO_PAIRS=0. The sweep still compares its data input.
  set patched $::env(FUNCTIONAL_ECO_NETLIST)
  if {![info exists ::env(FUNCTIONAL_ECO_PAIRS)] || $::env(FUNCTIONAL_ECO_PAIRS)} {
    set patched $work/patched_paired.v
    exec python3 $helpers/functional_eco_pairs.py $::env(FUNCTIONAL_ECO_RELEASE_NETLIST) $::env(FUNCTIONAL_ECO_NETLIST) \
      $patched >@ stdout 2>@ stderr
  }
  exec python3 flow/eco11_cones.py $::env(FUNCTIONAL_ECO_RELEASE_NETLIST) $patched $plan $work \
    {*}$function_libs >@ stdout 2>@ stderr
}
if {![file exists $plan]} {
  utl::error FLW 1202 "flow/eco11_cones.py wrote no plan"
}
exec python3 $helpers/functional_eco_clocks.py $::env(FUNCTIONAL_ECO_NETLIST) $plan $stem\_clocks.txt >@ stdout 2>@ stderr
set clock_source {}
set f [open $stem\_clocks.txt]
while {[gets $f line] >= 0} {
  lassign [split $line "\t"] name source
  dict set clock_source $name $source
}
close $f

# The planner names its cells and nets eco11_*; they take this round's
# prefix, since a database of release 1.1's round already has those names.
set records {}
set plan_file [open $plan]
foreach line [split [string trimright [read $plan_file] "\n"] "\n"] {
  set record [split $line "\t"]
  if {[lindex $record 0] eq "cell"} {
    lset record 1 [regsub {^eco11_} [lindex $record 1] "${prefix}_"]
  }
  set record [lmap field $record { regsub {^new:eco11_} $field "new:${prefix}_" }]
  lappend records $record
}
close $plan_file

# NETLIST
set added {}
set removed {}
set rewired {}
set touched {}
set new_flops {}
set new_cells {}
set new_names {}
set qn_buffers {}
set tie_count 0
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
  global added new_cells new_names
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    utl::error FLW 1203 "cannot create $name ($master)"
  }
  lappend added [list $name $master]
  lappend new_cells $cell
  dict set new_names $name 1
  return $cell
}

proc is_new {inst} {
  dict exists $::new_names [$inst getName]
}

# The net that an input port's data reaches behind its port and hold
# buffers. A port that nothing read gets a buffer at its pin.
proc port_data_net {name} {
  global block port_buffer_master prefix
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 1204 "no port $name"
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
    set tag [string map {[ _ ] {} \\ {}} $name]
    set buffer [new_cell [$port_buffer_master getName] "${prefix}_input_$tag"]
    connect [$buffer findITerm A] $net
    set net [new_net "${prefix}_input_${tag}_net"]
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
  global block prefix
  set colon [string first : $ref]
  set kind [string range $ref 0 [expr {$colon - 1}]]
  set value [string range $ref [expr {$colon + 1}] end]
  switch $kind {
    new { return [new_net $value] }
    qn {
      set inst [$block findInst $value]
      if {$inst eq "NULL"} {
        utl::error FLW 1205 "no register $value"
      }
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        global qn_count
        connect $output [new_net "${prefix}_qn_[incr qn_count]"]
      }
      # New loads of a release register hang on a buffer of their own, as
      # in release 1.1's round, so that its existing paths keep their load.
      global qn_buffers
      if {[is_new $inst]} {
        return [$output getNet]
      }
      if {![dict exists $qn_buffers $value]} {
        set count [dict size $qn_buffers]
        set buffer [new_cell BUFx2_ASAP7_75t_L "${prefix}_qn_buffer_$count"]
        connect [$buffer findITerm A] [$output getNet]
        set net [new_net "${prefix}_qn_buffer_${count}_net"]
        connect [$buffer findITerm Y] $net
        dict set qn_buffers $value $net
      }
      return [dict get $qn_buffers $value]
    }
    port { return [port_data_net $value] }
    net {
      # net:NAME:DRIVER:PIN; the driver's own pin decides, since the flow
      # renames a net when it buffers a port.
      lassign [split $value :] name driver pin
      set inst [$block findInst $driver]
      if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
        return [[$inst findITerm $pin] getNet]
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 1206 "the release net $name and its driver $driver are not in the database"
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
      set tie [new_cell $master "${prefix}_tie_[incr tie_count]"]
      set net [new_net "${prefix}_tie_${tie_count}_net"]
      connect [$tie findITerm $value] $net
      return $net
    }
  }
  utl::error FLW 1207 "unknown reference $ref in the plan"
}

# SCAN CHAINS
# Traced as the floorplan check traces them. A hop runs from a flop's QN,
# through any hold buffers, to the next flop's SI or, after the last flop,
# to the input of the chain's scan_out buffer.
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

proc trace_chains {} {
  set chains {}
  for {set chain 0} {$chain < 16} {incr chain} {
    lappend chains [trace_chain $chain]
  }
  return $chains
}

proc chain_end {chain} {
  set port_net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$port_net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 1208 "scan_out\[$chain\] has no buffer ahead of its port"
  }
  return [[$driver getInst] findITerm A]
}

# Stitches the chains from the order in which they are (old) into another
# (new), both lists of 16 lists of flops. A flop or chain end whose
# predecessor changes takes the net at the end of its new predecessor's
# hop, so that the hold buffers of that hop stay in front of it; a new flop,
# which had no hop, gives its QN. A flop removed from the chain between
# two others thus hands its SI net to the flop after it.
proc restitch {old new} {
  global rewired
  set hop_net {}
  set old_pred {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set flops [lindex $old $chain]
    set end [chain_end $chain]
    set ends [concat [lmap flop $flops { $flop findITerm SI }] [list $end]]
    dict set hop_net port$chain [[lindex $ends 0] getNet]
    set pred port$chain
    foreach flop $flops next [lrange $ends 1 end] {
      dict set old_pred [$flop getName] $pred
      dict set hop_net [$flop getName] [$next getNet]
      set pred [$flop getName]
    }
    dict set old_pred end$chain $pred
  }
  set changes 0
  for {set chain 0} {$chain < 16} {incr chain} {
    set pred port$chain
    set ends [concat [lmap flop [lindex $new $chain] { list [$flop getName] [$flop findITerm SI] }] \
      [list [list end$chain [chain_end $chain]]]]
    foreach entry $ends {
      lassign $entry name iterm
      if {![dict exists $old_pred $name] || [dict get $old_pred $name] ne $pred} {
        if {[dict exists $hop_net $pred]} {
          set net [dict get $hop_net $pred]
        } else {
          set net [flop_output [[ord::get_db_block] findInst $pred]]
        }
        set before [expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}]
        connect $iterm $net
        set inst [$iterm getInst]
        lappend rewired [list [$inst getName] [[$iterm getMTerm] getName] $before [$net getName]]
        incr changes
      }
      set pred $name
    }
  }
  return $changes
}

proc lengths_of {chains} {
  lmap flops $chains { llength $flops }
}

set chains_before [trace_chains]
set lengths_before [lengths_of $chains_before]
puts "FUNCTIONAL ECO: chain lengths before: $lengths_before"

# Registers first, so that the cones can name their outputs.
set dropped {}
foreach record $records {
  switch [lindex $record 0] {
    flop {
      set name [lindex $record 1]
      if {![dict exists $clock_source $name]} {
        utl::error FLW 1209 "no clock source for the new register $name"
      }
      lappend new_flops [new_cell [lindex $record 2] $name]
    }
    removed {
      set inst [$block findInst [lindex $record 1]]
      if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
        utl::error FLW 1210 "the register [lindex $record 1] that the patch drops is not a scan flop of the database"
      }
      dict set dropped [$inst getName] $inst
    }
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
      if {$inst eq "NULL" || [dict exists $dropped $name]} {
        utl::error FLW 1211 "the endpoint $name/$pin is not a kept cell of the database"
      }
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} { lappend old_nets [[$iterm getNet] getName] }
      connect $iterm [ref_net $ref]
    }
    port {
      utl::error FLW 1212 "the output port [lindex $record 1] changed, which this round does not handle"
    }
  }
}
puts "FUNCTIONAL ECO: [llength $added] cells added: [llength $new_flops] registers, [expr {[llength $added] - [llength $new_flops]}] gates, buffers and ties; [dict size $qn_buffers] of them buffer release registers, [llength $newly_read] buffer newly read ports"

# REMOVED REGISTERS
# Each chain closes over its removed flops first; the flops then go with
# their clock pins, so that their leaf nets shrink, and their other nets
# are handed to the dead logic below.
set chains_kept [lmap flops $chains_before { lmap flop $flops { expr {[dict exists $dropped [$flop getName]] ? [continue] : $flop} } }]
set on_chains 0
foreach flops $chains_before kept $chains_kept { incr on_chains [expr {[llength $flops] - [llength $kept]}] }
if {$on_chains != [dict size $dropped]} {
  utl::error FLW 1213 "[expr {[dict size $dropped] - $on_chains}] of the [dict size $dropped] removed registers are on no chain"
}
restitch $chains_before $chains_kept
set dropped_outputs {}
set leaves_shrunk {}
dict for {name inst} $dropped {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    dict set touched [$net getName] 1
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "CLK"} {
      dict incr leaves_shrunk [$net getName]
      $iterm disconnect
    } elseif {$pin eq "QN"} {
      dict set dropped_outputs $name [$net getName]
      lappend old_nets [$net getName]
    } elseif {$pin ne "SE"} {
      lappend old_nets [$net getName]
    }
  }
  lappend removed [list $name [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
}
puts "FUNCTIONAL ECO: [dict size $dropped] registers removed from [dict size $leaves_shrunk] leaf nets"
set lengths_kept [lengths_of [trace_chains]]
if {$lengths_kept ne [lengths_of $chains_kept]} {
  utl::error FLW 1214 "the chains after the removal trace as $lengths_kept, not [lengths_of $chains_kept]"
}
puts "FUNCTIONAL ECO: chain lengths after the removal: $lengths_kept"

# DEAD LOGIC
# A net left without a load takes its driver with it, unless that is a
# register, a clock gate or a macro, and then the nets behind that driver.
proc loaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return [expr {$net ne "NULL"}] }
  return [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
}

proc remove_dead {pending} {
  global block removed touched
  set count 0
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
      incr count
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
    }
  }
  return $count
}

set dead [remove_dead [lsort -unique $old_nets]]
puts "FUNCTIONAL ECO: [llength $removed] cells removed: [dict size $dropped] registers, $dead gates and buffers left without a load"

# A removed register whose output still has loads feeds endpoints that the
# plan keeps, which the sweep found equal to the patched netlist's without
# that register: their function does not depend on it. The loads are tied
# low, since they must not float.
set tied {}
dict for {name net_name} $dropped_outputs {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![loaded $net]} continue
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]} }]
  set tie [new_cell TIELOx1_ASAP7_75t_L "${prefix}_tie_[incr tie_count]"]
  connect [$tie findITerm L] $net
  lappend tied $name
  puts "FUNCTIONAL ECO: the removed register $name still drives [llength $loads] pins of kept endpoints' cones ([join [lrange $loads 0 3] {, }]); [$net getName] is tied low"
}
puts "FUNCTIONAL ECO: [llength $tied] outputs of removed registers tied low"

# INTERFACE RULES
set new_flop_names [lmap flop $new_flops { $flop getName }]
set rule_faults [interface_faults $newly_read $new_flop_names]
if {[llength $rule_faults]} {
  foreach fault $rule_faults { puts "FUNCTIONAL ECO: $fault" }
  utl::error FLW 1216 "[llength $rule_faults] faults against the interface's rules"
}
puts "FUNCTIONAL ECO: interface rules met: no input reaches an output through logic alone; the [llength $newly_read] newly read pins reach no register of the release"

# CLOCK LEAVES
# A new register is clocked from a leaf of its own kind: the leaf of most
# release registers of its bus, else of the boundary registers of the ports
# that its cone reads, else of the release registers that its cone reads,
# else of those that its output reaches. The bits of one bus are taken
# together. Only leaves under the register's own clock source in the
# patched netlist (the clk port or one clock gate) are taken.
proc leaf_source {net} {
  global leaf_sources
  set name [$net getName]
  if {![dict exists $leaf_sources $name]} {
    set source port:clk
    foreach up [tree_path $net] {
      set driver [$up getFirstOutput]
      if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set source gate:[[$driver getInst] getName]
        break
      }
    }
    dict set leaf_sources $name $source
  }
  return [dict get $leaf_sources $name]
}
set leaf_sources {}

proc bus_stem {name} {
  if {[regexp {^(.*)\\\[\d+\\\]} $name -> stem]} { return $stem }
  return ""
}

set release_buses {}
foreach inst [$block getInsts] {
  if {[is_new $inst] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  set bus [bus_stem [$inst getName]]
  if {$bus ne ""} { dict lappend release_buses $bus $inst }
}

# Ports and release registers that a new register's data input reads
# through logic alone.
proc cone_sources {flop} {
  set ports {}
  set registers {}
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
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        if {![is_new $inst]} { lappend registers $inst }
        continue
      }
      if {[regexp {^(DFF|ICG)} $master] || [[$inst getMaster] isBlock]} continue
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend frontier [$input getNet] }
      }
    }
  }
  return [list [lsort -unique $ports] [lsort -unique $registers]]
}

# Registers whose data input a port of the stem reaches through buffers alone.
proc boundary_registers {stem} {
  global block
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
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D" && ![is_new $inst]} {
          lappend found $inst
        } elseif {[regexp {^(BUF|HB)} $master]} {
          lappend frontier [[$inst findITerm Y] getNet]
        }
      }
    }
  }
  return [lsort -unique $found]
}

set groups {}
foreach flop $new_flops {
  set bus [bus_stem [$flop getName]]
  dict lappend groups [expr {$bus eq "" ? [$flop getName] : $bus}] $flop
}
set leaf_of {}
set group_leaves {}
dict for {group flops} $groups {
  set source [dict get $clock_source [[lindex $flops 0] getName]]
  foreach flop $flops {
    if {[dict get $clock_source [$flop getName]] ne $source} {
      utl::error FLW 1217 "the bits of $group have more than one clock source in the patched netlist"
    }
  }
  set ports {}
  set readers {}
  set reached_registers {}
  foreach flop $flops {
    lassign [cone_sources $flop] cone_ports cone_registers
    lappend ports {*}$cone_ports
    lappend readers {*}$cone_registers
    set net [[$flop findITerm QN] getNet]
    if {$net ne "NULL"} {
      foreach name [lindex [reached $net] 0] {
        set inst [$block findInst $name]
        if {[string match SDFH* [[$inst getMaster] getName]] && ![is_new $inst]} { lappend reached_registers $inst }
      }
    }
  }
  set stems [lsort -unique [lmap port $ports { regsub {\[\d+\]$} $port {} }]]
  set boundary {}
  foreach port_stem $stems { lappend boundary {*}[boundary_registers $port_stem] }
  set kinds [list \
    "the other bits of its bus" [expr {[dict exists $release_buses $group] ? [dict get $release_buses $group] : {}}] \
    "the boundary registers of [join $stems {, }]" $boundary \
    "the release registers that its cone reads" [lsort -unique $readers] \
    "the release registers that its output reaches" [lsort -unique $reached_registers]]
  set ranked {}
  set rule 0
  foreach {reason siblings} $kinds {
    incr rule
    set counts {}
    foreach inst $siblings {
      set leaf [[$inst findITerm CLK] getNet]
      if {[leaf_source $leaf] eq $source} { dict incr counts [$leaf getName] }
    }
    if {[dict size $counts]} {
      set ranked [lsort -stride 2 -index 1 -integer -decreasing $counts]
      break
    }
  }
  if {![llength $ranked]} {
    utl::error FLW 1218 "no register of the kind of $group under $source to take its clock leaf from"
  }
  dict set group_leaves $group [list $rule $reason $source $ranked]
}

# Centre and reach of a leaf: the mean place of its registers and the
# farthest of them from it.
proc leaf_extent {name} {
  global leaf_extents block
  if {![dict exists $leaf_extents $name]} {
    set points {}
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![is_new $inst] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend points [$inst getLocation]
      }
    }
    set x [expr {round([tcl::mathop::+ 0 {*}[lmap p $points { lindex $p 0 }]] / double(max(1, [llength $points])))}]
    set y [expr {round([tcl::mathop::+ 0 {*}[lmap p $points { lindex $p 1 }]] / double(max(1, [llength $points])))}]
    set reach 0
    foreach p $points { set reach [expr {max($reach, abs([lindex $p 0] - $x) + abs([lindex $p 1] - $y))}] }
    dict set leaf_extents $name [list $x $y $reach]
  }
  return [dict get $leaf_extents $name]
}
set leaf_extents {}

# The leaf of a group: the leaf of most registers of its bus or of the
# boundary registers that it joins; for a group whose kind is only the
# registers around its cone, the leaf among theirs whose centre lies
# nearest to the group's place.
proc choose_leaves {} {
  global group_leaves groups leaf_of
  dict for {group entry} $group_leaves {
    lassign $entry rule reason source ranked
    set flops [dict get $groups $group]
    if {$rule <= 2} {
      set leaf [lindex $ranked 0]
    } else {
      set x [expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex [$flop getLocation] 0 }]] / double([llength $flops])}]
      set y [expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex [$flop getLocation] 1 }]] / double([llength $flops])}]
      set leaf ""
      foreach {name count} $ranked {
        lassign [leaf_extent $name] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$leaf eq "" || $distance < $best} {
          set leaf $name
          set best $distance
        }
      }
    }
    foreach flop $flops { dict set leaf_of [$flop getName] $leaf }
  }
}

# A new flop is kept within the reach of its leaf from the leaf's centre,
# so that it does not lengthen the leaf net beyond its registers.
proc hold_to_leaves {} {
  global new_flops leaf_of
  foreach flop $new_flops {
    lassign [leaf_extent [dict get $leaf_of [$flop getName]]] lx ly reach
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $lx) + abs($y - $ly)}]
    if {$distance > $reach && $distance > 0} {
      set scale [expr {double($reach) / $distance}]
      $flop setLocation [expr {round($lx + ($x - $lx) * $scale)}] [expr {round($ly + ($y - $ly) * $scale)}]
    }
  }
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
  if {![string match ${prefix}_input_* [$cell getName]]} {
    set points [lmap point [anchors $cell] { expr {[lindex $point 2] ? $point : [continue]} }]
    if {[llength $points]} {
      $cell setLocation [expr {round([tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / double([llength $points]))}] \
        [expr {round([tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / double([llength $points]))}]
    }
  }
  $cell setPlacementStatus PLACED
}
choose_leaves
hold_to_leaves
for {set round 0} {$round < 8} {incr round} {
  foreach cell $new_cells {
    if {[string match ${prefix}_input_* [$cell getName]]} continue
    set points [anchors $cell]
    if {![llength $points]} continue
    $cell setLocation [expr {round([tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / double([llength $points]))}] \
      [expr {round([tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / double([llength $points]))}]
  }
  choose_leaves
  hold_to_leaves
}
dict for {group entry} $group_leaves {
  lassign $entry rule reason source ranked
  set flops [dict get $groups $group]
  set leaf [dict get $leaf_of [[lindex $flops 0] getName]]
  foreach flop $flops {
    connect [$flop findITerm CLK] [$block findNet $leaf]
  }
  lassign [leaf_extent $leaf] lx ly reach
  puts [format "FUNCTIONAL ECO: %s (%d registers, %s) clocked from %s, a leaf of %s (%d of them on it; leaves: %s), centre %.1f %.1f um, reach %.1f um" \
    $group [llength $flops] $source $leaf $reason [dict get $ranked $leaf] [lrange $ranked 0 5] \
    [ord::dbu_to_microns $lx] [ord::dbu_to_microns $ly] [ord::dbu_to_microns $reach]]
}

# NEW NETS
# The copied gates keep the drive that synthesis gave them before the
# flow's buffering: on release 1.2's first plan 581 new nets were over their
# slew or capacitance limit, one gate driving 174 loads, and the repair
# round only swaps flavours and sizes up. The resizer buffers and sizes the
# new nets here, with every release net and cell held (dont touch) except
# the cells whose inputs moved onto new nets, which the buffers must reach.
# FUNCTIONAL_ECO_REPAIR=0 leaves the new nets as copied.
# FUNCTIONAL_ECO_REPAIR_TIMING=1 adds a setup repair of the new cones after
# it, which on the first plan ran longer than 15 minutes.
if {![info exists ::env(FUNCTIONAL_ECO_REPAIR)] || $::env(FUNCTIONAL_ECO_REPAIR)} {
  set new_nets {}
  set loads_of_new {}
  foreach cell $new_cells {
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      dict set new_nets [[$iterm getNet] getName] 1
      foreach load [[$iterm getNet] getITerms] { dict set loads_of_new [[$load getInst] getName] 1 }
    }
  }
  set masters {}
  set held_cells {}
  set existing {}
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
    if {[is_new $inst]} continue
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {![dict exists $loads_of_new [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {![dict exists $new_nets [$net getName]]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  estimate_parasitics -placement
  puts "FUNCTIONAL ECO: before the repair of the [dict size $new_nets] new nets ([llength $held_cells] cells and [llength $held_nets] nets held)"
  report_worst_slack -max
  repair_design
  if {[info exists ::env(FUNCTIONAL_ECO_REPAIR_TIMING)] && $::env(FUNCTIONAL_ECO_REPAIR_TIMING)} {
    # The release nets are freed and every release cell is held: with the
    # nets held, the buffer move stops on a held net that feeds a new gate
    # (ODB-0372 in a trial on the first plan).
    foreach net $held_nets { $net setDoNotTouch 0 }
    set held_nets {}
    foreach inst [$block getInsts] {
      if {[dict exists $masters [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
      }
    }
    repair_timing -setup -setup_margin 0 -sequence "sizeup,buffer"
  }
  set buffers 0
  foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]]} continue
    lappend added [list [$inst getName] [[$inst getMaster] getName]]
    lappend new_cells $inst
    dict set new_names [$inst getName] 1
    incr buffers
  }
  foreach inst $held_cells { $inst setDoNotTouch 0 }
  foreach net $held_nets { $net setDoNotTouch 0 }
  set resized {}
  dict for {name master} $masters {
    if {[[$block findInst $name] getMaster] ne "NULL" && [[[$block findInst $name] getMaster] getName] ne $master} { lappend resized $name }
  }
  if {[llength $resized]} {
    utl::error FLW 1231 "the repair of the new nets resized [llength $resized] release cells: [join [lrange $resized 0 4] {, }]"
  }
  foreach cell $new_cells {
    foreach iterm [$cell getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { dict set touched [[$iterm getNet] getName] 1 }
    }
  }
  puts "FUNCTIONAL ECO: the repair of the new nets added $buffers buffers; no release cell changed"
  report_worst_slack -max
}

# PIN ACCESS
# As in release 1.1's round: after legalization, a new cell with a pin that
# no VIA12 can reach clear of the held M2 wires of other nets, or whose own
# M2 meets one, gets a placement blockage over its site and is legalized
# again with every other cell locked. The held M2 shapes come from the
# source (flow/eco_m2_shapes.py), in the box around the new cells.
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
set ::env(ECO_M2_OUT) $stem\_m2_shapes.txt
file delete $::env(ECO_M2_OUT)
exec openroad -python -exit -no_splash flow/eco_m2_shapes.py >@ stdout 2>@ stderr
if {![file exists $::env(ECO_M2_OUT)]} {
  utl::error FLW 1219 "flow/eco_m2_shapes.py wrote no shapes"
}
set tech [ord::get_db_tech]
set via12 [$tech findVia VIA12]
if {$via12 eq "NULL"} {
  utl::error FLW 1220 "no VIA12 in the technology"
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
puts "FUNCTIONAL ECO: $m2_count held M2 shapes around the new cells (nets whose pins change left out)"

proc pin_access {iterm} {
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
      default { utl::error FLW 1221 "[$cell getName] has orientation $orient" }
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

proc unreachable_pins {cell} {
  set pins {}
  foreach iterm [$cell getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    if {[pin_access $iterm] eq ""} { lappend pins [[$iterm getMTerm] getName] }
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
  if {[is_new $inst]} continue
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set pad [expr {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] ? $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) : 0}]
set_placement_padding -global -left $pad -right $pad
detailed_placement
set access_blockages {}
for {set round 1} {1} {incr round} {
  set unreachable {}
  foreach cell $new_cells {
    set pins [unreachable_pins $cell]
    if {[llength $pins]} {
      lappend unreachable $cell
      lassign [$cell getLocation] x y
      puts [format "FUNCTIONAL ECO: pin access, legalization %d: %s (%s) at %.3f %.3f um: %s" $round \
        [$cell getName] [[$cell getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [join $pins ", "]]
    }
  }
  if {![llength $unreachable]} {
    puts "FUNCTIONAL ECO: pin access: every signal pin of the [llength $new_cells] new cells has a free VIA12 place, and no cell's own M2 meets a held M2 shape, after legalization $round"
    break
  }
  if {$round == 5} {
    utl::error FLW 1222 "[llength $unreachable] new cells without pin access after $round legalizations"
  }
  foreach cell $unreachable {
    set box [$cell getBBox]
    lappend access_blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set held_new {}
  set unreachable_names [lmap cell $unreachable { $cell getName }]
  foreach cell $new_cells {
    if {[$cell getName] ni $unreachable_names} {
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

# Every release cell must stand where it stood; the largest move is
# printed, and any move at all stops the round.
set moved 0
set largest 0
set largest_name -
dict for {name entry} $places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  lassign $entry x y orient
  lassign [$inst getLocation] nx ny
  set distance [expr {abs($nx - $x) + abs($ny - $y)}]
  if {$distance > 0 || [$inst getOrient] ne $orient} { incr moved }
  if {$distance > $largest} {
    set largest $distance
    set largest_name $name
  }
}
puts [format "FUNCTIONAL ECO: largest move of a release cell %.3f um (%s), %d release cells moved or turned" \
  [ord::dbu_to_microns $largest] $largest_name $moved]
if {$moved} {
  utl::error FLW 1223 "$moved cells of the release moved in the legalization"
}
set out [open $stem\_places.txt w]
puts $out "# cell, master, x um, y um (written by flow/functional_eco.tcl)"
foreach cell $new_cells {
  lassign [$cell getLocation] x y
  puts $out [format "%s\t%s\t%.3f\t%.3f" [$cell getName] [[$cell getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $out
foreach cell $new_flops {
  lassign [$cell getLocation] x y
  puts [format "FUNCTIONAL ECO: %-48s at %7.2f %7.2f um" [$cell getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
global_connect

# SCAN
# Each new flop goes between the two flops of one chain on its own leaf
# whose hop it lengthens least; where no hop lies inside its leaf, the hop
# that it lengthens least in the chains. The chains are then cut again
# along the order of the tree walk that made them: a chain that ends in a
# leaf group continues into the chain that starts in it, and the chains
# are laid end to end in that order and cut into 16 of equal length (to one
# flop). Each chain keeps its ports; only the hops at the new cuts change.
set chains [lmap flops [trace_chains] { lmap flop $flops { $flop getName } }]
proc place_of {name} {
  global place_cache block
  if {![dict exists $place_cache $name]} {
    set inst [$block findInst $name]
    dict set place_cache $name [list {*}[$inst getLocation] [[[$inst findITerm CLK] getNet] getName]]
  }
  return [dict get $place_cache $name]
}
set place_cache {}

set inside_count 0
foreach flop $new_flops {
  set name [$flop getName]
  lassign [place_of $name] fx fy leaf
  set best ""
  set best_outside ""
  for {set chain 0} {$chain < 16} {incr chain} {
    set flops [lindex $chains $chain]
    for {set i 1} {$i < [llength $flops]} {incr i} {
      lassign [place_of [lindex $flops [expr {$i - 1}]]] ax ay aleaf
      lassign [place_of [lindex $flops $i]] bx by bleaf
      set cost [expr {abs($fx - $ax) + abs($fy - $ay) + abs($fx - $bx) + abs($fy - $by) - abs($ax - $bx) - abs($ay - $by)}]
      if {$aleaf eq $leaf && $bleaf eq $leaf} {
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $chain $i] }
      } elseif {$best_outside eq "" || $cost < [lindex $best_outside 0]} {
        set best_outside [list $cost $chain $i]
      }
    }
  }
  set inside [expr {$best ne ""}]
  if {$inside} {
    incr inside_count
  } else {
    set best $best_outside
  }
  lassign $best cost chain i
  set flops [lindex $chains $chain]
  puts [format "FUNCTIONAL ECO: %s goes into chain %d between %s and %s, %.1f um more wire, %s" $name $chain \
    [lindex $flops [expr {$i - 1}]] [lindex $flops $i] [ord::dbu_to_microns $cost] \
    [expr {$inside ? "inside its leaf group" : "OUTSIDE its leaf group"}]]
  lset chains $chain [linsert $flops $i $name]
  connect [$flop findITerm SE] [[[$block findInst [lindex $flops $i]] findITerm SE] getNet]
}
set lengths_inserted [lmap flops $chains { llength $flops }]
puts "FUNCTIONAL ECO: [llength $new_flops] new flops stitched, $inside_count inside their leaf group; chain lengths: $lengths_inserted"

# Order of the chains along the walk. A chain whose last flop shares its
# leaf with the first flop of another continues into it; the runs that
# this leaves are joined nearest end to nearest start.
set next_of {}
set has_pred {}
for {set a 0} {$a < 16} {incr a} {
  set last_leaf [lindex [place_of [lindex $chains $a end]] 2]
  for {set b 0} {$b < 16} {incr b} {
    if {$a == $b || [dict exists $has_pred $b]} continue
    if {[lindex [place_of [lindex $chains $b 0]] 2] eq $last_leaf} {
      dict set next_of $a $b
      dict set has_pred $b 1
      break
    }
  }
}
set runs {}
for {set a 0} {$a < 16} {incr a} {
  if {[dict exists $has_pred $a]} continue
  set run [list $a]
  while {[dict exists $next_of [lindex $run end]]} {
    lappend run [dict get $next_of [lindex $run end]]
  }
  lappend runs $run
}
if {[llength [concat {*}$runs]] != 16} {
  utl::error FLW 1224 "the chains' leaf links form a loop: $runs"
}
set order [lindex $runs 0]
set runs [lrange $runs 1 end]
while {[llength $runs]} {
  lassign [place_of [lindex $chains [lindex $order end] end]] x y
  set best 0
  set best_distance ""
  for {set i 0} {$i < [llength $runs]} {incr i} {
    lassign [place_of [lindex $chains [lindex $runs $i 0] 0]] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $i
      set best_distance $distance
    }
  }
  lappend order {*}[lindex $runs $best]
  set runs [lreplace $runs $best $best]
}
puts "FUNCTIONAL ECO: chains along the walk: $order"

# The longest chains take the odd flops.
set total [tcl::mathop::+ {*}$lengths_inserted]
set base [expr {$total / 16}]
set odd [expr {$total % 16}]
set target {}
foreach chain [lsort -integer -decreasing -indices $lengths_inserted] {
  dict set target $chain [expr {$base + ([dict size $target] < $odd)}]
}

# FUNCTIONAL_ECO_CUTS=0 keeps the cuts where they are, for a patch whose
# removals and additions fall evenly on the chains.
set keep_cuts [expr {[info exists ::env(FUNCTIONAL_ECO_CUTS)] && !$::env(FUNCTIONAL_ECO_CUTS)}]
if {$keep_cuts} {
  foreach chain $order { dict set target $chain [llength [lindex $chains $chain]] }
}
set walk {}
foreach chain $order { lappend walk {*}[lindex $chains $chain] }
set cut 0
foreach chain $order {
  set size [dict get $target $chain]
  lset chains $chain [lrange $walk $cut [expr {$cut + $size - 1}]]
  incr cut $size
}
set shifts {}
set flow 0
foreach chain [lrange $order 0 end-1] following [lrange $order 1 end] {
  incr flow [expr {[lindex $lengths_inserted $chain] - [dict get $target $chain]}]
  if {$flow} { lappend shifts [expr {$flow > 0 ? "$chain>$following $flow" : "$following>$chain [expr {-$flow}]"}] }
}
puts "FUNCTIONAL ECO: flops passed on at the cuts between chains: [expr {[llength $shifts] ? [join $shifts {, }] : {none}}]"
set old_chains [trace_chains]
set new_chains [lmap flops $chains { lmap name $flops { $block findInst $name } }]
set changes [restitch $old_chains $new_chains]
set traced [lmap flops [trace_chains] { lmap flop $flops { $flop getName } }]
if {$traced ne $chains} {
  utl::error FLW 1225 "the chains do not trace as stitched"
}
set lengths_after [lmap flops $traced { llength $flops }]
puts "FUNCTIONAL ECO: $changes scan inputs and chain ends stitched again"
puts "FUNCTIONAL ECO: chain lengths after: $lengths_after"
set out [open $stem\_chains.txt w]
puts $out "# chain, flops before the round, after the removal, after the new flops, after (written by flow/functional_eco.tcl)"
for {set chain 0} {$chain < 16} {incr chain} {
  puts $out "$chain [lindex $lengths_before $chain] [lindex $lengths_kept $chain] [lindex $lengths_inserted $chain] [lindex $lengths_after $chain]"
}
close $out
set spread [expr {[tcl::mathfunc::max {*}$lengths_after] - [tcl::mathfunc::min {*}$lengths_after]}]
if {$spread > 1} {
  utl::error FLW 1226 "chain lengths spread by $spread flops: $lengths_after"
}
puts "FUNCTIONAL ECO: chain lengths spread by $spread flop[expr {$spread == 1 ? "" : "s"}]"

# CLOCK ARRIVAL
# Sign-off holds every register on a port path within 5% of the period of
# the mean arrival at all registers, at each corner, midway between early
# and late: a new register on a port path is measured against that mean and
# against the mean of the port registers. Any other new register is
# measured, with the same limit, against the mean of its leaf's other
# registers, so that its leaf and place add no skew of their own. On a
# routed source the changed nets have no parasitics before they are routed,
# so a new register's own wire is not counted there; on placement estimates
# it is.
read_parasitics
sta::find_timing -full_update
proc arrival_ps {inst corner} {
  set vertex [lindex [[sta::find_pin "[$inst getName]/CLK"] vertices] 0]
  set values {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    set arrival ""
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) } [$path tag] -> name] && $name eq $corner} {
        set time [expr {[$path arrival] * 1e12}]
        if {$arrival eq "" || ($side eq "max" ? $time > $arrival : $time < $arrival)} { set arrival $time }
      }
    }
    $paths finish
    if {$arrival eq ""} { return "" }
    lappend values $arrival
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc mean_arrival {registers corner} {
  set sum 0.0
  set count 0
  foreach inst $registers {
    set arrival [arrival_ps $inst $corner]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$count ? $sum / $count : 0.0}]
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

set all_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && ![is_new $inst]} { lappend all_registers $inst }
}
set period [get_property [get_clocks clk] period]
set limit [expr {0.05 * $period}]
set registers {}
set on_port_path {}
foreach inst [port_registers] {
  if {[is_new $inst]} {
    dict set on_port_path [$inst getName] 1
  } else {
    lappend registers $inst
  }
}
set arrival_faults 0
puts [format "FUNCTIONAL ECO: clock arrival, ps (limit %.1f ps, 5%% of %.0f ps); %d registers, %d port registers; %d new registers on port paths" \
  $limit $period [llength $all_registers] [llength $registers] [dict size $on_port_path]]
foreach corner {slow typical fast} {
  set mean [mean_arrival $all_registers $corner]
  set port_mean [mean_arrival $registers $corner]
  set leaf_range {}
  foreach flop $new_flops {
    set arrival [arrival_ps $flop $corner]
    if {$arrival eq ""} {
      utl::error FLW 1227 "no clock arrival at [$flop getName] at $corner"
    }
    set leaf_name [dict get $leaf_of [$flop getName]]
    if {![dict exists $leaf_range $leaf_name]} {
      set others {}
      foreach iterm [[$block findNet $leaf_name] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ![is_new $inst] && [string match SDFH* [[$inst getMaster] getName]]} {
          lappend others [arrival_ps $inst $corner]
        }
      }
      dict set leaf_range $leaf_name [list [tcl::mathfunc::min {*}$others] [tcl::mathfunc::max {*}$others] \
        [expr {[tcl::mathop::+ {*}$others] / double([llength $others])}]]
    }
    lassign [dict get $leaf_range $leaf_name] low high leaf_mean
    if {[dict exists $on_port_path [$flop getName]]} {
      set ok [expr {abs($arrival - $mean) <= $limit && abs($arrival - $port_mean) <= $limit}]
      set against [format "port path: mean of all registers %6.1f (%+.1f), of port registers %6.1f (%+.1f)" \
        $mean [expr {$arrival - $mean}] $port_mean [expr {$arrival - $port_mean}]]
    } else {
      set ok [expr {abs($arrival - $leaf_mean) <= $limit}]
      set against [format "mean of its leaf's others %6.1f (%+.1f)" $leaf_mean [expr {$arrival - $leaf_mean}]]
    }
    if {!$ok} { incr arrival_faults }
    puts [format "FUNCTIONAL ECO:   %-7s %-48s %6.1f, %s, leaf's others %.1f to %.1f %s" \
      $corner [$flop getName] $arrival $against $low $high [expr {$ok ? "" : "OUTSIDE"}]]
  }
}
if {$arrival_faults} {
  utl::error FLW 1228 "$arrival_faults clock arrivals of new registers outside $limit ps of their mean"
}
report_worst_slack -max
report_worst_slack -min

# LISTS
# Cells added and removed and the scan inputs rewired, for the netlist
# comparison with the source (scripts/eco_netlist_check.py). A pin that was
# stitched twice (at the removal and at the cuts) is listed once, from the
# source's net to its last; one that came back to its net is not listed.
set pin_changes {}
foreach entry $rewired {
  lassign $entry cell pin before after
  set key [list $cell $pin]
  if {[dict exists $pin_changes $key]} { set before [lindex [dict get $pin_changes $key] 0] }
  dict set pin_changes $key [list $before $after]
}
set rewired {}
dict for {key nets} $pin_changes {
  if {[lindex $nets 0] ne [lindex $nets 1]} { lappend rewired [concat $key $nets] }
}
set added [lmap cell $new_cells { list [$cell getName] [[$cell getMaster] getName] }]
foreach {file title entries} [list \
    $stem\_added.txt "cell, master" $added \
    $stem\_removed.txt "cell, master" $removed \
    $stem\_scan.txt "cell, pin, net before (- for a new cell), net after" $rewired] {
  set out [open $file w]
  puts $out "# $title (written by flow/functional_eco.tcl)"
  foreach entry $entries {
    puts $out [join $entry "\t"]
  }
  close $out
}

# WIRES
# Every net whose pins changed loses its wire and is routed by
# flow/eco_route.py with every other wire held.
set patched {}
set rules {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend rules $name
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend patched $name
}
puts "FUNCTIONAL ECO: [llength $patched] nets to route"
foreach {list file} [list $patched $stem\_patch_nets.txt {} $stem\_restore_nets.txt] {
  set out [open $file w]
  puts $out [join $list "\n"]
  close $out
}
puts "FUNCTIONAL ECO: [llength $added] cells added, [llength $removed] removed, [llength $rewired] scan inputs rewired, [llength $patched] nets to route, [expr {[clock seconds] - $started}] s"
write_db $stem\_patch.odb
set report_only [expr {[info exists ::env(ECO_REPORT_ONLY)] && $::env(ECO_REPORT_ONLY)}]
if {[llength $rules]} {
  set message "[llength $rules] changed nets have a non-default rule, which flow/eco_route.py does not copy: [join [lrange $rules 0 4] {, }]"
  if {!$report_only} {
    utl::error FLW 1229 $message
  }
  puts "FUNCTIONAL ECO: $message"
}
if {$report_only} {
  exit
}
set ::env(ECO_PATCH_ODB) $stem\_patch.odb
set ::env(ECO_PATCH_DEF) $stem\_patch.def
set ::env(ECO_PATCH_NETS) $stem\_patch_nets.txt
set ::env(ECO_RESTORE_NETS) $stem\_restore_nets.txt
set ::env(ECO_PATCH_OUT) $stem.odb
set ::env(ECO_ROUTE_THREADS) $::env(NUM_CORES)
file delete $stem.odb
exec openroad -python -exit flow/eco_route.py >@ stdout 2>@ stderr
if {![file exists $stem.odb]} {
  utl::error FLW 1230 "flow/eco_route.py wrote no database"
}
write_sdc -no_timestamp $stem.sdc
puts "FUNCTIONAL ECO: wrote $stem.odb"
