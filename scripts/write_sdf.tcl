source scripts/slow_corner.tcl

# A placed database has placement estimates only. Its SDF serves to try the
# delay run before there is a route, and is written only when asked for.
if {!$routed && ![file exists $spef] && !([info exists ::env(LATENCY_SDF_ESTIMATE)] && $::env(LATENCY_SDF_ESTIMATE))} {
  puts "FAIL sdf: $database is not routed"
  exit 1
}

# SDF AND NETLIST
# The netlist is written from the same database, so that every instance of
# the SDF is in it.
set sdf $::env(LATENCY_SDF)
file mkdir [file dirname $sdf]
write_sdf -divider / -no_timestamp $sdf
write_verilog [file rootname $sdf].v
set source [open [file rootname $sdf].txt w]
puts $source "$database at the $corner corner, clocks [expr {$tree_built ? "propagated" : "ideal"}], parasitics $parasitics"
close $source
puts "SDF $sdf and netlist [file rootname $sdf].v from $database, parasitics $parasitics"
