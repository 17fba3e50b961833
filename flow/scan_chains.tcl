# ============================================================================
# scan_chains.tcl
# Scan chains stitched in placement order
# ============================================================================

set db      [ord::get_db]
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set level   $::env(LEVEL)
set scan_en [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# The root of a flop's clock is the block pin or the cell, a clock mux, where
# its tree starts. Clock gates and buffers on the way pass the clock on.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    switch -glob -- [[$cell getMaster] getName] {
      sg13g2_*lgcp_* {
        set net [[$cell findITerm CLK] getNet]
      }
      sg13g2_buf_* -
      sg13g2_inv_* {
        set net [[$cell findITerm A] getNet]
      }
      default {
        return [$cell getName]
      }
    }
  }
  return ""
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {($::dbu_half * ([$box xMin] + [$box xMax]))}] \
               [expr {($::dbu_half * ([$box yMin] + [$box yMax]))}]]
}
set dbu_half [expr {0.5 / $dbu}]

# Scan flops of the level, synchroniser stages and the clock root's own flops
# being plain flops already
proc scan_flops {} {
  set flops {}
  foreach inst [$::block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      set name [$inst getName]
      if {[regexp {stage[12]_q_reg$|^u_clock_root\.} $name]} {
        error "scan_chains: $name must stay a plain flop"
      }
      lappend flops $inst
    }
  }
  return $flops
}

# ----------------------------------------------------------------------------
# Ordering and stitching
# ----------------------------------------------------------------------------

# Nearest neighbour by Manhattan distance, from the point x y
proc order_by_location {insts x y} {
  set left {}
  foreach inst $insts {
    lappend left [list $inst {*}[centre $inst]]
  }
  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach item $left {
      lassign $item inst item_x item_y
      set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] inst x y
    lappend order $inst
    set left [lreplace $left $best $best]
  }
  return $order
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "scan_chains: net $name exists already"
  }
  return $net
}

proc new_inst {master name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "scan_chains: instance $name exists already"
  }
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Each flop shifts from the net before it, and the last Q net is returned
proc stitch {net flops} {
  foreach inst $flops {
    [$inst findITerm SCD] connect $net
    [$inst findITerm SCE] connect $::scan_en
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [new_net [$inst getName]_scan_q]
      $q connect $net
    }
  }
  return $net
}

# The latch is open while the launching clock is low, so the flop after it
# takes the data half a cycle after launch, whatever the skew between trees
proc lockup_latch {name data clock x y} {
  set latch [new_inst sg13g2_dllrq_1 $name $x $y]
  set tie [new_inst sg13g2_tiehi ${name}_tie $x $y]
  set reset_n [new_net ${name}_reset_n]
  [$tie findITerm L_HI] connect $reset_n
  [$latch findITerm RESET_B] connect $reset_n
  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect $clock
  set q [new_net ${name}_q]
  [$latch findITerm Q] connect $q
  return $q
}

# ----------------------------------------------------------------------------
# Flops by clock tree
# ----------------------------------------------------------------------------

if {$level eq "psw_port"} {
  set trees {core_clk core u_pclk_mux.u_cell port}
} else {
  set trees {u_clock_root.u_scan_mux.u_cell core}
}
foreach {root tree} $trees {
  set flops($tree) {}
}
foreach inst [scan_flops] {
  set root [clock_root $inst]
  if {![dict exists $trees $root]} {
    error "scan_chains: [$inst getName] is clocked from '$root', on no known tree"
  }
  lappend flops([dict get $trees $root]) $inst
}

set chains {}

# ----------------------------------------------------------------------------
# Partition: core segment and PCLK segment
# ----------------------------------------------------------------------------

# The PCLK segment starts with a lockup latch on core_clk, because the chain
# before it at the top shifts on the core tree
if {$level eq "psw_port"} {
  set core_clock [[$block findBTerm core_clk] getNet]
  foreach segment {0 1} tree {core port} {
    set scan_in [$block findBTerm "scan_in\[$segment\]"]
    set scan_out [$block findBTerm "scan_out\[$segment\]"]
    set order [order_by_location $flops($tree) {*}[centre $scan_in]]
    set net [$scan_in getNet]
    set elements {}
    if {$tree eq "port"} {
      set latch_name scan_lockup_$segment
      set net [lockup_latch $latch_name $net $core_clock {*}[centre [lindex $order 0]]]
      lappend elements [$block findInst $latch_name]
    }
    set net [stitch $net $order]
    lappend elements {*}$order

    # The RTL ties scan_out low, and its tie cell goes once nothing else uses it
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    set tie [driver_of $tie_net]
    if {$tie ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $tie_net
    }

    # scan_out gets a buffer of its own, since the last Q may also drive a port
    set buffer [new_inst sg13g2_buf_2 scan_out_buffer_$segment {*}[centre [lindex $order end]]]
    set out_net [new_net scan_out_net_$segment]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out_net
    $scan_out connect $out_net

    lappend chains [list $segment "scan_in\[$segment\]" "scan_out\[$segment\]" [llength $order] $elements]
  }
}

# ----------------------------------------------------------------------------
# Top: eight chains through the partitions
# ----------------------------------------------------------------------------

# Chain 2p+1 is partition p's PCLK segment alone, as the RTL wires it. Chain
# 2p runs through partition p's core segment, then through a lockup latch
# onto the top's tree and a quarter of the top's flops, taken west to east.
# The partitions' scan_in pins so stay on the scan_in ports, as synthesised,
# and only the even scan_out ports move, from the partitions to the top's
# last flops.
if {$level eq "psw_top"} {
  set core_clock [[[$block findInst u_clock_root.u_scan_mux.u_cell] findITerm X] getNet]
  set by_x {}
  foreach inst $flops(core) {
    lappend by_x [list $inst [lindex [centre $inst] 0]]
  }
  set by_x [lsort -real -index 1 $by_x]
  set total [llength $by_x]
  foreach port {0 1 2 3} {
    set chain [expr {2 * $port}]
    set share {}
    foreach item [lrange $by_x [expr {$port * $total / 4}] [expr {($port + 1) * $total / 4 - 1}]] {
      lappend share [lindex $item 0]
    }

    # The port buffer that buffer_ports put on scan_out goes with the wire
    set partition [$block findInst u_port$port]
    set partition_out [$partition findITerm "scan_out\[0\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$scan_out getNet]
    $scan_out disconnect
    set buffer [driver_of $port_net]
    if {$buffer ne "NULL" && ![[$buffer getInst] isBlock]} {
      odb::dbInst_destroy [$buffer getInst]
      odb::dbNet_destroy $port_net
    }

    set net [$partition_out getNet]
    set latch_name scan_lockup_$chain
    set net [lockup_latch $latch_name $net $core_clock {*}[centre $partition_out]]
    set order [order_by_location $share {*}[centre $partition_out]]
    set net [stitch $net $order]
    set elements [list $partition [$block findInst $latch_name] {*}$order]

    set buffer [new_inst sg13g2_buf_2 scan_out_buffer_$chain {*}[centre [lindex $order end]]]
    set out_net [new_net scan_out_net_$chain]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out_net
    $scan_out connect $out_net

    lappend chains [list $chain "scan_in\[$chain\]" "scan_out\[$chain\]" [llength $order] $elements]
    lappend chains [list [expr {$chain + 1}] "scan_in\[[expr {$chain + 1}]\]" "scan_out\[[expr {$chain + 1}]\]" 0 \
      [list $partition]]
  }
}

# ----------------------------------------------------------------------------
# Checks and chain file
# ----------------------------------------------------------------------------

# A chain that ends on a synchroniser's first stage breaks the crossing rules
foreach chain $chains {
  set last [lindex $chain 4 end]
  if {[string match *stage1_q* [$last getName]]} {
    error "scan_chains: chain [lindex $chain 0] ends on [$last getName]"
  }
}

set file [open $::env(OUT_DIR)/scan_chains.txt w]
puts $file "# chain scan_in scan_out flops, then each element from scan_in on"
foreach chain $chains {
  lassign $chain index scan_in scan_out length elements
  puts $file "chain $index $scan_in $scan_out $length"
  foreach inst $elements {
    puts $file "  [$inst getName] [[$inst getMaster] getName]"
  }
  puts [format "scan_chains: chain %d %-12s -> %-12s %5d flops" $index $scan_in $scan_out $length]
}
close $file
