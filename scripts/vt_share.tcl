set design $::env(CHECK_DESIGN)
if {![file exists $design]} {
  puts "FAIL no design: $design is not built"
  exit 1
}

# DESIGN
# A netlist is linked against the kit's LEFs, a database is read as it is.
# Without Liberty every master draws an ORD-2011 warning.
suppress_message ORD 2011
if {[file extension $design] eq ".v"} {
  set lefs $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lefs/asap7_tech_1x_201209.lef
  foreach lef [glob $lefs/asap7sc7p5t_28_{L,R,SL}_1x_*.lef] {
    read_lef $lef
  }
  read_lef $lefs/fakeram7_256x32.lef
  read_verilog $design
  link_design ccp
} else {
  read_db $design
}

# COUNT
# Every standard cell counts: logic, flops, clock gates, tie cells and
# buffers, clock and hold buffers among them. Taps, fill and decaps are
# counted apart, and macros have no flavour.
set flavours {SL L R}
foreach flavour [concat $flavours physical macro other] {
  set count($flavour) 0
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    incr count(macro)
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr count(physical)
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    incr count($flavour)
  } else {
    incr count(other)
  }
}
set cells [expr {$count(SL) + $count(L) + $count(R)}]
if {$cells == 0} {
  puts "FAIL slvt share: $design has no standard cells"
  exit 1
}

# REPORT
set names {SL SLVT L LVT R RVT}
foreach flavour $flavours {
  puts [format "%-5s %7d  %5.1f%%" [dict get $names $flavour] $count($flavour) [expr {100.0 * $count($flavour) / $cells}]]
}
puts [format "%-5s %7d  of %s" all $cells $design]
puts "apart: $count(physical) taps, fill and decaps, $count(macro) macros, $count(other) cells of no flavour"
set share [expr {100.0 * $count(SL) / $cells}]
if {$share > 35.0 || $count(other)} {
  puts [format "FAIL slvt share: %.1f%% of %d cells, limit 35%%%s" $share $cells \
    [expr {$count(other) ? ", and $count(other) cells of no flavour" : ""}]]
  exit 1
}
puts [format "PASS slvt share: %.1f%% of %d cells, limit 35%%" $share $cells]
