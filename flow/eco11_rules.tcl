# Registers, clock gates, macros and output ports that a net reaches
# through logic alone.
proc reached {net} {
  set registers {}
  set ports {}
  set seen {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
        lappend registers [$inst getName]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend frontier [$output getNet] }
      }
    }
  }
  return [list [lsort -unique $registers] [lsort -unique $ports]]
}

# The interface's rules: no input reaches an output through logic alone,
# and the pins that the release read by nothing (newly_read) reach no
# register but the new ones (new_names).
proc interface_faults {newly_read new_names} {
  set faults {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
    lassign [reached [$bterm getNet]] registers ports
    if {[llength $ports]} {
      lappend faults "[$bterm getName] reaches the outputs [join $ports {, }] through logic alone"
    }
    if {[$bterm getName] in $newly_read} {
      set others [lmap name $registers { expr {$name in $new_names ? [continue] : $name} }]
      if {[llength $others]} {
        lappend faults "[$bterm getName] reaches registers of the release: [join [lrange $others 0 4] {, }]"
      }
    }
  }
  return $faults
}
