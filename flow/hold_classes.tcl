# HOLD BY CLASS
# Hold misses and hold buffers split into scan hops (SI pins), bank inputs
# and functional paths, for the stage logs and run records.
proc hold_class {pin} {
  set inst [$pin getInst]
  if {[[$inst getMaster] isBlock]} { return bank }
  if {[[$pin getMTerm] getName] eq "SI"} { return scan }
  return functional
}

proc sta_hold_class {pin} {
  if {[[[$pin instance] cell] name] eq "fakeram7_256x32"} { return bank }
  if {[string match */SI [get_full_name $pin]]} { return scan }
  return functional
}

proc report_hold_misses {label margin} {
  set counts [dict create scan 0 bank 0 functional 0]
  set worst [dict create scan "" bank "" functional ""]
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 200000 -endpoint_path_count 1] {
    set class [sta_hold_class [get_property $path endpoint]]
    dict incr counts $class
    set slack [get_property $path slack]
    if {[dict get $worst $class] eq "" || $slack < [dict get $worst $class]} { dict set worst $class $slack }
  }
  dict for {class count} $counts {
    puts [format "HOLD %s: %d %s endpoints under %s ps, worst %s" $label $count $class $margin [dict get $worst $class]]
  }
}

proc buffer_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { dict set names [$inst getName] 1 }
  }
  return $names
}

# Buffers that are not in the given set, each counted once by the class of
# the pins it finally drives.
proc report_hold_buffers {label before file_name} {
  set block [ord::get_db_block]
  set counts [dict create scan 0 bank 0 functional 0]
  set list [open $file_name w]
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set class ""
    set depth 0
    while {$class eq "" && $net ne "NULL" && $depth < 20} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$load getMaster] getName]] && ![dict exists $before [$load getName]]} {
          set next [[$load findITerm Y] getNet]
        } else {
          set class [hold_class $iterm]
          set sink "[$load getName]/[[$iterm getMTerm] getName]"
          break
        }
      }
      set net $next
      incr depth
    }
    if {$class eq ""} { set class functional; set sink "?" }
    dict incr counts $class
    puts $list "$class [$inst getName] $sink"
  }
  close $list
  dict for {class count} $counts {
    puts "HOLD $label: $count buffers on $class paths"
  }
}
