# ============================================================================
# macro_clocks.tcl
# SRAM clock pins moved onto the register tree
# ============================================================================

# The tree builder gives macros a shallow tree of their own, which clocked
# the SRAMs up to 2 ns before the flops around them. Their clock pins are
# therefore taken off before the tree is built and hung afterwards on the
# nearest leaf net of their own clock that has room under the fanout limit.

proc detach_macro_clocks {master_name pin_names} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    foreach pin_name $pin_names {
      set iterm [$inst findITerm $pin_name]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      lappend detached [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
  return $detached
}

# Leaf nets of a tree: driven by a clock buffer below the root net, with
# flops among their loads
proc tree_leaf_nets {root_name} {
  set leaves {}
  set queue [list [[ord::get_db_block] findNet $root_name]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set has_sink 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
        set output_net [[$inst findITerm X] getNet]
        if {$output_net ne "NULL"} {
          lappend queue $output_net
        }
      } else {
        set has_sink 1
      }
    }
    if {$has_sink} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc attach_macro_clocks {detached fanout_limit} {
  foreach entry $detached {
    lassign $entry iterm root_name
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach net [tree_leaf_nets $root_name] {
      set driver [net_driver $net]
      if {$driver eq "" || [llength [$net getITerms]] > $fanout_limit} {
        continue
      }
      set driver_box [[$driver getInst] getBBox]
      set distance [expr {abs([$driver_box xMin] - $x) + abs([$driver_box yMin] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no leaf net of $root_name has room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    $iterm connect $best
    puts [format "macro clock %s/%s on %s, driver %.1f um away" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / 1000.0}]]
  }
}
