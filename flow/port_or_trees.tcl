# OR TREES AT THE PORTS
# Sourced by flow/eco.tcl where ECO_PORT_OR_TREES is 1, before its repair.
#
# Every port is registered within three levels of logic, buffers aside
# (scripts/check_floorplan.tcl, port_registered). Synthesis reduces the 44
# reserved descriptor pins of release 1.2 (desc_data 20 to 63) to
# boundary_reserved in a chain of OR4 and OR5 gates up to five levels deep,
# which puts 12 of them past the third level (run r24). Release 1.1's
# functional ECO rebuilt the same reduction balanced (flow/eco11_cones.py);
# this round does it on a routed database.
#
# A tree is a set of OR gates, with the buffers between them, in which every
# inner net has one load and no port. Its leaves are the nets that enter it.
# A tree whose leaves are all input ports behind buffers only, and which is
# deeper than its leaf count needs at five inputs a gate, is rebuilt as a
# balanced tree of OR2 to OR5 gates, of the flavour of its old root, that
# computes the same OR of the same leaves and drives the old root's output
# net. Leaves are grouped in the order of their drivers along the edge, and
# each new gate is set at the centre of what drives it, for the legalizer
# to place. Old gates, buffers and inner nets are removed.
#
# port_or_trees returns the names of the nets that it created; the cells it
# adds and removes are noted with note_change.

proc por_master {inst} { return [[$inst getMaster] getName] }
proc por_or_gate {inst} { return [regexp {^OR[2-5]x[0-9]+_ASAP7_75t_(R|L|SL)$} [por_master $inst]] }
proc por_buffer {inst} { return [regexp {^(BUF|HB)} [por_master $inst]] }

proc por_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc por_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}

proc por_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return "NULL"
}

proc por_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return "NULL"
}

# 1 if the net is an input port's, behind buffers only.
proc por_from_port {net} {
  for {set hop 0} {$hop < 16} {incr hop} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return 1 }
    }
    set driver [por_driver $net]
    if {$driver eq "" || ![por_buffer [$driver getInst]]} { return 0 }
    set net [por_input [$driver getInst]]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

# The OR gate that a net feeds through single-load buffers as an inner net
# of a tree, with the buffers passed, or {}.
proc por_inner {net} {
  set passed {}
  for {set hop 0} {$hop < 16} {incr hop} {
    if {[llength [$net getBTerms]] || [por_loads $net] != 1} { return {} }
    set driver [por_driver $net]
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    if {[por_or_gate $inst]} { return [list $inst $passed] }
    if {![por_buffer $inst]} { return {} }
    lappend passed $inst
    set net [por_input $inst]
    if {$net eq "NULL"} { return {} }
  }
  return {}
}

# {leaves depth gates nets} of the tree whose root is the OR gate given.
proc por_tree {gate} {
  set leaves {}
  set depth 0
  set gates [list $gate]
  set nets {}
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set inner [por_inner $net]
    if {![llength $inner]} {
      lappend leaves $net
      continue
    }
    lassign $inner below passed
    lassign [por_tree $below] more down under under_nets
    set leaves [concat $leaves $more]
    set depth [expr {max($depth, $down)}]
    set gates [concat $gates $passed $under]
    lappend nets $net
    foreach buffer $passed { lappend nets [por_input $buffer] }
    set nets [concat $nets $under_nets]
  }
  return [list $leaves [expr {$depth + 1}] $gates [lsort -unique $nets]]
}

proc por_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_or_trees {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set created {}
  set serial 0
  # Roots first: the cells of a rebuilt tree are removed.
  set roots {}
  foreach gate [$block getInsts] {
    if {![por_or_gate $gate]} continue
    set output [[$gate findITerm Y] getNet]
    if {$output eq "NULL"} continue
    # A gate that feeds another OR gate, through single-load buffers, is
    # inside a larger tree and taken with its root.
    set root 1
    set net $output
    for {set hop 0} {$hop < 16} {incr hop} {
      if {[llength [$net getBTerms]] || [por_loads $net] != 1} break
      set load ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { set load [$iterm getInst] }
      }
      if {$load eq ""} break
      if {[por_or_gate $load]} {
        set root 0
        break
      }
      if {![por_buffer $load]} break
      set net [por_output $load]
      if {$net eq "NULL"} break
    }
    if {$root} { lappend roots [$gate getName] }
  }
  set inside 0
  foreach root_name $roots {
    set gate [$block findInst $root_name]
    set output [[$gate findITerm Y] getNet]
    lassign [por_tree $gate] leaves depth gates nets
    set levels 1
    while {pow(5, $levels) < [llength $leaves]} { incr levels }
    if {$depth <= $levels} continue
    set from_ports 1
    foreach leaf $leaves {
      if {![por_from_port $leaf]} { set from_ports 0 }
    }
    if {!$from_ports} {
      incr inside
      continue
    }
    regexp {_(R|L|SL)$} [por_master $gate] -> flavour

    # The leaves in the order of their drivers along the edge.
    set ordered {}
    foreach leaf $leaves {
      set driver [por_driver $leaf]
      lassign {0 0} x y
      if {$driver ne ""} { lassign [por_centre [$driver getInst]] x y }
      lappend ordered [list $leaf $x $y]
    }
    set level [lmap entry [lsort -integer -index 2 [lsort -integer -index 1 $ordered]] { lindex $entry 0 }]

    # The old tree goes; its output net stays for the new root.
    foreach inst $gates {
      note_change [$inst getName] [por_master $inst] {} "OR tree into [$output getName] rebuilt"
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
      }
      odb::dbInst_destroy $inst
    }
    foreach net $nets {
      odb::dbNet_destroy $net
    }

    set added 0
    while {[llength $level] > 1} {
      set groups [expr {([llength $level] + 4) / 5}]
      set size [expr {[llength $level] / $groups}]
      set extra [expr {[llength $level] % $groups}]
      set following {}
      set start 0
      for {set group 0} {$group < $groups} {incr group} {
        set count [expr {$size + ($group < $extra)}]
        set part [lrange $level $start [expr {$start + $count - 1}]]
        incr start $count
        if {[llength $part] == 1} {
          lappend following [lindex $part 0]
          continue
        }
        set master [dict get {2 OR2x2 3 OR3x1 4 OR4x1 5 OR5x1} [llength $part]]_ASAP7_75t_$flavour
        set name "eco_or_[incr serial]"
        set cell [odb::dbInst_create $block [$db findMaster $master] $name]
        if {$cell eq "NULL"} {
          utl::error FLW 20 "cannot create $name ($master)"
        }
        set xs {}
        set ys {}
        foreach pin {A B C D E} net $part {
          if {$net eq ""} break
          [$cell findITerm $pin] connect $net
          set driver [por_driver $net]
          if {$driver ne ""} {
            lassign [por_centre [$driver getInst]] x y
            lappend xs $x
            lappend ys $y
          }
        }
        if {$groups == 1} {
          set out $output
        } else {
          set out [odb::dbNet_create $block "${name}_net"]
          $out setSigType SIGNAL
          lappend created [$out getName]
        }
        [$cell findITerm Y] connect $out
        $cell setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
          [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $cell setPlacementStatus PLACED
        note_change $name {} $master "OR tree into [$output getName] rebuilt"
        incr added
        lappend following $out
      }
      set level $following
    }
    puts "ECO: the OR tree of [llength $leaves] port leaves into [$output getName] (root $root_name) rebuilt from\
      $depth levels to $levels: [llength $gates] cells removed, $added OR gates added"
  }
  puts "ECO: [llength $roots] OR trees, $inside deeper than they need with leaves that are no ports, left as they are"
  return $created
}
