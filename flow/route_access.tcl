# DETAILED ROUTING ON A ROUTED BLOCK
# The router can stop at pin access (DRT-1231) on pins whose own or whose
# neighbours' old wires block every access point. Those nets lose their
# wires and the route is run again, at most three times.
proc unreachable_nets {log} {
  set block [ord::get_db_block]
  set nets {}
  foreach line [split $log "\n"] {
    if {![string match -nocase "*access point*" $line]} continue
    foreach word [regexp -all -inline {[^\s()]+/[^\s()]+} $line] {
      set iterm [$block findITerm [string trimright $word .]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  return [dict values $nets]
}

proc route_with_access {route_args} {
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -variable ::route_log [list detailed_route {*}$route_args]} error]} break
    set nets [unreachable_nets $::route_log]
    if {$attempt == 3 || ![string match "*DRT-1231*" $error] || ![llength $nets]} {
      utl::error FLW 1 "detailed route failed on attempt $attempt: $error"
    }
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "ROUTE: [llength $nets] nets with pins left without access lose their wires, route again"
  }
}
