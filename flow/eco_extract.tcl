# THE ECO ROUND'S EXTRACTION, IN A SESSION OF ITS OWN
#
# Run by flow/eco.tcl on the round's source database (ECO_SOURCE); writes
# ECO_EXTRACT_SPEF with the platform's rules, or nothing for a database
# without detailed wires. The extractor rewrites every wire of the database
# it extracts, in its own order and without the router's patches (the RECT
# ops, metal for minimum area at vias): a round that extracted in its own
# session handed on 98,019 re-encoded wires and none of the block's 180,672
# patches (runs/r14_eco.rst, attempt 6). Here it works on a copy that
# nobody writes. The slow corner's libraries give the SPEF its units.
suppress_message STA 1212
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_SOURCE)
set wired 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
if {$wired == 0} {
  puts "ECO EXTRACT: no net of $::env(ECO_SOURCE) has a detailed wire; nothing extracted"
  exit 0
}
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
file delete $::env(DESIGN_NAME).totCap
puts "ECO EXTRACT: $wired nets with wires extracted to $::env(ECO_EXTRACT_SPEF)"
