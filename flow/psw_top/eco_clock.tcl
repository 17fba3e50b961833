# ============================================================================
# psw_top/eco_clock.tcl
# Core clock balance across both levels on the top's routed database
# ============================================================================

# psw_top/clock_balance.tcl balances the top's branches against the
# partitions' latency on placement estimates, before any wire exists. On
# T48 it left the sinks of both levels from 4.571 to 5.048 ns at those
# estimates, but once routed and extracted the top's branches came out up
# to 0.47 ns earlier (earliest sink u_bus.first_b_q[6] at 4.230 ns) while
# the partitions' registers moved less (latest u_port1's egress storage at
# 4.957 ns), and the four partition pins were no longer aligned (u_port3's
# registers from 4.314 ns, u_port1's from 4.512 ns). The skew across both
# levels was 0.728 ns against the limit of 0.6 ns (clock-tree-check, record
# r28). This stage therefore balances again on the extraction of the routed
# top, after its antenna repair and ahead of the sizing rounds, which then
# repair what the later clocks cost. It only delays; nothing is taken out.
#
# - The latest sink L of either level sets the window [L - window, L]. A
#   partition's registers lie from its pin's arrival plus the smallest to
#   its pin's arrival plus the largest clock tree latency of its view.
# - A partition whose earliest register lies before the window gets buf_16
#   stages at the head of its clock feed, beside the feed's first repeater,
#   where clock_balance.tcl put its delays, as long as its latest register
#   stays within late_room of L.
# - Each top register before the window lacks the difference. Going up its
#   clock tree, every tree node takes the least lack of all registers below
#   it, and a node gets buf_4 stages in front of its clock input for its own
#   lack less its parent's, so that the delay sits as high in the tree as
#   its neighbours allow and no register ends after the window's start.
# - The stage delays are those of the delay buffers that clock_balance.tcl
#   put in this tree, read off this extraction.
#
# The new cells are placed beside the node that they feed and legalised
# with every other cell held; their nets and those whose pins changed are
# routed again. A stage that has nothing to add writes its input unchanged.
# CLOCK_DRY set to 1 only writes the figures and the decisions.

set out_dir   $::env(OUT_DIR)
set clock_in  $::env(SIZE_IN)
set clock_out $::env(SIZE_OUT)
set label     $::env(SIZE_LABEL)
set dry       [expr {[info exists ::env(CLOCK_DRY)] && $::env(CLOCK_DRY) eq "1"}]
read_db $out_dir/$clock_in.odb
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings.tcl

read_parasitics $out_dir/$clock_in.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The limit is 0.6 ns over both levels (make clock-tree-check). That check
# reads the extraction as written, where the flow's slow corner takes its
# capacitance at 1.12 times: on T48 the top's sinks read 4.323 to 5.022 ns
# here and 4.230 to 4.941 ns in the check, while u_port1's registers, timed
# from the view's latency, read 4.511 to 4.940 ns here and 4.512 to 4.957
# ns there. A window of 0.38 ns here is therefore about 0.47 ns in the
# check's terms, and leaves half a stage of rounding and the later stages'
# changes inside the limit. The latest sink may move late_room later where a
# stage is rounded up, and a partition feed_room past the latest partition.
set window    0.38e-9
set late_room 0.02e-9
set feed_room 0.05e-9
set launch_keep 0.10e-9

set figures [open $out_dir/reports/$label.figures w]
proc write_figures {figures stage} {
  foreach corner {slow fast} {
    set setup [sta::worst_slack -max -scene $corner]
    set total [sta::total_negative_slack -max -scene $corner]
    set hold  [sta::worst_slack -min -scene $corner]
    puts $figures [format "%-7s %-6s wns %8.3f tns %10.3f hold %8.3f" $stage $corner $setup $total $hold]
  }
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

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

proc partition_latency {view} {
  set file [open $view]
  set text [read $file]
  close $file
  set start [string first {pin("core_clk")} $text]
  set section [string range $text $start [expr {$start + 2000}]]
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list KIND $kind] {timing_type : KIND;[^v]*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $section match value]} {
      error "eco_clock: no $kind arc on core_clk in $view"
    }
    lappend values $value
  }
  return [lmap value $values {expr {$value * 1e-9}}]
}

proc is_clock_node {inst} {
  return [string match "sg13g2_buf_*" [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [string match "sg13g2_*lgcp_*" [[$inst getMaster] getName]]
}

proc clock_input {inst} {
  return [$inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Parent of a tree node, up to the first node below the root net
proc tree_parent {inst root_net} {
  set input [clock_input $inst]
  if {$input eq "NULL" || [$input getNet] eq "NULL" || [$input getNet] eq $root_net} {
    return ""
  }
  set parent [driver_of [$input getNet]]
  if {$parent eq "" || !([is_clock_node $parent] || [is_clock_gate $parent])} {
    return ""
  }
  return $parent
}

# Arc delay of a tree cell at the slow corner, input to output
proc cell_delay {inst} {
  set name [$inst getName]
  set input [get_pins $name/[[[clock_input $inst] getMTerm] getName]]
  set output [get_pins $name/[expr {[is_clock_gate $inst] ? "GCLK" : "X"}]]
  return [expr {[worst_arrival $output] - [worst_arrival $input]}]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set mux [$block findInst u_clock_root.u_scan_mux.u_cell]
set root_net [$block findNet core_clk]

# Nets behind the clock root's mux, through buffers and clock gates
set behind_root [dict create]
set pending [list [[$mux findITerm X] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $behind_root [$net getName]]} {
    continue
  }
  dict set behind_root [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_clock_node $inst] || [is_clock_gate $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

sta::worst_slack -max
set arrivals [dict create]
foreach pin [all_registers -clock CORE_PLL -clock_pins] {
  set name [get_full_name $pin]
  if {[string match "u_port*" $name]} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || ![dict exists $behind_root [$net getName]]} {
    continue
  }
  set arrival [worst_arrival $pin]
  if {$arrival ne ""} {
    dict set arrivals $name [list $arrival $pin]
  }
}

lassign [partition_latency $::env(BLOCK_VIEWS)/psw_port_slow.lib] latency_min latency_max
set ports {}
foreach n {0 1 2 3} {
  set pin [get_pins u_port$n/core_clk]
  set net [[sta::sta_to_db_pin $pin] getNet]
  set head_name u_port${n}_clock_feed_net_0
  set head [$block findNet $head_name]
  if {$head eq "NULL"} {
    error "eco_clock: no clock feed head $head_name"
  }
  lappend ports [list u_port$n [worst_arrival $pin] $head [driver_of $head]]
}

proc window_figures {tag} {
  global arrivals ports latency_min latency_max figures window
  set top_values [lmap {name entry} $arrivals {lindex $entry 0}]
  set top_min [tcl::mathfunc::min {*}$top_values]
  set top_max [tcl::mathfunc::max {*}$top_values]
  set latest $top_max
  set earliest $top_min
  set text ""
  foreach port $ports {
    lassign $port name pin_arrival
    set first [expr {$pin_arrival + $latency_min}]
    set last [expr {$pin_arrival + $latency_max}]
    set latest [expr {max($latest, $last)}]
    set earliest [expr {min($earliest, $first)}]
    append text [format "  %s %.3f-%.3f" $name [expr {$first * 1e9}] [expr {$last * 1e9}]]
  }
  puts $figures [format "%s: %d top sinks %.3f-%.3f ns,%s; latest %.3f, earliest %.3f, skew %.3f ns" \
    $tag [dict size $arrivals] [expr {$top_min * 1e9}] [expr {$top_max * 1e9}] $text \
    [expr {$latest * 1e9}] [expr {$earliest * 1e9}] [expr {($latest - $earliest) * 1e9}]]
  return [list $latest $earliest]
}

write_figures $figures routed
set input_setup [sta::worst_slack -max -scene slow]
lassign [window_figures "input"] latest earliest
set floor [expr {$latest - $window}]
puts $figures [format "window %.3f-%.3f ns" [expr {$floor * 1e9}] [expr {$latest * 1e9}]]

# Stage delays, read off the delay buffers of clock_balance.tcl
set feed_delays {}
set branch_delays {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_port\d_clock_feed_net_0_delay_f\d+$} $name]} {
    lappend feed_delays [cell_delay $inst]
  } elseif {[regexp {_delay_b\d+_\d+$} $name] && [[$inst getMaster] getName] eq "sg13g2_buf_4"} {
    lappend branch_delays [cell_delay $inst]
  }
}
if {[llength $feed_delays] == 0 || [llength $branch_delays] == 0} {
  error "eco_clock: no delay buffers of clock_balance.tcl to read stage delays from"
}
set feed_stage [median $feed_delays]
set branch_stage [median $branch_delays]
puts $figures [format "stage delays at slow: feed buf_16 %.3f ns (median of %d), branch buf_4 %.3f ns (median of %d)" \
  [expr {$feed_stage * 1e9}] [llength $feed_delays] [expr {$branch_stage * 1e9}] [llength $branch_delays]]

# Stages are rounded to the nearest, within the room below each node
proc stage_count {seconds stage} {
  return [expr {int(round($seconds / $stage))}]
}

# ----------------------------------------------------------------------------
# Decisions
# ----------------------------------------------------------------------------

# Partition feeds. A partition's latest register may move at most
# feed_room past the latest register of all four, so that a partition that
# sets the insertion stays where it is.
set latest_port 0.0
foreach port $ports {
  set latest_port [expr {max($latest_port, [lindex $port 1] + $latency_max)}]
}
set feed_moves {}
foreach port $ports {
  lassign $port name pin_arrival head driver
  set lack [expr {$floor - ($pin_arrival + $latency_min)}]
  set room [expr {min($latest + $late_room, $latest_port + $feed_room) - ($pin_arrival + $latency_max)}]
  set stages [expr {$lack > 0 ? [stage_count $lack $feed_stage] : 0}]
  while {$stages > 0 && $stages * $feed_stage > $room} {
    incr stages -1
  }
  puts $figures [format "feed %s: registers from %.3f ns, lack %.3f, room %.3f: %d buf_16" \
    $name [expr {($pin_arrival + $latency_min) * 1e9}] [expr {$lack * 1e9}] [expr {$room * 1e9}] $stages]
  if {$stages > 0} {
    lappend feed_moves [list $name $head $driver $stages]
  }
}

# Top registers. Each register wants its lack in whole buf_4 stages,
# rounded to the nearest, as far as the paths that it starts allow: those
# keep launch_keep of setup slack at slow after the delay. Going up its
# clock tree, every tree node takes the least number of stages that any
# register below it wants, and puts in front of its clock input those
# stages less its parent's, so that the delay sits as high in the tree as
# its neighbours allow. A register that wants more than its leaf gives
# gets the rest in front of its own clock pin, in a chain shared with the
# leaf's other registers that want as many.
# Worst setup slack at slow of the paths that a register starts: that of
# its outputs
proc launch_slack {clock_pin} {
  set worst 1.0
  foreach output [get_pins -quiet -of_objects [get_cells -of_objects $clock_pin] -filter "direction == output"] {
    # The property is in the user's unit, ns
    set slack [get_property $output slack_max]
    if {[string is double -strict $slack] && $slack * 1e-9 < $worst} {
      set worst [expr {$slack * 1e-9}]
    }
  }
  return $worst
}

set want_of [dict create]
set leaf_of [dict create]
set node_want [dict create]
set parent_of [dict create]
set late_registers 0
set kept_by_launch 0
dict for {name entry} $arrivals {
  lassign $entry arrival pin
  set lack [expr {max(0.0, $floor - $arrival)}]
  set want [stage_count $lack $branch_stage]
  if {$lack > 0} {
    incr late_registers
  }
  if {$want > 0} {
    set launch [launch_slack $pin]
    while {$want > 0 && $launch - $want * $branch_stage < $launch_keep} {
      incr want -1
      incr kept_by_launch
    }
  }
  set inst [driver_of [[sta::sta_to_db_pin $pin] getNet]]
  if {$inst eq "" || !([is_clock_node $inst] || [is_clock_gate $inst])} {
    # Registers on the root net itself or behind a cell of another kind take
    # no delay, and their lack is reported
    if {$want > 0} {
      puts $figures [format "register %s: lack %.3f ns, not behind a tree node, left" $name [expr {$lack * 1e9}]]
    }
    continue
  }
  dict set want_of $name $want
  dict set leaf_of $name [$inst getName]
  while {$inst ne ""} {
    set key [$inst getName]
    if {![dict exists $node_want $key] || [dict get $node_want $key] > $want} {
      dict set node_want $key $want
    }
    set parent [tree_parent $inst $root_net]
    dict set parent_of $key [expr {$parent eq "" ? "" : [$parent getName]}]
    set inst $parent
  }
}
puts $figures "$late_registers top registers before the window; $kept_by_launch stages left out for the paths that they start"

set branch_moves {}
set total 0
dict for {key want} $node_want {
  set parent [dict get $parent_of $key]
  set own [expr {$want - ($parent eq "" ? 0 : [dict get $node_want $parent])}]
  if {$own > 0} {
    lappend branch_moves [list node $key $own {}]
    incr total $own
    puts $figures [format "node %s: %d buf_4" $key $own]
  }
}
set groups [dict create]
dict for {name want} $want_of {
  set leaf [dict get $leaf_of $name]
  set extra [expr {$want - [dict get $node_want $leaf]}]
  if {$extra > 0} {
    dict lappend groups "$leaf $extra" $name
  }
}
set register_total 0
dict for {group names} $groups {
  lassign $group leaf extra
  lappend branch_moves [list pins $leaf $extra $names]
  incr total $extra
  incr register_total [llength $names]
}
puts $figures "[llength $branch_moves] tree nodes and register groups take $total buf_4 ($register_total registers in [dict size $groups] groups behind a leaf)"

# The window that the decisions aim at, with each stage taken at its
# measured delay
set aimed {}
set aimed_names {}
dict for {name entry} $arrivals {
  lassign $entry arrival pin
  set stages [expr {[dict exists $want_of $name] ? [dict get $want_of $name] : 0}]
  lappend aimed [expr {$arrival + $stages * $branch_stage}]
  lappend aimed_names [list [expr {$arrival + $stages * $branch_stage}] $name]
}
foreach entry [lrange [lsort -real -index 0 $aimed_names] 0 4] {
  puts $figures [format "aimed early: %.3f ns %s" [expr {[lindex $entry 0] * 1e9}] [lindex $entry 1]]
}
set aimed_latest [tcl::mathfunc::max {*}$aimed]
set aimed_earliest [tcl::mathfunc::min {*}$aimed]
set aimed_top [list $aimed_earliest $aimed_latest]
set moved_ports [dict create]
foreach move $feed_moves {
  dict set moved_ports [lindex $move 0] [lindex $move 3]
}
foreach port $ports {
  lassign $port name pin_arrival
  set stages [expr {[dict exists $moved_ports $name] ? [dict get $moved_ports $name] : 0}]
  set shift [expr {$pin_arrival + $stages * $feed_stage}]
  set aimed_latest [expr {max($aimed_latest, $shift + $latency_max)}]
  set aimed_earliest [expr {min($aimed_earliest, $shift + $latency_min)}]
}
puts $figures [format "aimed: top sinks %.3f-%.3f ns, both levels %.3f-%.3f ns, skew %.3f ns" \
  [expr {[lindex $aimed_top 0] * 1e9}] [expr {[lindex $aimed_top 1] * 1e9}] \
  [expr {$aimed_earliest * 1e9}] [expr {$aimed_latest * 1e9}] [expr {($aimed_latest - $aimed_earliest) * 1e9}]]
flush $figures
if {$dry || ([llength $feed_moves] == 0 && [llength $branch_moves] == 0)} {
  if {$dry} {
    puts $figures "dry run: nothing changed"
  } else {
    puts $figures "nothing to change: the input is written unchanged"
    write_db $out_dir/$clock_out.odb
  }
  close $figures
  exit
}

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/psw_top/groute_options.tcl

set new_cells {}
foreach move $feed_moves {
  lassign $move name head driver stages
  set box [$driver getBBox]
  set location [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set tag ${name}_clock_feed_${label}_$stage
    # The new buffer drives the head net, and insert_buffer appends a
    # number to the name given
    insert_buffer -net [get_nets [$head getName]] -buffer_cell sg13g2_buf_16 -location $location \
      -buffer_name $tag -net_name ${tag}_net
    set buffer [driver_of $head]
    if {![string match ${tag}* [$buffer getName]]} {
      error "eco_clock: insert_buffer made no $tag"
    }
    lappend new_cells $buffer
  }
  puts $figures "feed $name: $stages buf_16 beside [$driver getName]"
}

set group_count 0
foreach move $branch_moves {
  lassign $move kind key stages names
  set inst [$block findInst $key]
  if {$kind eq "node"} {
    set pins [get_pins $key/[[[clock_input $inst] getMTerm] getName]]
    set tag_stem ${key}_${label}
    set box [$inst getBBox]
  } else {
    # A register group's chain stands beside its first register
    set pins [get_pins $names]
    set tag_stem ${key}_${label}_r$group_count
    incr group_count
    set box [[[sta::sta_to_db_pin [lindex $pins 0]] getInst] getBBox]
  }
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set tag ${tag_stem}_$stage
    insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_4 -location $location \
      -buffer_name $tag -net_name ${tag}_net
    set buffer [driver_of [[sta::sta_to_db_pin [lindex $pins 0]] getNet]]
    if {![string match ${tag}* [$buffer getName]]} {
      error "eco_clock: insert_buffer made no $tag"
    }
    lappend new_cells $buffer
  }
}
puts $figures "new cells [llength $new_cells]"

# Legalisation moves the new cells only. In a trial that also freed their
# neighbours (as psw_top/eco_fix.tcl does), 181 moved cells took 782 nets
# into the reroute, and one data net of the scheduler came back on a detour
# at 0.334 pF instead of 0.133 pF (-0.39 ns), so here no data net is touched.
set movable [dict create]
foreach inst $new_cells {
  dict set movable [$inst getName] 1
}
set locked {}
set locations [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $movable [$inst getName]]} {
    dict set locations [$inst getName] [$inst getLocation]
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set farthest 0
foreach inst $new_cells {
  lassign [dict get $locations [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  set farthest [expr {max($farthest, [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]])}]
}
puts $figures [format "new cells moved up to %.1f um in legalisation" $farthest]

set touched [dict create]
foreach inst $new_cells {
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
puts $figures "nets routed again [dict size $touched]"
flush $figures

# As in psw_top/eco_fix.tcl, the guides come from a whole global route and
# the detailed router routes only the nets without wires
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
write_db $out_dir/$clock_out.odb

# The pass is judged on its own extraction, read in this session after the
# database is written (extraction drops the router's patches)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/${clock_out}_check.spef
read_parasitics $out_dir/${clock_out}_check.spef
write_figures $figures checked
sta::worst_slack -max
foreach name [dict keys $arrivals] {
  set pin [lindex [dict get $arrivals $name] 1]
  dict set arrivals $name [list [worst_arrival $pin] $pin]
}
set ports [lmap port $ports {lreplace $port 1 1 [worst_arrival [get_pins [lindex $port 0]/core_clk]]}]
window_figures "output"
close $figures
