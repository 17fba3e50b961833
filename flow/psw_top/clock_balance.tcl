# ============================================================================
# clock_balance.tcl
# Core tree of the top balanced against the partitions
# ============================================================================

# The tree builder gives the four partition clock pins a tree of their own
# and balances neither it nor the register tree against the latency inside
# the partitions. The partition view gives that latency (its clock tree
# path arcs), and repeaters are added at the root of whichever tree arrives
# early until the top's registers and the partitions' registers meet.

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

proc partition_latency {view} {
  set file [open $view]
  set text [read $file]
  close $file
  set start [string first {pin("core_clk")} $text]
  set section [string range $text $start [expr {$start + 2000}]]
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\) \\{\\s*values\\(\"(\[0-9.\]+)\"\\)" $section -> value
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0 * 1e-9}]
}

proc subtree_reaches {net targets} {
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst getName] in $targets} {
        return 1
      }
      if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return 0
}

set block      [ord::get_db_block]
set partitions {u_port0 u_port1 u_port2 u_port3}
set latency    [partition_latency $::env(BLOCK_VIEWS)/psw_port_slow.lib]

# Root branches of the core tree: the one that reaches the partitions and
# the one that reaches the top's registers
set root_net [$block findNet core_clk]
set partition_branch ""
set register_branch ""
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
    continue
  }
  set branch [[$inst findITerm X] getNet]
  if {[subtree_reaches $branch $partitions]} {
    set partition_branch $branch
  } else {
    set register_branch $branch
  }
}
if {$partition_branch eq "" || $register_branch eq ""} {
  error "clock balance: the core tree has no separate partition and register branches"
}

set registers {}
foreach pin [all_registers -clock CORE_PLL -clock_pins] {
  if {![string match "u_port*" [get_full_name $pin]]} {
    lappend registers $pin
  }
}

proc imbalance {} {
  set total 0.0
  foreach pin $::registers {
    set total [expr {$total + [worst_arrival $pin]}]
  }
  set register_mean [expr {$total / [llength $::registers]}]
  set total 0.0
  foreach partition $::partitions {
    set total [expr {$total + [worst_arrival [get_pins $partition/core_clk]]}]
  }
  set partition_mean [expr {$total / 4 + $::latency}]
  return [list $register_mean $partition_mean]
}

# One repeater at a time at the early branch's root, each about 0.1 ns
set step 0
while {$step < 30} {
  lassign [imbalance] register_mean partition_mean
  set gap [expr {$partition_mean - $register_mean}]
  puts [format "clock balance %2d: top registers %.3f ns, partition registers %.3f ns" \
    $step [expr {$register_mean * 1e9}] [expr {$partition_mean * 1e9}]]
  if {abs($gap) < 0.06e-9} {
    break
  }
  if {$gap > 0} {
    set branch $register_branch
  } else {
    set branch $partition_branch
  }
  set microns [$block getDbUnitsPerMicron]
  set location {}
  foreach iterm [$branch getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach value [[$iterm getInst] getLocation] {
        lappend location [expr {$value / double($microns)}]
      }
    }
  }
  insert_buffer -net [$branch getName] -buffer_cell sg13g2_buf_8 \
    -buffer_name clock_balance_$step -net_name clock_balance_net_$step -location $location
  estimate_parasitics -placement
  incr step
}
