set database $::env(CHECK_ODB)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/ccp_func.sdc"}]
if {![file exists $database]} {
  puts "FAIL no database: $database is not built"
  exit 1
}

# VIEWS
# The cell libraries load with many STA-1212 warnings about their own
# tables, which say nothing about the design.
suppress_message STA 1212
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [lsort [glob $libraries/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner}_nldm_2*.lib*]] {
  read_liberty $lib
}
read_liberty $libraries/fakeram7_256x32.lib
read_db $database
set block [ord::get_db_block]
read_sdc $sdc

# CLOCK TREE
set tree_built 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    set tree_built 1
    break
  }
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
# A routed database is extracted, or read from the flow's SPEF where there
# is one; a placed one gets the platform's wire estimate, with clock wires
# on M5 as the flow's tree stage estimates them.
set spef [file rootname $database].spef
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "read from $spef"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  file mkdir build/checks
  write_spef build/checks/extracted.spef
  read_spef build/checks/extracted.spef
  set parasitics "extracted from the routed wires"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "database $database, $sdc, $corner corner, clocks [expr {$tree_built ? "propagated" : "ideal"}], parasitics $parasitics"
