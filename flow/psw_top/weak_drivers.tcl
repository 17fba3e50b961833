# ============================================================================
# psw_top/weak_drivers.tcl
# Buffers beside slow single-strength gates
# ============================================================================

# These gates come in one drive strength, so sizing cannot strengthen them.
# On the worst routed paths of run T31, nand3_1, a22oi_1 and a221oi_1 cells
# drove 90 to 130 fF of spine wire to repair buffers 250 um away, at 1.0 to
# 1.9 ns per arc. Each one on a path below the slack limit whose arc takes
# longer than the arc limit drives its wire through a buffer placed beside
# it, which the following repair may size.
proc buffer_weak_drivers {slack_limit arc_limit prefix} {
  set weak_masters {a221oi_1 a22oi_1 mux4_1 nand3_1 nand3b_1 nand4_1 o21ai_1 xnor2_1 xor2_1}
  set block [ord::get_db_block]
  set drivers [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $slack_limit] {
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output"
          && $arrival - $previous > $arc_limit} {
        dict set drivers [get_full_name $pin] $pin
      }
      set previous $arrival
    }
  }

  set count 0
  dict for {name pin} $drivers {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL"
        || [lsearch -exact $weak_masters [string range [[$inst getMaster] getName] 7 end]] < 0} {
      continue
    }
    set box [$inst getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    insert_buffer -net [get_nets -of_objects $pin] -buffer_cell sg13g2_buf_4 -location $location \
      -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    puts "weak_drivers: buffer beside $name"
    incr count
  }
  return $count
}
