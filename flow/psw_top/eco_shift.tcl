# ============================================================================
# psw_top/eco_shift.tcl
# Shift-mode ECO on the scan inputs' long wires
# ============================================================================

# Each odd chain's scan_in runs from the top's north pins to the lockup latch
# of a partition's PCLK segment, which captures on the falling edge, so the
# wire has about 1.7 ns at the slow corner. The repairs before this stage
# read only the functional constraints. Their wire buffers stand about
# 430 um apart, and on T44's first route scan_in[1] reached u_port0 through
# ten of them at -0.114 ns (1.78 ns of buffers, extraction of 5_2_route).
# Each buffer takes about 0.17 ns there while 430 um of wire adds about
# 0.03 ns, so this stage removes buffers from such a chain until a kept
# buffer drives at most chain_reach of wire, and sizes the kept ones to
# buf_16. A scratch session on 5_2_route sized the chain alone to +0.051 ns.

set out_dir  $::env(OUT_DIR)
set size_in  $::env(SIZE_IN)
set size_out $::env(SIZE_OUT)
set label    $::env(SIZE_LABEL)
read_db $out_dir/$size_in.odb
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings.tcl

read_parasitics $out_dir/$size_in.spef
set ::clock_tree_built 1
read_sdc constraints/psw_top.shift.sdc
set_propagated_clock [all_clocks]

set chain_margin 0.30
set chain_reach  1000
set chain_cell   sg13g2_buf_16

set figures [open $out_dir/reports/$label.figures w]
proc write_figures {figures stage} {
  foreach corner {slow fast} {
    set setup [sta::worst_slack -max -scene $corner]
    set hold  [sta::worst_slack -min -scene $corner]
    puts $figures [format "%-7s shift  %-6s wns %8.3f hold %8.3f" $stage $corner \
      $setup $hold]
  }
}
write_figures $figures routed
set input_setup [sta::worst_slack -max -scene slow]
set input_hold  [sta::worst_slack -min -scene fast]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Buffer chains below the margin
# ----------------------------------------------------------------------------

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
}

# The ends are read out first: each later query frees the path ends before
set chains {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 50 \
                    -endpoint_path_count 1 -sort_by_slack -slack_max $chain_margin] {
  set endpoint [get_full_name [$path_end pin]]
  set slack [expr {[$path_end slack] * 1e9}]
  set buffers {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_cells -quiet -of_objects $pin] eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  lappend chains [list $endpoint $slack $buffers]
}

set removed [dict create]
set kept [dict create]
foreach chain $chains {
  lassign $chain endpoint slack buffers
  if {![string match "u_port*/scan_in*" $endpoint] || [llength $buffers] < 3} {
    puts $figures [format "chain: %s %.3f ns, %d buffers, left" $endpoint $slack [llength $buffers]]
    continue
  }

  # Walk from the source: a buffer goes where the kept driver before it
  # reaches the stage after it within chain_reach
  set end_inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $endpoint]]]
  set end_location [centre_of [lindex $buffers end]]
  set pin_name [lindex [split $endpoint /] end]
  foreach iterm [$end_inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin_name} {
      set box [$iterm getBBox]
      set end_location [list [$box xMin] [$box yMin]]
    }
  }
  set driver [lindex $buffers 0]
  dict set kept [$driver getName] $driver
  set count [llength $buffers]
  set dropped 0
  for {set index 1} {$index < $count} {incr index} {
    set buffer [lindex $buffers $index]
    if {$index + 1 < $count} {
      set next [centre_of [lindex $buffers [expr {$index + 1}]]]
    } else {
      set next $end_location
    }
    if {[distance_um [centre_of $driver] $next] <= $chain_reach} {
      dict set removed [$buffer getName] $buffer
      incr dropped
    } else {
      set driver $buffer
      dict set kept [$buffer getName] $buffer
    }
  }
  puts $figures [format "chain: %s %.3f ns, %d buffers, %d removed" $endpoint $slack $count $dropped]
}

if {[dict size $removed] == 0} {
  puts $figures "nothing to change: the input is written unchanged"
  close $figures
  write_db $out_dir/$size_out.odb
  exit
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# remove_buffers with no names strips every buffer, the clock tree too, so
# it is called only with the names found above
set names [dict keys $removed]
puts $figures "removed: [join $names { }]"
remove_buffers {*}$names

set new_cells {}
set master [[ord::get_db] findMaster $chain_cell]
dict for {name inst} $kept {
  if {[[$inst getMaster] getName] ne $chain_cell} {
    puts $figures "sized: $name [[$inst getMaster] getName] to $chain_cell"
    $inst swapMaster $master
  }
  lappend new_cells $inst
}

# ----------------------------------------------------------------------------
# Placement and routes of the kept buffers
# ----------------------------------------------------------------------------

# As in psw_top/eco_fix.tcl: the kept buffers and the cells within 12 um
# along the row and one row up and down may move, every other cell is locked
set movable [dict create]
set reach_x [ord::microns_to_dbu 12]
set reach_y [ord::microns_to_dbu 4]
set windows {}
foreach inst $new_cells {
  dict set movable [$inst getName] 1
  set box [$inst getBBox]
  lappend windows [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
                        [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
}
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
set locked {}
set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
  if {[dict exists $movable [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set box [$inst getBBox]
  set near 0
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      set near 1
      break
    }
  }
  if {$near && ![drives_clock $inst]} {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && ![dict exists $movable $name]
      && [dict get $locations $name] ne [$inst getLocation]} {
    lappend moved_cells $inst
  }
}
puts $figures "neighbours moved [llength $moved_cells]"

set touched [dict create]
foreach inst [concat $new_cells $moved_cells] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $figures "nets routed again [dict size $touched]"

# Whole global route for the guides, detailed route of the unrouted nets
# only, as in psw_top/eco_fix.tcl
source $::env(FLOW_DIR)/psw_top/groute_options.tcl
global_route -congestion_iterations $iterations {*}$route_options
set route_options [list -droute_end_iter 20 -output_drc $out_dir/reports/${label}_drc.rpt -verbose 1]
detailed_route {*}$route_options

set violations [check_antennas -report_file $out_dir/reports/${label}_antennas.txt]
puts $figures "antenna violations $violations"
if {$violations > 0} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20 -allow_congestion
  check_placement -verbose
  global_connect
  detailed_route {*}$route_options
  puts $figures "antenna violations after repair [check_antennas -report_file $out_dir/reports/${label}_antennas.txt]"
}
write_db $out_dir/$size_out.odb

# ----------------------------------------------------------------------------
# Judgement on the stage's own extraction
# ----------------------------------------------------------------------------

# A pass that leaves shift's worst setup at slow, or its worst hold at fast,
# below its input's is discarded and the input written unchanged. The
# functional modes are read by the final stage and by sign-off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/${size_out}_check.spef
read_parasitics $out_dir/${size_out}_check.spef
write_figures $figures checked
set output_setup [sta::worst_slack -max -scene slow]
set output_hold  [sta::worst_slack -min -scene fast]
if {$output_setup < $input_setup || ($output_hold < $input_hold && $output_hold < 0)} {
  puts $figures "worse than the input: the pass is discarded and the input written unchanged"
  close $figures
  file copy -force $out_dir/$size_in.odb $out_dir/$size_out.odb
  exit
}
puts $figures "kept"
close $figures
