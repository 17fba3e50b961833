# ============================================================================
# clock_balance.tcl
# Partition clock branches brought into one window
# ============================================================================

# With the register gates, the tree builder left the partition's PCLK
# registers from 1.72 to 2.29 ns at slow (placement estimates), the late tail
# behind small gates whose branches got three buffer levels, while the limit
# on PCLK skew is 0.5 ns with the SRAM write clocks. Each clock's branches are
# brought to within branch_window of its latest branch, with the delay put as
# high in the tree as the neighbours allow, as chains of buf_4, and a gate's
# branch delayed ahead of the gate.
set block [ord::get_db_block]
set branch_window 0.30e-9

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

proc tree_parent {inst} {
  set input [clock_input $inst]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return ""
  }
  set parent [driver_of [$input getNet]]
  if {$parent eq "" || !([is_clock_node $parent] || [is_clock_gate $parent])} {
    return ""
  }
  return $parent
}

proc branch_means {registers} {
  estimate_parasitics -placement
  sta::worst_slack -max
  set sinks [dict create]
  foreach pin $registers {
    set leaf [driver_of [[sta::sta_to_db_pin $pin] getNet]]
    if {$leaf eq "" || !([is_clock_node $leaf] || [is_clock_gate $leaf])} {
      continue
    }
    set arrival [worst_arrival $pin]
    if {$arrival ne ""} {
      dict lappend sinks [$leaf getName] $arrival
    }
  }
  set means [dict create]
  dict for {name arrivals} $sinks {
    dict set means $name [expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  return $means
}

# Stages counted at 0.14 ns, as at the top: rounded down in the first round
# and to the nearest in the rounds that top up
set stage_delay 0.14e-9
proc stage_count {seconds round} {
  set stages [expr {$seconds / $::stage_delay}]
  return [expr {$round == 0 ? int($stages) : int(round($stages))}]
}

proc delay_node {inst stages tag} {
  set name [$inst getName]
  set pin [get_pins $name/[[[clock_input $inst] getMTerm] getName]]
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_4 \
      -buffer_name ${name}_delay_${tag}_$stage -net_name ${name}_delay_${tag}_net_$stage
  }
  return $stages
}

# Registers by tree, from the block pin or the PCLK scan mux where the tree
# starts, since in the flow the core clock also reaches the PCLK registers
# through that mux
proc tree_root {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    if {!([is_clock_node $driver] || [is_clock_gate $driver])} {
      return [$driver getName]
    }
    set net [[clock_input $driver] getNet]
  }
  return ""
}

set trees [dict create]
foreach pin [all_registers -clock_pins] {
  if {![is_clock_gate [[sta::sta_to_db_pin $pin] getInst]]} {
    dict lappend trees [tree_root $pin] $pin
  }
}
dict for {root pins} $trees {
  puts "branch balance: [llength $pins] registers on the tree from $root"
}

# ----------------------------------------------------------------------------
# Scan mux branch
# ----------------------------------------------------------------------------

# The tree builder balances the core clock's branch into the PCLK scan mux
# as if the mux were a register, with a chain of 18 delay buffers (1.8 ns at
# slow). In shift that puts the PCLK tree behind the core tree, and the
# shift hold repair then padded 2,594 paths, some of them gen2 setup paths.
# The branch carries no clock in gen2 or gen1, so the chain goes before any
# repair, and the mux takes the core clock from the block pin's net, ahead
# of the tree, so that in shift the PCLK tree starts near where the core
# tree's registers end up (1,278 shift hold buffers with the mux on a leaf
# net of the core tree).
set root_net [[$block findBTerm core_clk] getNet]
set mux [$block findInst u_pclk_mux.u_cell]
set chain {}
foreach pin {A0 A1} {
  set iterm [$mux findITerm $pin]
  set net [$iterm getNet]
  set driver [driver_of $net]
  set links {}
  while {$driver ne "" && [string match "delaybuf_*" [$driver getName]] && [llength [$net getITerms]] == 2} {
    lappend links $driver
    set net [[$driver findITerm A] getNet]
    set driver [driver_of $net]
  }
  if {[llength $links]} {
    $iterm disconnect
    $iterm connect $root_net
    foreach inst $links {
      set output_net [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
    }

    # Tree buffers left with no load go too
    set driver [driver_of $net]
    while {$driver ne "" && [llength [$net getITerms]] == 1 && [is_clock_node $driver]} {
      set input_net [[$driver findITerm A] getNet]
      lappend links $driver
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $input_net
      set driver [driver_of $net]
    }
    lappend chain {*}$links
  }
}
puts "branch balance: [llength $chain] delay buffers taken off the PCLK scan mux branch"

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------

foreach {clock root} {CORE_PLL core_clk PCLK u_pclk_mux.u_cell} {
  set registers [dict get $trees $root]

  # A node that drives registers and further tree nodes gets a leaf buffer
  # for its registers, so that they can be delayed alone
  set loads [dict create]
  foreach pin $registers {
    set leaf [driver_of [[sta::sta_to_db_pin $pin] getNet]]
    if {$leaf ne "" && ([is_clock_node $leaf] || [is_clock_gate $leaf])} {
      dict lappend loads [$leaf getName] $pin
    }
  }
  set split 0
  dict for {name pins} $loads {
    set nodes 0
    foreach iterm [[$block findInst $name] getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && ([is_clock_node [$load getInst]] || [is_clock_gate [$load getInst]])} {
          incr nodes
        }
      }
    }
    if {$nodes > 0} {
      insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_8 \
        -buffer_name ${name}_leaf -net_name ${name}_leaf_net
      incr split
    }
  }
  puts "branch balance $clock: [llength $registers] registers, $split shared buffers given a leaf of their own"

  for {set round 0} {$round < 6} {incr round} {
    set means  [branch_means $registers]
    set sorted [lsort -real [dict values $means]]
    set count  [llength $sorted]
    set floor  [expr {[lindex $sorted end] - $branch_window}]
    puts [format "branch balance %s %d: %d branches, deciles %s ns, floor %.3f ns" $clock $round $count \
      [join [lmap decile {0 1 2 3 4 5 6 7 8 9 10} {format %.3f [expr {[lindex $sorted [expr {$decile * ($count - 1) / 10}]] * 1e9}]}] " "] \
      [expr {$floor * 1e9}]]

    # What each branch lacks, and the least that any branch below a node lacks
    set need [dict create]
    set parent_of [dict create]
    dict for {name mean} $means {
      set lack [expr {max(0.0, $floor + 0.05e-9 - $mean)}]
      if {$lack < 0.08e-9} {
        set lack 0.0
      }
      set inst [$block findInst $name]
      while {$inst ne ""} {
        set key [$inst getName]
        if {![dict exists $need $key] || [dict get $need $key] > $lack} {
          dict set need $key $lack
        }
        set parent [tree_parent $inst]
        dict set parent_of $key [expr {$parent eq "" ? "" : [$parent getName]}]
        set inst $parent
      }
    }
    set added 0
    dict for {name lack} $need {
      set parent [dict get $parent_of $name]
      set above [expr {$parent eq "" ? 0.0 : [dict get $need $parent]}]
      set stages [expr {[stage_count $lack $round] - [stage_count $above $round]}]
      if {$stages > 0} {
        incr added [delay_node [$block findInst $name] $stages [string tolower $clock]$round]
      }
    }
    puts "branch balance $clock $round: $added buffers"
    if {$added == 0} {
      break
    }
  }
}
