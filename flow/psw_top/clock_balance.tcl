# ============================================================================
# clock_balance.tcl
# Core clock feeds of the partitions
# ============================================================================

# The tree builder put the four partition clock pins on the clock gates'
# tree, 4.0 ns from the pin, and balanced nothing against the latency inside
# the partitions. The partition pins are therefore taken off before the tree
# is built, and each gets a repeater chain of its own from the clock root.
# Repeaters are then added at the head of whichever side arrives early,
# until the top's registers and the partitions' registers meet. The
# partition's own latency comes from its view (its clock tree path arcs).

# The merge-register guides serve global placement only. Detailed placement
# after the tree crashed in its group pass (placeGroups), so the guides are
# dropped here and the cells keep their places.
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

proc worst_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set worst ""
  while {[$paths has_next]} {
    set path [$paths next]
    set arrival [$path arrival]
    if {$worst eq "" || $arrival > $worst} {
      set worst $arrival
    }
  }
  $paths finish
  return $worst
}

proc mean_arrival {pins} {
  sta::worst_slack -max
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [worst_arrival $pin]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "clock balance: no arrival at any of [llength $pins] clock pins"
  }
  return [expr {$total / $count}]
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
      error "clock balance: no $kind arc on core_clk in $view"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0 * 1e-9}]
}

proc place_buffer {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

set block    [ord::get_db_block]
set buffer   [[ord::get_db] findMaster sg13g2_buf_16]
set microns  [$block getDbUnitsPerMicron]
set latency  [partition_latency $::env(BLOCK_VIEWS)/psw_port_slow.lib]
set root_net [$block findNet core_clk]

# ----------------------------------------------------------------------------
# Clock root cells
# ----------------------------------------------------------------------------

# The wrappers' OR and mux at drive 1 took 2.1 ns into the tree, so both are
# sized up here
[$block findInst u_clock_root.u_clock_or.u_cell] swapMaster [[ord::get_db] findMaster sg13g2_or2_2]
[$block findInst u_clock_root.u_scan_mux.u_cell] swapMaster [[ord::get_db] findMaster sg13g2_mux2_2]

# ----------------------------------------------------------------------------
# Partition feeds
# ----------------------------------------------------------------------------

# One repeater every 300 um on the line from the clock root to the pin
set root_box [[$block findInst u_clock_root.u_scan_mux.u_cell] getBBox]
set feed_heads {}
foreach entry $partition_clocks {
  lassign $entry iterm root_name
  set partition [[$iterm getInst] getName]
  set pin_box [$iterm getBBox]
  set x0 [$root_box xMin]
  set y0 [$root_box yMin]
  set x1 [$pin_box xMin]
  set y1 [expr {[$pin_box yMax] + 10 * $microns}]
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($microns)}]
  set stages [expr {max(1, int(ceil($length / 300.0)))}]
  set input $root_net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set fraction [expr {($stage + 1.0) / $stages}]
    set x [expr {$x0 + ($x1 - $x0) * $fraction}]
    set y [expr {$y0 + ($y1 - $y0) * $fraction}]
    set inst [place_buffer $block $buffer ${partition}_clock_feed_$stage $x $y]
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${partition}_clock_feed_net_$stage]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    if {$stage == 0} {
      lappend feed_heads $output
    }
    set input $output
  }
  $iterm connect $input
  puts [format "clock feed %s: %d repeaters over %.0f um" $partition $stages $length]
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

set registers {}
foreach pin [all_registers -clock CORE_PLL -clock_pins] {
  if {![string match "u_port*" [get_full_name $pin]]} {
    lappend registers $pin
  }
}
set partition_pins [lmap entry $partition_clocks {get_pins [[[lindex $entry 0] getInst] getName]/core_clk}]

# The top's tree hangs on the root through its first buffer, which a
# repeater can delay without touching the feeds
set tree_inputs {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && ![string match "*_clock_feed_*" [[$iterm getInst] getName]]} {
    lappend tree_inputs [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}

# The feeds differ in length, so the early ones are first delayed to the
# latest partition pin
set feed_of [dict create]
foreach head $feed_heads pin $partition_pins {
  dict set feed_of [get_full_name $pin] $head
}
for {set round 0} {$round < 20} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack -max
  set arrivals [dict create]
  foreach pin $partition_pins {
    dict set arrivals [get_full_name $pin] [worst_arrival $pin]
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set early [dict filter $arrivals script {name arrival} {expr {$latest - $arrival > 0.06e-9}}]
  puts [format "clock feeds %2d: partition pins %s ns" $round \
    [join [lmap arrival [dict values $arrivals] {format %.3f [expr {$arrival * 1e9}]}] " "]]
  if {[dict size $early] == 0} {
    break
  }
  foreach name [dict keys $early] {
    set head [dict get $feed_of $name]
    insert_buffer -net [$head getName] -buffer_cell sg13g2_buf_16 \
      -buffer_name [$head getName]_delay_f$round -net_name [$head getName]_delay_f${round}_net
  }
}

set step 0
while {$step < 40} {
  estimate_parasitics -placement
  set register_mean  [mean_arrival $registers]
  set partition_mean [expr {[mean_arrival $partition_pins] + $latency}]
  set gap [expr {$partition_mean - $register_mean}]
  puts [format "clock balance %2d: top registers %.3f ns, partition registers %.3f ns" \
    $step [expr {$register_mean * 1e9}] [expr {$partition_mean * 1e9}]]
  if {abs($gap) < 0.06e-9} {
    break
  }
  if {$gap > 0} {
    insert_buffer -load_pins $tree_inputs -buffer_cell sg13g2_buf_16 \
      -buffer_name clock_balance_tree_$step -net_name clock_balance_tree_net_$step
    # The new repeater now drives the tree, and the next one goes ahead of it
    set tree_inputs {}
    foreach iterm [[$block findNet core_clk] getITerms] {
      set name [[$iterm getInst] getName]
      if {[$iterm isInputSignal] && [string match "clock_balance_tree_*" $name]} {
        lappend tree_inputs [get_pins $name/A]
      }
    }
  } else {
    foreach head $feed_heads {
      set name [$head getName]
      insert_buffer -net $name -buffer_cell sg13g2_buf_16 \
        -buffer_name ${name}_delay_$step -net_name ${name}_delay_net_$step
    }
  }
  incr step
}
