# Damages a copy of the placed design in four ways that check_floorplan.tcl
# must report: a bank turned the wrong way, a west pin moved to the north
# edge, a scan chain cut and a signal wire on M8.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

set bank [$block findInst {g_bank\[3\].u_bank.u_sram}]
set left [[$bank getBBox] xMin]
$bank setPlacementStatus PLACED
$bank setOrient R0
lassign [$bank getLocation] x y
$bank setLocation [expr {$x + $left - [[$bank getBBox] xMin]}] $y
$bank setPlacementStatus FIRM

set die [$block getDieArea]
place_pin -pin_name {unit_data[0]} -layer M5 \
  -location [list [ord::dbu_to_microns [expr {[$die xMin] + [$die dx] / 3}]] [ord::dbu_to_microns [$die yMax]]] \
  -pin_size {0.024 0.5} -force_to_die_boundary

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

set net [$block findNet {unit_data[1]}]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[[$block getDataBase] getTech] findLayer M8] ROUTED
$encoder addPoint [expr {[$die xMin] + [$die dx] / 4}] [expr {[$die yMin] + [$die dy] / 2}]
$encoder addPoint [expr {[$die xMin] + [$die dx] / 2}] [expr {[$die yMin] + [$die dy] / 2}]
$encoder end

write_db $::env(BAD_ODB)
