set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set enable_net [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} { lappend flops $inst }
}

# Each flop is rebuilt as SDFHx1 under its own name, because odb's
# swapMaster refuses a master with more pins. SI stays open until the chains
# are stitched after global placement.
foreach inst $flops {
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $enable_net
}
puts "Scan: [llength $flops] flops replaced by SDFHx1"
