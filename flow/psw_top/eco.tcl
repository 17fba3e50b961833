# ============================================================================
# psw_top/eco.tcl
# Timing and electrical repair of the top on its extracted routes
# ============================================================================

# The top's changes are not routed incrementally. In run T12 the
# incremental route of the ECO's 2,490 nets put guides across u_port1, and
# the detailed router still had 749 violations after 15 passes and 80
# minutes, while the whole top routed from scratch with none in 48 minutes.
# The repaired placement is therefore routed again by psw_top/reroute.tcl.

set out_dir $::env(OUT_DIR)
set level   $::env(LEVEL)
read_db $out_dir/5_2_route.odb
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings.tcl
# Parasitics come first, since the constraints count the port budgets from
# the registers' mean clock arrival as the session sees it when they are
# read (PCLK at fast 0.55 ns with no wires against 0.754 ns extracted, which
# left tx_ready to u_egress.tx_data at -0.16 ns hold in sign-off while the
# flow read +0.04 ns)
read_parasitics $out_dir/5_2_route.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

set figures [open $out_dir/reports/5_3_eco.figures w]
foreach corner {slow fast} {
  set setup [sta::worst_slack -max -scene $corner]
  set total [sta::total_negative_slack -max -scene $corner]
  set hold  [sta::worst_slack -min -scene $corner]
  puts $figures [format "before %-6s wns %8.3f tns %10.3f hold %8.3f" $corner $setup $total $hold]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set signatures [dict create]
foreach net [$block getNets] {
  dict set signatures [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}

# The incremental session only keeps the resizer's estimates of the changed
# nets current; its routes are replaced by reroute.tcl
# The first global route's layer adjustments
source $::env(FLOW_DIR)/psw_top/groute_options.tcl
global_route -start_incremental

# Nets over their slew or capacitance limit get a strong buffer beside their
# driver, or the driving buffer is sized up to the strongest. In T12 166 pins
# read up to 4.8 ns of slew on spine wires that weak gates (sg13g2_nor4_1,
# sg13g2_o21ai_1) drove for about 1 mm. The limits are tightened by 10%,
# since sign-off's extraction read more load than the flow's.
set report $out_dir/reports/5_3_eco_electrical.txt
set_max_transition 2.25 [current_design]
set_max_capacitance 0.25 [current_design]

# The fanout limit is the cell library's default, which a partition's view
# did not carry, so it is set on the design to reach the partition outputs
set fanout_limit 8
set_max_fanout $fanout_limit [current_design]

# Each violating pin of a report as {check pin}
proc read_violators {report} {
  set file [open $report]
  set check ""
  set violators {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)} $line match check]} {
      continue
    }
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line match name]} {
      lappend violators [list $check $name]
    }
  }
  close $file
  return $violators
}

report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
set nets [dict create]
set over [dict create slew 0 capacitance 0 fanout 0]
foreach violator [read_violators $report] {
  lassign $violator check name
  set pin [get_pins -quiet $name]

  # A partition output's view counts the partition's own wire as pin
  # capacitance, up to 0.29 pF, which the tightened limit above can never
  # pass. Its view's own limit allows for that wire, and sign-off holds the
  # pin to it, so the repair leaves such pins to their fanout trees.
  if {$check eq "capacitance" && $pin ne "" &&
      [get_property [get_cells -of_objects $pin] ref_name] eq "psw_port"} {
    continue
  }
  dict incr over $check
  if {$pin ne ""} {
    set sta_net [get_nets -of_objects $pin]
    dict set nets [get_full_name $sta_net] [sta::sta_to_db_net $sta_net]
  }
}
puts $figures [format "routed slow   wns %8.3f, pins over slew %d capacitance %d fanout %d" \
  [sta::worst_slack -max -scene slow] {*}[dict values $over]]

# Loads {iterm x y} are cut along the longer side of their box, in
# proportion to the number of groups they need, until every group has at
# most the fanout limit and spans at most the wire limit
proc split_loads {loads fanout_limit span_limit} {
  set count [llength $loads]
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count == 1 || ($count <= $fanout_limit && $width + $height <= $span_limit)} {
    return [list $loads]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set groups [expr {max(2, ($count + $fanout_limit - 1) / $fanout_limit)}]
  set first [expr {min($count - 1, max(1, ($count * ($groups / 2) + $groups - 1) / $groups))}]
  concat [split_loads [lrange $sorted 0 [expr {$first - 1}]] $fanout_limit $span_limit] \
         [split_loads [lrange $sorted $first end] $fanout_limit $span_limit]
}

# A net with more loads than the fanout limit becomes a tree: its loads are
# grouped by location, each group of two or more gets a buffer at its
# centre, and the buffers are grouped again until the driver is left with
# one group. A group spans at most 400 um, about 0.12 pF of spine wire.
set tree_buffer sg13g2_buf_4
set span_limit 400.0
set electrical_nets [dict create]
set tree_count 0
set count 0
dict for {name net} $nets {
  if {[$net getSigType] eq "CLOCK"} {
    continue
  }
  dict set electrical_nets [$net getName] 1
  set driver ""
  set location {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set box [$iterm getBBox]
      set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
    } elseif {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    }
  }

  if {[llength $loads] > $fanout_limit} {
    while {1} {
      # Loads spread wider than the wire limit are grouped by count alone
      # once the wire limit leaves them single
      set groups [split_loads $loads $fanout_limit $span_limit]
      if {[llength $groups] >= [llength $loads]} {
        set groups [split_loads $loads $fanout_limit 1e9]
      }
      if {[llength $groups] == 1} {
        break
      }
      set pins [dict create]
      foreach pin [get_pins -of_objects [get_nets $name]] {
        dict set pins [sta::sta_to_db_pin $pin] $pin
      }

      # insert_buffer may append a number to the names, so each new buffer
      # is found as the driver of its loads
      set next {}
      foreach group $groups {
        if {[llength $group] == 1} {
          lappend next [lindex $group 0]
          continue
        }
        set place [list [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}] \
                        [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]]
        insert_buffer -load_pins [lmap load $group {dict get $pins [lindex $load 0]}] \
          -buffer_cell $tree_buffer -location $place \
          -buffer_name fanout_buffer_$tree_count -net_name fanout_net_$tree_count
        set new_net [[lindex $group 0 0] getNet]
        dict set electrical_nets [$new_net getName] 1
        foreach iterm [$new_net getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend next [list [[$iterm getInst] findITerm A] {*}$place]
          }
        }
        incr tree_count
      }
      set loads $next
    }
    incr count
    continue
  }

  if {$driver ne "" && [string match "sg13g2_buf_*" [[$driver getMaster] getName]] &&
      [[$driver getMaster] getName] ne "sg13g2_buf_16"} {
    $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
    incr count
    continue
  }
  if {$location ne ""} {
    insert_buffer -net $name -buffer_cell sg13g2_buf_8 -location $location \
      -buffer_name electrical_buffer_$count -net_name electrical_net_$count
    if {[llength $loads] > 0} {
      dict set electrical_nets [[[lindex $loads 0 0] getNet] getName] 1
    }
    incr count
  }
}

# Every net the repair made or changed that still runs longer than the wire
# limit gets repeaters along its Steiner tree. The resizer judges it by its
# own placement estimate, since none of these nets has extracted wires, and
# 30% of the capacitance limit is left for legalization.
set repeaters [llength [$block getInsts]]
foreach sta_net [get_nets *] {
  if {[dict exists $electrical_nets [[sta::sta_to_db_net $sta_net] getName]]} {
    rsz::repair_net_cmd $sta_net [sta::distance_ui_sta $span_limit] 10 30
  }
}
set repeaters [expr {[llength [$block getInsts]] - $repeaters}]

foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        dict set electrical_nets [[$iterm getNet] getName] 1
      }
    }
  }
}
puts "eco: $count nets over their slew, capacitance or fanout limit repaired, with $tree_count fanout buffers and $repeaters repeaters"

source $::env(FLOW_DIR)/psw_top/weak_drivers.tcl
puts "eco: [buffer_weak_drivers 0.1 0.45 weak_buffer] slow single-strength gates buffered"

# Setup by sizing and pin swaps; rebuffering inside the incremental session
# stopped on nets whose routes it no longer held (RSZ-0074)
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 10 -sequence "sizeup,swap"

# The whole top is routed again after this stage, so hold is repaired with a
# wider margin than the partition's 0.02 ns: S11 read +0.0015 ns at fast on
# T12's routes without any repair after routing
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5

set left {}
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max 0.0] {
    set pin [$path pin]
    if {![$pin is_top_level_port]} {
      dict set left [get_full_name $pin] 1
    }
  }
}
set count 0
foreach name [dict keys $left] {
  insert_buffer -load_pins [get_pins $name] -buffer_cell sg13g2_dlygate4sd1_1 \
    -buffer_name hold_delay_$count -net_name hold_delay_net_$count
  incr count
}
puts "eco: $count delay cells at endpoints that hold repair left"

foreach corner {slow fast} {
  set setup [sta::worst_slack -max -scene $corner]
  set total [sta::total_negative_slack -max -scene $corner]
  set hold  [sta::worst_slack -min -scene $corner]
  puts $figures [format "sized  %-6s wns %8.3f tns %10.3f hold %8.3f" $corner $setup $total $hold]
}

# Only new and resized cells move
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    incr changed_cells
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
# 2,747 resized cells could not keep their padding beside locked neighbours
# (DPL-0011, run T10), so legality is checked without it
set_placement_padding -global -left 0 -right 0
check_placement -verbose
global_connect
puts "eco: $changed_cells new or resized cells"

# ----------------------------------------------------------------------------
# Electrical check as placed
# ----------------------------------------------------------------------------

# The nets whose pins changed lost their extracted wires, so they are
# estimated from the legalized placement while the others keep the
# extraction. The estimate serves this check alone, since nothing is
# repaired after it.
estimate_parasitics -placement
suppress_message STA 1651
read_parasitics $out_dir/5_2_route.spef
unsuppress_message STA 1651
set estimated 0
foreach sta_net [get_nets *] {
  set net [sta::sta_to_db_net $sta_net]
  set name [$net getName]
  if {[$net getSigType] eq "SIGNAL" && (![dict exists $signatures $name] ||
      [dict get $signatures $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]])} {
    est::estimate_parasitic_net $sta_net
    incr estimated
  }
}

set report $out_dir/reports/5_3_eco_electrical_placed.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
# A partition output reads the wire inside the partition as its pin
# capacitance (up to 0.29 pF on bus_out_data), which no buffer at the top
# can take below the tightened limit, so those pins are counted apart
set over [dict create slew 0 capacitance 0 fanout 0]
set repaired_over [dict create slew 0 capacitance 0 fanout 0]
set partition_over 0
foreach violator [read_violators $report] {
  lassign $violator check name
  set pin [get_pins -quiet $name]

  dict incr over $check
  if {$pin eq ""} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
    incr partition_over
  } elseif {[dict exists $electrical_nets [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]]} {
    dict incr repaired_over $check
  }
}
puts $figures [format "placed slow   wns %8.3f, pins over slew %d capacitance %d fanout %d, on repaired nets %d %d %d, partition outputs %d" \
  [sta::worst_slack -max -scene slow] {*}[dict values $over] {*}[dict values $repaired_over] $partition_over]
puts "eco: $estimated changed nets estimated as placed; over their limits: $over; on the [dict size $electrical_nets] repaired nets: $repaired_over; partition outputs: $partition_over"

# The incremental session is left open, since reroute.tcl routes every net
# again; closing it took a quarter of an hour in the maze router (run T13)
close $figures
write_db $out_dir/5_3_eco_placed.odb
