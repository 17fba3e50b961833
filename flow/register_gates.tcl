# ============================================================================
# register_gates.tcl
# Clock gates split by register cluster and placed
# ============================================================================

# A register group that spans the block (an egress line runs over 800 um,
# one bit per slice of the line FIFO) takes one gate for each cluster of its
# registers, so that the ungated tree reaches each cluster and no gated
# branch runs across the block. Clusters come from k-means on the global
# placement, with k raised until no register lies more than
# gate_cluster_reach from its cluster's centre. Each gate then stands at its
# cluster's centre, and legalization follows.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set gate_cluster_reach 200.0

proc sink_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Farthest-point seeds and ten rounds of k-means; returns a cluster index per point
proc cluster_points {points k} {
  set centre [mean_point $points]
  set seeds {}
  set best -1.0
  foreach point $points {
    if {[distance $point $centre] > $best} {
      set best [distance $point $centre]
      set seed $point
    }
  }
  lappend seeds $seed
  while {[llength $seeds] < $k} {
    set best -1.0
    foreach point $points {
      set nearest 1e30
      foreach other $seeds {
        set nearest [expr {min($nearest, [distance $point $other])}]
      }
      if {$nearest > $best} {
        set best $nearest
        set seed $point
      }
    }
    lappend seeds $seed
  }

  for {set round 0} {$round < 10} {incr round} {
    set labels {}
    foreach point $points {
      set nearest 1e30
      set label 0
      for {set c 0} {$c < $k} {incr c} {
        set d [distance $point [lindex $seeds $c]]
        if {$d < $nearest} {
          set nearest $d
          set label $c
        }
      }
      lappend labels $label
    }
    for {set c 0} {$c < $k} {incr c} {
      set members {}
      foreach point $points label $labels {
        if {$label == $c} {
          lappend members $point
        }
      }
      if {[llength $members]} {
        lset seeds $c [mean_point $members]
      }
    }
  }
  return [list $labels $seeds]
}

proc place_at {inst point} {
  set master [$inst getMaster]
  $inst setLocation [expr {round([lindex $point 0] - [$master getWidth] / 2.0)}] \
    [expr {round([lindex $point 1] - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set clones 0
set report {}
foreach inst $gates {
  set gated_net [[$inst findITerm GCLK] getNet]
  set sinks {}
  set points {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend sinks $iterm
      lappend points [sink_centre $iterm]
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }

  # Fewest clusters within reach, at least 16 registers each
  set reach [expr {$gate_cluster_reach * $dbu}]
  set most  [expr {max(1, [llength $sinks] / 16)}]
  for {set k 1} {$k <= $most} {incr k} {
    lassign [cluster_points $points $k] labels centres
    set farthest 0.0
    foreach point $points label $labels {
      set farthest [expr {max($farthest, [distance $point [lindex $centres $label]])}]
    }
    if {$farthest <= $reach} {
      break
    }
  }
  set k [llength $centres]
  lappend report [list [$inst getName] [llength $sinks] $k [expr {$farthest / $dbu}]]

  # The first cluster keeps the gate, the others get copies on new nets
  place_at $inst [lindex $centres 0]
  for {set c 1} {$c < $k} {incr c} {
    set name  "[$inst getName]_$c"
    set clone [odb::dbInst_create $block [$inst getMaster] $name]
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated_net getName]_$c"]
    $net setSigType [$gated_net getSigType]
    [$clone findITerm GCLK] connect $net
    foreach iterm $sinks label $labels {
      if {$label == $c} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    place_at $clone [lindex $centres $c]
    incr clones
  }
}
global_connect

puts "register_gates: [llength $gates] gates, $clones copies added for clusters"
foreach entry [lsort -integer -decreasing -index 2 $report] {
  puts [format "register_gates: %-58s %5d registers %3d clusters, farthest %6.1f um" {*}$entry]
}
