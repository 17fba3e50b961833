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
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

read_spef $out_dir/5_2_route.spef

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

# The incremental session only keeps the resizer's estimates of the changed
# nets current; its routes are replaced by reroute.tcl
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4-Metal5 0.10
global_route -start_incremental

# Nets over their slew or capacitance limit get a strong buffer beside their
# driver, or the driving buffer is sized up to the strongest. In T12 166 pins
# read up to 4.8 ns of slew on spine wires that weak gates (sg13g2_nor4_1,
# sg13g2_o21ai_1) drove for about 1 mm. The limits are tightened by 10%,
# since sign-off's extraction read more load than the flow's.
set report $out_dir/reports/5_3_eco_electrical.txt
set_max_transition 2.25 [current_design]
set_max_capacitance 0.25 [current_design]
report_check_types -max_slew -max_capacitance -violators > $report
set file [open $report]
set nets [dict create]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line match name]} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set sta_net [get_nets -of_objects $pin]
      dict set nets [get_full_name $sta_net] [sta::sta_to_db_net $sta_net]
    }
  }
}
close $file
set count 0
dict for {name net} $nets {
  if {[$net getSigType] eq "CLOCK"} {
    continue
  }
  set driver ""
  set location {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set box [$iterm getBBox]
      set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
    }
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
    incr count
  }
}
puts "eco: $count buffers added or sized up on nets over their slew or capacitance limit"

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

# The incremental session is left open, since reroute.tcl routes every net
# again; closing it took a quarter of an hour in the maze router (run T13)
close $figures
write_db $out_dir/5_3_eco_placed.odb
