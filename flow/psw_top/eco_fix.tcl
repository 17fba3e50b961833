# ============================================================================
# psw_top/eco_fix.tcl
# Last ECO on the top's final routes: later clocks and slew buffers
# ============================================================================

# After four sizing rounds (psw_top/eco_size.tcl) run T35 missed setup by
# 0.027 ns at u_sched.busy_q[0] and busy_q[2], behind a nand2_2 that is
# already the strongest nand2, and two pins missed the slew limit behind an
# o21ai_1 (no stronger drive) on 372 um of wire (sign-off run S19). The
# rounds judge their changes on global-route estimates, which read both as
# met, so this stage decides on the extraction of its input alone:
#
# - On a path that misses setup and that a later clock cannot close, a logic
#   gate whose arc takes longer than 0.30 ns, with hold room behind it, is
#   sized up, or, at its strongest drive, drives its wire through a buf_8
#   placed beside it. On T37's input the path from
#   u_sched.room_at_least_q[4] to busy_q[0] (-0.033 ns) ran through two
#   nand2_2, the strongest nand2, on 149 and 89 fF at 0.62 and 0.40 ns, and
#   the paths that busy_q[0] and busy_q[1] start had +0.134 and +0.073 ns,
#   too little for a later clock.
# - A top register whose input misses setup, whose own outputs have room and
#   whose inputs have hold room at the fast corner gets one buf_2 in front of
#   its clock pin, beside it, so that it captures about 0.1 ns later. Its
#   clock stays inside the window of the other sinks, so insertion and skew
#   do not grow. On T35 the two busy registers read -0.027 and -0.017 ns at
#   D, +0.178 and +0.150 ns on the paths that they start and +0.239 and
#   +0.126 ns of hold at their inputs (fast).
# - A pin over the slew or capacitance limit has its net's driver sized up
#   where its cell has a stronger drive, and otherwise a buf_4 placed beside
#   the driver drives the net.
#
# The new cells and a few neighbours move in legalization, and their nets
# are routed incrementally. The stage runs twice (mk/flow.mk), the second
# time on the first one's extraction; a pass with nothing to do writes its
# input unchanged.

set out_dir  $::env(OUT_DIR)
set size_in  $::env(SIZE_IN)
set size_out $::env(SIZE_OUT)
set label    $::env(SIZE_LABEL)
read_db $out_dir/$size_in.odb
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings.tcl

read_parasitics $out_dir/$size_in.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Bounds of the later clock, in seconds. In a scratch session on T35's
# extraction a buf_2 (or a buf_1) before u_sched.busy_q[2]'s clock pin, with
# no wire, moved its clock 0.09 ns later at the slow corner. The first run of
# this stage, with a buf_4 put 43 um from u_sched.busy_q[0] and the leaf's
# wire to it, moved that clock 0.17 ns (0.04 of it in the leaf buffer). The
# five buf_2 of run T37, each placed within 7 um of its register, moved the
# capture clock 0.105 to 0.157 ns later at slow and 0.048 to 0.078 ns at
# fast (flow extraction of 6_final against 5_3_sized4). A buf_2 is taken as
# 0.10 to 0.16 ns at slow and at most 0.08 ns at fast, and each side of the
# register keeps 0.015 ns of setup after it.
set skew_cell           sg13g2_buf_2
set skew_delay_slow_min 0.10e-9
set skew_delay_slow_max 0.16e-9
set skew_delay_fast     0.08e-9
set skew_setup_keep     0.015e-9
set skew_hold_keep      0.03e-9

# Gates on a failing path whose arc is longer than this (in ns, the unit of
# the path points' arrivals) are strengthened, where every path through
# them keeps this much hold (in seconds) at the fast corner
set drive_arc_limit 0.30
set drive_hold_keep 0.15e-9
set drive_cell      sg13g2_buf_8

set figures [open $out_dir/reports/$label.figures w]
proc write_figures {figures stage} {
  foreach corner {slow fast} {
    set setup [sta::worst_slack -max -scene $corner]
    set total [sta::total_negative_slack -max -scene $corner]
    set hold  [sta::worst_slack -min -scene $corner]
    puts $figures [format "%-7s %-6s wns %8.3f tns %10.3f hold %8.3f" $stage $corner $setup $total $hold]
  }
}
write_figures $figures routed
set input_setup [sta::worst_slack -max -scene slow]
set input_hold  [sta::worst_slack -min -scene fast]

set block [ord::get_db_block]

# Latest clock arrival at the slow corner over the registers of the top
proc worst_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set worst ""
  while {[$paths has_next]} {
    set arrival [[$paths next] arrival]
    if {$worst eq "" || $arrival > $worst} {
      set worst $arrival
    }
  }
  $paths finish
  return $worst
}

proc worst_slack_of {paths} {
  if {[llength $paths] == 0} {
    return 1.0
  }
  return [[lindex $paths 0] slack]
}

set latest_sink 0.0
foreach pin [get_pins -hierarchical */CLK] {
  set name [get_full_name $pin]
  if {[string match "u_port*" $name]} {
    continue
  }
  set arrival [worst_arrival $pin]
  if {$arrival ne "" && $arrival > $latest_sink} {
    set latest_sink $arrival
  }
}
puts $figures [format "latest top sink %.3f ns" [expr {$latest_sink * 1e9}]]

# ----------------------------------------------------------------------------
# Decisions on the extraction
# ----------------------------------------------------------------------------

# The failing endpoints are read out first: each later find_timing_paths
# frees the path ends of the one before
set failing {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                    -sort_by_slack -corner slow -slack_max 0] {
  lappend failing [list [get_full_name [$path_end pin]] [$path_end slack]]
}
set skew_registers {}
set drive_endpoints {}
foreach entry $failing {
  lassign $entry name input_slack
  if {![regexp {^(.*)/D$} $name -> inst_name] || [string match "u_port*" $inst_name]} {
    puts $figures [format "later clock: %s %.3f ns, not a top register input" $name [expr {$input_slack * 1e9}]]
    continue
  }
  set clock_pin [get_pins -quiet $inst_name/CLK]
  if {$clock_pin eq ""} {
    continue
  }
  set output_slack [worst_slack_of [find_timing_paths -from $clock_pin -path_delay max -corner slow]]
  set hold_slack 1.0
  foreach input {D SCD SCE} {
    set pin [get_pins -quiet $inst_name/$input]
    if {$pin ne ""} {
      set hold_slack [expr {min($hold_slack,
        [worst_slack_of [find_timing_paths -to $pin -path_delay min -corner fast]])}]
    }
  }
  set arrival [worst_arrival $clock_pin]
  set verdict [expr {$output_slack - $skew_delay_slow_max >= $skew_setup_keep
                     && $input_slack + $skew_delay_slow_min >= $skew_setup_keep
                     && $hold_slack - $skew_delay_fast >= $skew_hold_keep
                     && $arrival + $skew_delay_slow_max <= $latest_sink}]
  puts $figures [format "later clock: %s input %.3f output %.3f hold %.3f arrival %.3f ns: %s" \
    $inst_name [expr {$input_slack * 1e9}] [expr {$output_slack * 1e9}] [expr {$hold_slack * 1e9}] \
    [expr {$arrival * 1e9}] [expr {$verdict ? "one $skew_cell" : "left"}]]
  if {$verdict} {
    lappend skew_registers [list $inst_name [sta::sta_to_db_inst [get_cells -of_objects $clock_pin]]]
  } else {
    lappend drive_endpoints $name
  }
}

# A driver of a pin over the slew or capacitance limit
proc stronger_master {name} {
  if {[regexp {dfrbp|sdfrbp|dllrq|lgcp|dlygate|buf_16} $name]
      || ![regexp {^(.*_)(\d+)$} $name -> stem strength]} {
    return ""
  }
  foreach next {2 4 8 16} {
    if {$next > $strength} {
      set master [[ord::get_db] findMaster $stem$next]
      if {$master ne "NULL"} {
        return $master
      }
    }
  }
  return ""
}

# Slow gates on the worst path to each endpoint that the later clock leaves
set drive_pins [dict create]
foreach name $drive_endpoints {
  set path_end [lindex [find_timing_paths -to [get_pins $name] -path_delay max -corner slow] 0]
  set previous ""
  set candidates {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"
        && $arrival - $previous > $drive_arc_limit} {
      lappend candidates [list $pin [expr {$arrival - $previous}]]
    }
    set previous $arrival
  }
  foreach candidate $candidates {
    lassign $candidate pin arc
    set pin_name [get_full_name $pin]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]
        || [regexp {dfrbp|sdfrbp|dllrq|lgcp|dlygate|_buf_8$|_buf_16$} $master]} {
      puts $figures [format "drive: %s %s arc %.3f ns on the path to %s, not a logic gate" \
        $pin_name $master $arc $name]
      continue
    }
    set hold_slack [worst_slack_of [find_timing_paths -through $pin -path_delay min -corner fast]]
    set verdict [expr {$hold_slack >= $drive_hold_keep}]
    puts $figures [format "drive: %s %s arc %.3f hold %.3f ns on the path to %s: %s" \
      $pin_name $master $arc [expr {$hold_slack * 1e9}] $name \
      [expr {$verdict ? "strengthened" : "left"}]]
    if {$verdict} {
      dict set drive_pins $pin_name [list $inst [get_full_name [get_nets -of_objects $pin]]]
    }
  }
}

set electrical_report $out_dir/reports/${label}_electrical.txt
report_check_types -max_slew -max_capacitance -violators > $electrical_report
set stream [open $electrical_report]
set drivers [dict create]
foreach line [split [read $stream] "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![[$inst getMaster] isBlock]} {
      set driven 0
      dict for {pin_name entry} $drive_pins {
        if {[lindex $entry 0] eq $inst} {
          set driven 1
        }
      }
      if {!$driven} {
        dict set drivers [$inst getName] [list $inst [$net getName]]
      }
    }
  }
}
close $stream
flush $figures

if {[llength $skew_registers] == 0 && [dict size $drive_pins] == 0 && [dict size $drivers] == 0} {
  puts $figures "nothing to change: the input is written unchanged"
  close $figures
  write_db $out_dir/$size_out.odb
  exit
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# insert_buffer appends a number to the names that it is given, so a new
# buffer is found as the driver of a pin that it drives
proc driver_of {load} {
  foreach iterm [[$load getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco_fix: no driver of [[$load getInst] getName]"
}

source $::env(FLOW_DIR)/psw_top/groute_options.tcl

set new_cells {}
set count 0
dict for {pin_name entry} $drive_pins {
  lassign $entry inst net_name
  set old [[$inst getMaster] getName]
  set master [stronger_master $old]
  if {$master ne ""} {
    $inst swapMaster $master
    lappend new_cells $inst
    puts $figures "drive: $pin_name $old sized to [$master getName]"
    continue
  }
  set box [$inst getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  set tag ${label}_gate_$count
  set load ""
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[$iterm isInputSignal]} {
      set load $iterm
      break
    }
  }
  insert_buffer -net [get_nets $net_name] -buffer_cell $drive_cell -location $location \
    -buffer_name $tag -net_name ${tag}_net
  set buffer [driver_of $load]
  lappend new_cells $buffer
  puts $figures "drive: [$buffer getName] beside $pin_name ($old) on $net_name"
  incr count
}

set count 0
foreach entry $skew_registers {
  lassign $entry inst_name inst
  set box [$inst getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  set tag ${label}_skew_$count
  insert_buffer -load_pins [get_pins $inst_name/CLK] -buffer_cell $skew_cell -location $location \
    -buffer_name $tag -net_name ${tag}_net
  set buffer [driver_of [$inst findITerm CLK]]
  lappend new_cells $buffer
  puts $figures "later clock: [$buffer getName] before $inst_name/CLK"
  incr count
}

set count 0
dict for {name entry} $drivers {
  lassign $entry inst net_name
  set old [[$inst getMaster] getName]
  set master [stronger_master $old]
  if {$master ne ""} {
    $inst swapMaster $master
    lappend new_cells $inst
    puts $figures "electrical: $name $old sized to [$master getName]"
    continue
  }
  set box [$inst getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  set tag ${label}_drive_$count
  set load ""
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[$iterm isInputSignal]} {
      set load $iterm
      break
    }
  }
  insert_buffer -net [get_nets $net_name] -buffer_cell sg13g2_buf_4 -location $location \
    -buffer_name $tag -net_name ${tag}_net
  set buffer [driver_of $load]
  lappend new_cells $buffer
  puts $figures "electrical: [$buffer getName] beside $name ($old) on $net_name, driving [[$load getInst] getName]"
  incr count
}

# ----------------------------------------------------------------------------
# Placement and routes of the new and resized cells
# ----------------------------------------------------------------------------

# The new and resized cells may move in legalization, and so may the
# unchanged cells in a window of 12 um along the row and one row up and
# down around each of them, clock drivers apart; every other cell is locked.
# With all others locked, the first run of this stage on T35 put the two
# buffers 43 and 34 um from their targets in the scheduler's dense cluster,
# and the clock reached u_sched.busy_q[0] 0.17 ns later rather than about
# 0.10 ns. With every cell free, each sizing round moved 25 to 31 cells
# (psw_top/eco_size.tcl). Every cell that moves has its nets routed again.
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
set neighbours 0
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
    incr neighbours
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
set farthest 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $locations $name]} {
    continue
  }
  lassign [dict get $locations $name] x0 y0
  lassign [$inst getLocation] x1 y1
  set distance [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  if {[dict exists $movable $name]} {
    puts $figures [format "moved %s %.1f um" $name $distance]
  } elseif {$distance > 0} {
    lappend moved_cells $inst
    set farthest [expr {max($farthest, $distance)}]
  }
}
puts $figures [format "neighbours free %d, moved %d, farthest %.1f um" $neighbours [llength $moved_cells] $farthest]

set touched [dict create]
foreach inst [concat $new_cells $moved_cells] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$net getSigType] eq "SIGNAL" || [$net getSigType] eq "CLOCK")} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $figures "new or resized cells [llength $new_cells], nets routed again [dict size $touched]"
# The guides come from a whole global route, as in psw_top/reroute.tcl, and
# the detailed router routes only the nets without wires. An incremental
# global route, which routes the touched nets against all others held,
# sent short nets round the scheduler's full gcells: in trials of this
# stage on T37's input the 11 um net from _18163_ to _18164_, whose sink
# had moved one row, got guides over 446 um and 0.199 pF (-1.325 ns), and
# over 202 um with every layer adjustment at zero.
global_route -congestion_iterations $iterations {*}$route_options
set route_options [list -droute_end_iter 20 -output_drc $out_dir/reports/${label}_drc.rpt -verbose 1]
detailed_route {*}$route_options

# A touched net whose guides stray far from its pins is named here: the
# extraction of the next stage then shows what it costs
dict for {name net} $touched {
  set guides [$net getGuides]
  if {[llength $guides] == 0} {
    continue
  }
  set xs {}
  set ys {}
  foreach guide $guides {
    set box [$guide getBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set pins [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  puts $figures [format "guides of %s span %.1f um, its cells %.1f um%s" $name $span $pins \
    [expr {$span > 2 * $pins + 60 ? ": detour" : ""}]]
}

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

# The pass is judged on its own extraction, read in this session after the
# database is written (extraction drops the router's patches). A pass that
# leaves the slow corner's worst setup slack or the fast corner's worst hold
# slack below its input's is discarded: the input is written unchanged.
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
