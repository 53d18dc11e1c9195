proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return NULL
}

# Nets from a leaf up to the clock port, the leaf first.
proc tree_path {net} {
  set path [list $net]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set input [clock_input [$driver getInst]]
    if {$input eq "NULL"} break
    set net [$input getNet]
    lappend path $net
  }
  return $path
}

# Flops within three levels of logic ahead of a bank's inputs.
proc request_registers {sram} {
  set frontier {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend frontier [list [$iterm getNet] 0]
    }
  }
  set seen {}
  set found {}
  while {[llength $frontier]} {
    lassign [lindex $frontier 0] net depth
    set frontier [lrange $frontier 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
      continue
    }
    if {$depth >= 3} continue
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        lappend frontier [list [$other getNet] [expr {$depth + 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

# Late arrival of the rising clock at a pin, in ps, at one corner or at the
# latest of all where the corner is empty.
proc clock_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set arrival ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) } [$path tag] -> name] && ($corner eq "" || $name eq $corner)} {
      set time [expr {[$path arrival] * 1e12}]
      if {$arrival eq "" || $time > $arrival} { set arrival $time }
    }
  }
  $paths finish
  return $arrival
}
