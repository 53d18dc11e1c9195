set database $::env(WORST_ODB)
set spef $::env(WORST_SPEF)
set sdc [expr {[info exists ::env(WORST_SDC)] ? $::env(WORST_SDC) : "constraints/ccp_func.sdc"}]
set corner [expr {[info exists ::env(WORST_CORNER)] ? $::env(WORST_CORNER) : "SS"}]
set count [expr {[info exists ::env(WORST_COUNT)] ? $::env(WORST_COUNT) : 20}]
set clock_paths [expr {[info exists ::env(WORST_CLOCK_PATHS)] ? $::env(WORST_CLOCK_PATHS) : 0}]
set period [expr {[info exists ::env(WORST_PERIOD)] ? $::env(WORST_PERIOD) : ""}]
set path_report [expr {[info exists ::env(WORST_REPORT)] ? $::env(WORST_REPORT) : ""}]
foreach file [list $database $spef $sdc] {
  if {![file exists $file]} {
    puts "FAIL worst endpoints: no file $file"
    exit 1
  }
}

# VIEWS
# The corner's libraries in the order in which sign-off reads them.
suppress_message STA 1212
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    # The kit's later FF view of the RVT simple gates (250407) is not the one
    # that sign-off reads.
    set found [lsearch -all -inline -not [glob -nocomplain $kit/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*] *_250407.*]
    if {[llength $found] != 1} {
      puts "FAIL worst endpoints: [llength $found] libraries of $group $flavour $corner in $kit"
      exit 1
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $kit/fakeram7_256x32.lib
read_db $database

# PARASITICS AND CONSTRAINTS
# The parasitics come first, because the port delays count from the
# register nearest the mean clock arrival on the extracted tree. The timer
# keeps each net's reduced model from that query, which a later set_load
# does not reach, so the parasitics are read again after the constraints.
read_spef $spef
if {$period ne ""} {
  set file [open $sdc]
  set text [read $file]
  close $file
  if {[regsub -all {(create_clock [^\n]*-period )[0-9.]+} $text "\\1$period" text] != 1} {
    puts "FAIL worst endpoints: no single create_clock -period in $sdc"
    exit 1
  }
  set folder [expr {[info exists ::env(WORST_DIR)] ? $::env(WORST_DIR) : "build/timing"}]
  file mkdir $folder
  set sdc_copy $folder/[file rootname [file tail $sdc]]_$period.sdc
  set file [open $sdc_copy w]
  puts -nonewline $file $text
  close $file
  set sdc $sdc_copy
}
set clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

# Every driven net must have its parasitics. The tree's dummy loads drive
# no net and are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set unconnected 0
set bare {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && ![$pin is_top_level_port] && [[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
    incr unconnected
    continue
  }
  lappend bare $name
}
if {[llength $bare]} {
  puts "FAIL worst endpoints: [llength $bare] drivers without parasitics, first [lindex $bare 0]"
  exit 1
}

# UNITS
# A register's unit is its top-level instance, a port's its interface
# prefix (desc_, pred_, reg_ and so on).
proc unit {pin} {
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    regexp {^[a-z]+_} $name name
    return "$name*"
  }
  regexp {^[^./$\[\\]+} $name name
  return $name
}

proc ps {seconds} {
  return [format %+.2f [expr {$seconds * 1e12}]]
}

# ENDPOINTS
set ends [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack]
if {![llength $ends]} {
  puts "FAIL worst endpoints: no constrained setup endpoint"
  exit 1
}
set clock [lindex [all_clocks] 0]
puts "database $database"
puts "parasitics $spef, every driven net annotated ($unconnected unconnected outputs left out)"
puts "constraints $sdc, corner $corner"
puts "clock [get_name $clock] period [format %.1f [expr {[get_property $clock period]}]] ps, [llength $ends] setup endpoints"
puts "worst setup slack [ps [[lindex $ends 0] slack]] ps"
puts ""
puts [format "%4s  %9s  %-14s  %s" rank "slack ps" unit endpoint]
set rank 0
foreach end [lrange $ends 0 [expr {$count - 1}]] {
  set pin [$end pin]
  puts [format "%4d  %9s  %-14s  %s" [incr rank] [ps [$end slack]] [unit $pin] [get_full_name $pin]]
}

# BY UNIT
foreach end $ends {
  set name [unit [$end pin]]
  set slack [expr {[$end slack] * 1e12}]
  if {![info exists endpoints($name)]} {
    set endpoints($name) 0
    set failing($name) 0
    set total($name) 0.0
    set worst($name) $slack
  }
  incr endpoints($name)
  set worst($name) [expr {min($worst($name), $slack)}]
  if {$slack < 0} {
    incr failing($name)
    set total($name) [expr {$total($name) + $slack}]
  }
}
puts ""
puts [format "%-14s  %9s  %9s  %12s  %9s" unit endpoints failing "total ps" "worst ps"]
set all_failing 0
set all_total 0.0
foreach name [lsort [array names endpoints]] {
  puts [format "%-14s  %9d  %9d  %12.2f  %+9.2f" $name $endpoints($name) $failing($name) $total($name) $worst($name)]
  incr all_failing $failing($name)
  set all_total [expr {$all_total + $total($name)}]
}
puts [format "%-14s  %9d  %9d  %12.2f  %+9.2f" all [llength $ends] $all_failing $all_total \
  [expr {[[lindex $ends 0] slack] * 1e12}]]

# CLOCK ARRIVAL
# For the worst paths, the late clock arrival at the launching register and
# the early one at the capturing register, each from its own edge. A path
# from an input port has no launching register.
proc launch_arrival {end} {
  set start [[[$end path] start_path] pin]
  if {[$start is_top_level_port]} {
    return -
  }
  set clock_pin {}
  set edges [[lindex [$start vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set clock_pin [$edge from_pin]
    }
  }
  $edges finish
  if {$clock_pin eq {}} {
    return -
  }
  set latest {}
  set paths [[lindex [$clock_pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set arrival [[$paths next] arrival]
    if {$latest eq {} || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  return [format %.2f [expr {$latest * 1e12}]]
}

if {$clock_paths > 0} {
  puts ""
  puts [format "%4s  %9s  %9s  %10s  %s" rank "slack ps" "launch ps" "capture ps" "startpoint -> endpoint"]
  set rank 0
  foreach end [lrange $ends 0 [expr {$clock_paths - 1}]] {
    puts [format "%4d  %9s  %9s  %10.2f  %s -> %s" [incr rank] [ps [$end slack]] [launch_arrival $end] \
      [expr {[$end target_clk_delay] * 1e12}] [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]]
  }
}

# FAILING PATHS IN FULL
# Every failing path as the timer prints it, clock paths included, for
# scripts/clock_cost.py.
if {$path_report ne ""} {
  report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $path_report
  puts ""
  puts "failing paths written to $path_report"
}
