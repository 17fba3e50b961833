# ============================================================================
# eco.tcl
# Timing repair of the partition on its routed database
# ============================================================================

set out_dir $::env(OUT_DIR)
set eco_in  $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
read_db $out_dir/$eco_in.odb
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings.tcl
# Parasitics come first, since the constraints count the port budgets from
# the registers' mean clock arrival as the session sees it when they are
# read (PCLK at fast 0.55 ns with no wires against 0.754 ns extracted, which
# left tx_ready to u_egress.tx_data at -0.16 ns hold in sign-off while the
# flow read +0.04 ns)
read_parasitics $out_dir/$eco_in.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

set figures [open $out_dir/reports/$eco_out.figures w]
foreach corner {slow fast} {
  set setup [sta::worst_slack -max -scene $corner]
  set hold  [sta::worst_slack -min -scene $corner]
  puts $figures [format "before %-6s wns %8.3f hold %8.3f" $corner $setup $hold]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells and nets as routed, so that only new and resized cells move and only
# the nets whose pins changed lose their wires
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set signatures [dict create]
foreach net [$block getNets] {
  dict set signatures [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}

global_route -start_incremental

# Nets over their slew or capacitance limit (a long wire on an SRAM output,
# a weak driver) get a strong buffer beside their driver
# The slew and capacitance limits are tightened by 10%, since sign-off's
# extraction read more load than the flow's
set report $out_dir/reports/${eco_out}_electrical.txt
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
  # A buffer that drives too much is sized up to the strongest in place
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match "sg13g2_buf_*" [[$driver getMaster] getName]] &&
      [[$driver getMaster] getName] ne "sg13g2_buf_16"} {
    $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
    incr count
    continue
  }
  set location {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [$iterm getBBox]
      set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
    }
  }
  if {$location ne ""} {
    insert_buffer -net $name -buffer_cell sg13g2_buf_8 -location $location \
      -buffer_name electrical_buffer_$count -net_name electrical_net_$count
    incr count
  }
}
puts "eco: $count buffers added or sized up on nets over their slew or capacitance limit"

# Sign-off's extraction reads near-critical paths through long wires about
# 0.2 ns slower than the flow's, mostly in the weak gate that drives the wire.
# A net on a path with under 0.3 ns of slack whose farthest load lies over
# 300 um from a weak driver gets a strong buffer beside that driver. Delay
# cells are left alone, since they hold the hold repair. At 150 um a buffer
# on a scheduler input cost more than it saved (gen1, -0.033 ns).
set long_nets [dict create]
set near_critical [find_timing_paths -path_delay max -corner slow -group_path_count 5000 \
                     -endpoint_path_count 1 -slack_max 0.3]
foreach path_end $near_critical {
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port] || ![$pin is_driver]} {
      continue
    }
    set sta_net [get_nets -of_objects $pin]
    set net [sta::sta_to_db_net $sta_net]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match "sg13g2_dlygate*" $master] || $master in {sg13g2_buf_8 sg13g2_buf_16}} {
      continue
    }
    set box [$driver getBBox]
    set farthest 0
    foreach load [$net getITerms] {
      set load_box [$load getBBox]
      set distance [expr {abs([$load_box xMin] - [$box xMin]) + abs([$load_box yMin] - [$box yMin])}]
      set farthest [expr {max($farthest, $distance)}]
    }
    if {$farthest > 300000} {
      dict set long_nets [get_full_name $sta_net] [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
    }
  }
}
set count 0
dict for {name location} $long_nets {
  insert_buffer -net $name -buffer_cell sg13g2_buf_8 -location $location \
    -buffer_name long_wire_buffer_$count -net_name long_wire_net_$count
  incr count
}
puts "eco: $count buffers on long wires of near-critical paths"

# An SRAM read output allows 64 fF, which sign-off's extraction exceeded on
# wires of about 300 um, so an output whose farthest load lies over 200 um
# away gets a buffer at the pin. The SRAM's own pin is not a load: counted
# by the macro's corner, it gave most outputs a buffer in every pass, three
# in series after the third (run P24).
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_name} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match "B_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set farthest 0
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] eq $inst} {
        continue
      }
      set load_box [[$load getInst] getBBox]
      set distance [expr {abs([$load_box xMin] - $x) + abs([$load_box yMin] - $y)}]
      set farthest [expr {max($farthest, $distance)}]
    }
    if {$farthest > 200000} {
      insert_buffer -net [get_full_name [get_nets [[$iterm getNet] getName]]] -buffer_cell sg13g2_buf_4 \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name sram_output_buffer_$count -net_name sram_output_net_$count
      incr count
    }
  }
}
puts "eco: $count buffers at SRAM outputs with long wires"

# Setup is repaired by sizing and pin swaps alone, since rebuffering here
# stops on nets whose global routes the incremental router no longer holds
# (RSZ-0074). The flow times gen2 only; gen1 has the same input budgets with
# 0.082 ns more uncertainty, so the setup margin covers that (P18 read
# -0.01 ns in gen1 at bus_in_data to u_egress.in_data_q with 0.1 ns). The
# hold margin covers the step from this session's estimates of the changed
# nets to their extraction (P18: tx_ready to u_egress.tx_data -0.017 ns
# after a repair at 0.02 ns).
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -max_passes 10 -sequence "sizeup,swap"
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5

# Hold repair leaves some endpoints in every round (RSZ-0064), mostly SRAM
# inputs, so each one left within the margin gets a delay cell of its own in
# front of the pin where its setup slack has room for one (P19:
# u_egress.tx_data at +0.01 ns here and -0.02 ns once routed)
set close {}
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max 0.05] {
    set pin [$path pin]
    if {![$pin is_top_level_port]} {
      dict set close [get_full_name $pin] 1
    }
  }
}

# Each search ends the last one's paths, so setup is read pin by pin after.
# A pin with less setup room takes a buf_1 (about 0.1 ns at slow) instead of
# the delay cell (P19: u_egress.tx_data[11] had 0.30 ns of setup).
set left {}
foreach name [dict keys $close] {
  set setup [lindex [find_timing_paths -path_delay max -to [get_pins $name] -group_path_count 1] 0]
  if {$setup eq ""} {
    continue
  }
  set room [get_property $setup slack]
  if {$room > 0.5} {
    dict set left $name sg13g2_dlygate4sd1_1
  } elseif {$room > 0.2} {
    dict set left $name sg13g2_buf_1
  }
}
set count 0
dict for {name cell} $left {
  insert_buffer -load_pins [get_pins $name] -buffer_cell $cell \
    -buffer_name hold_delay_$count -net_name hold_delay_net_$count
  incr count
}
puts "eco: $count delay cells at endpoints that hold repair left"

set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed_cells $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

set touched {}
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $signatures $name] ||
      [dict get $signatures $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]]} {
    dict set touched $name 1
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed_cells] new or resized cells, [dict size $touched] nets to route again"
global_route -end_incremental

set route_options [list -droute_end_iter 64 -output_drc $out_dir/reports/${eco_out}_drc.rpt -verbose 1]
detailed_route {*}$route_options

# Antennas left by routing get diodes, and the router then joins them
set round 0
while {[check_antennas] > 0 && $round < 3} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  global_connect
  detailed_route {*}$route_options
  incr round
}
check_antennas -report_file $out_dir/reports/5_3_antennas.txt
write_db $out_dir/$eco_out.odb
close $figures
