set corner $::env(VIEW_CORNER)

# CLOCK GATES
# Beside its plain CLK to GCLK arc, each ICG cell has a falling arc under the
# condition ENA + !ENA * SE. With SE held at 1 (shift), the timer finds that
# condition always true and disables the plain arc, the only one that passes
# a rising edge, so every flop behind a gate would lose its clock. The
# libraries with clock gates are read from copies without that condition, as
# sign-off reads them, and a gate without the condition stops the session.
proc read_library {lib} {
  set channel [open $lib]
  if {[file extension $lib] eq ".gz"} { zlib push gunzip $channel }
  set text [read $channel]
  close $channel
  set gates [regexp -all {clock_gating_integrated_cell :} $text]
  if {!$gates} {
    read_liberty $lib
    return
  }
  set removed [regsub -all {(related_pin : "CLK";\s+sdf_cond : "[^"]*";\s+timing_sense : positive_unate;\s+timing_type : combinational_fall;\s+)when : "\(ENA\) \+ \(!ENA \* SE\)";} \
    $text {\1} text]
  if {$removed != $gates} {
    utl::error FLW 941 "$lib has $gates clock gates, and $removed of them the conditional CLK to GCLK arc"
  }
  set copy [file tempfile path view_gates.lib]
  puts -nonewline $copy $text
  close $copy
  read_liberty $path
  file delete $path
}

# ONE CORNER
# With two corners in one session, the fast view takes the slow corner's
# clock-to-output and hides hold misses at the top.
suppress_message STA 1212
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_library $lib
}
read_db $::env(VIEW_ODB)

# PARASITICS
# VIEW_PLACEMENT_ESTIMATE=1 times a database without detailed wires on
# placement estimates, so that the scripts can be tried before the route.
# Nothing written that way is a view to hand off.
set estimated [expr {$::env(VIEW_PLACEMENT_ESTIMATE) eq "1"}]
if {$estimated} {
  puts "VIEW PLACEMENT ESTIMATE: $::env(VIEW_ODB) is timed at $corner on wires estimated from placement, not on extracted parasitics"
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set parasitics "estimated from placement (VIEW_PLACEMENT_ESTIMATE=1)"
} else {
  set parasitics "extracted, $::env(VIEW_SPEF)"
}

proc read_parasitics {} {
  if {$::estimated} {
    estimate_parasitics -placement
  } else {
    read_spef $::env(VIEW_SPEF)
  }
}

# A release whose constraints differ from those in constraints/ names its
# own files in VIEW_SDC_MAP, pairs of a file in constraints/ and the file
# that stands for it (the 1.12 GHz grade's, written by make fast-design).
proc constraint_file {sdc} {
  if {[info exists ::env(VIEW_SDC_MAP)] && [dict exists $::env(VIEW_SDC_MAP) $sdc]} {
    return [dict get $::env(VIEW_SDC_MAP) $sdc]
  }
  return $sdc
}

# The SDC picks the register that the port budgets count from by its clock
# arrival, so the parasitics are read ahead of it. They are read once more
# after it, because a load that the SDC sets is timed wrongly until then.
proc read_constraints {sdc} {
  read_parasitics
  set ::clock_tree_built 1
  read_sdc [constraint_file $sdc]
  set_propagated_clock [all_clocks]
  read_parasitics
}
