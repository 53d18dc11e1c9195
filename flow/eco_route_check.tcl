# THE ECO ROUTE IN THE WHOLE DATABASE
#
# Run by flow/eco_route.py on the patched database with the routed wires
# copied in (ECO_CHECK_ODB). The router's own rule checker looks at each box
# of ECO_CHECK_BOXES (name and four coordinates in database units, around one
# routed net), where every net is an ordinary routed net again, and writes
# one report a box, ECO_CHECK_REPORT_name.rpt. In the scratch design the
# held wires are special wires, and there the router kept its spacing to
# them but not the corner spacing (run r14_eco: four M3 corner-spacing
# faults found by sign-off, none by the router).
read_db $::env(ECO_CHECK_ODB)
foreach {name box} $::env(ECO_CHECK_BOXES) {
  drt::check_drc -box $box -output_file $::env(ECO_CHECK_REPORT)_$name.rpt -marker_name eco_$name
  if {![file exists $::env(ECO_CHECK_REPORT)_$name.rpt]} {
    utl::error FLW 3 "the rule check of box $name wrote no report"
  }
  puts "ECO CHECK: box $name checked"
}
puts "ECO CHECK: DONE"
