# Delay buffers go in just ahead of each path's endpoint, one for each 20 ps
# that its hold slack lacks of the margin. They are named PREFIX_N from N =
# FIRST on, and the next free N is returned.
proc add_hold_buffers {paths margin prefix first} {
  set index $first
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    set count [expr {int(ceil(($margin - [get_property $path slack]) / 20.0))}]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $endpoint \
        -buffer_name ${prefix}_$index -net_name ${prefix}_$index
      incr index
    }
  }
  return $index
}
