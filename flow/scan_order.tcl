# SCAN ORDER
# The chains are stitched again along the built tree. A depth-first walk
# lists the leaf groups with siblings in turn, each group's flops in a row,
# and the list is cut into 16 chains of equal count. A hop then leaves a leaf
# group only where the walk does, mostly to a sibling that shares all of the
# tree but its last buffer.
set block [ord::get_db_block]

proc clock_loads {net} {
  set flops {}
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "CLK"} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|INV|ICG)} $master] && $pin in {A CLK}} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend children [$output getNet] }
      }
    }
  }
  return [list $flops $children]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc net_place {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return {0 0} }
  return [[$driver getInst] getLocation]
}

# Depth-first walk; at each net the nearest unvisited child comes next.
proc walk {net cursor_name groups_name} {
  upvar $cursor_name cursor $groups_name groups
  lassign [clock_loads $net] flops children
  if {[llength $flops]} {
    set ordered {}
    while {[llength $flops]} {
      set best 0
      set best_distance ""
      for {set i 0} {$i < [llength $flops]} {incr i} {
        set d [distance $cursor [[lindex $flops $i] getLocation]]
        if {$best_distance eq "" || $d < $best_distance} {
          set best $i
          set best_distance $d
        }
      }
      set flop [lindex $flops $best]
      set flops [lreplace $flops $best $best]
      lappend ordered $flop
      set cursor [$flop getLocation]
    }
    lappend groups [list [$net getName] $ordered]
  }
  while {[llength $children]} {
    set best 0
    set best_distance ""
    for {set i 0} {$i < [llength $children]} {incr i} {
      set d [distance $cursor [net_place [lindex $children $i]]]
      if {$best_distance eq "" || $d < $best_distance} {
        set best $i
        set best_distance $d
      }
    }
    set child [lindex $children $best]
    set children [lreplace $children $best $best]
    walk $child cursor groups
  }
}

set root [[$block findBTerm clk] getNet]
set cursor [net_place $root]
set groups {}
walk $root cursor groups

set sequence {}
set group_of {}
foreach group $groups {
  lassign $group name flops
  foreach flop $flops {
    lappend sequence $flop
    dict set group_of [$flop getName] $name
  }
}
set total [llength $sequence]
set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr flop_count }
}
if {$total != $flop_count} {
  utl::error FLW 930 "the tree walk reached $total of $flop_count scan flops"
}

# RESTITCH
# Every scan input is freed first; each chain then runs from its scan_in net
# to the input of its scan_out buffer.
foreach inst $sequence {
  set si [$inst findITerm SI]
  if {[$si getNet] ne "NULL"} { $si disconnect }
}

set chains 16
set segments {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set flops [lrange $sequence $first $last]
  set x 0.0
  foreach flop $flops { set x [expr {$x + [lindex [$flop getLocation] 0]}] }
  lappend segments [list [expr {$x / [llength $flops]}] $flops]
}

# Segments go to the port pairs in the order of their mean x, since the
# scan pins run west to east along the south edge.
set ports {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  lappend ports [list $chain [$box xMin]]
}
set ports [lsort -real -index 1 $ports]
set segments [lsort -real -index 0 $segments]

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set crossings 0
for {set i 0} {$i < $chains} {incr i} {
  set chain [lindex $ports $i 0]
  set flops [lindex $segments $i 1]
  set net [scan_port_net "scan_in\[$chain\]"]
  set previous ""
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [flop_output $flop]
    if {$previous ne "" && [dict get $group_of [$previous getName]] ne [dict get $group_of [$flop getName]]} {
      incr crossings
    }
    set previous $flop
  }

  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$port_net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 931 "scan_out\[$chain\] has no buffer ahead of its port"
  }
  # The buffer moves next to the chain's last flop, so that the wire to the
  # south pin hangs on the buffer and not on the flop's functional net.
  set load [[$driver getInst] findITerm A]
  $load disconnect
  $load connect $net
  [$driver getInst] setLocation {*}[[lindex $flops end] getLocation]
  [$driver getInst] setPlacementStatus PLACED
  puts $chain_file "$chain [llength $flops] [lmap flop $flops { $flop getName }]"
}
close $chain_file

# Nets that only the old order used.
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal] && [string match *_scan [$net getName]]} {
    [lindex $iterms 0] disconnect
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "Scan: $total flops in [llength $groups] leaf groups, $chains chains, $crossings hops between groups, $removed unused nets removed"
