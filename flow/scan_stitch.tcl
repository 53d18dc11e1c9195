set block [ord::get_db_block]

source flow/scan_nets.tcl

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 1 $flops]

# CHAINS
# The flops are cut into 16 groups of equal count from west to east. Each
# chain climbs the western half of its group and comes back down the eastern
# half, so it starts and ends at the south edge beside its pins. SDFHx1 has
# only QN, so every stage inverts.
set chains 16
set total [llength $flops]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set group [lrange $flops $first $last]
  set half [expr {[llength $group] / 2}]
  set up [lsort -integer -index 2 [lrange $group 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $group $half end]]

  set net [scan_port_net "scan_in\[$chain\]"]
  set order {}
  foreach entry [concat $up $down] {
    set flop [lindex $entry 0]
    [$flop findITerm SI] connect $net
    set net [flop_output $flop]
    lappend order [$flop getName]
  }
  drive_scan_out "scan_out\[$chain\]" $net
  puts $chain_file "$chain [llength $order] $order"
}
close $chain_file
puts "Scan: $total flops in $chains chains of [expr {$total / $chains}] to [expr {($total + $chains - 1) / $chains}]"
