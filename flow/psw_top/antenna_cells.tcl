# ============================================================================
# antenna_cells.tcl
# Antenna diodes at the partitions' boundary
# ============================================================================

# The partition's abstract carries no antenna values, so the router can't
# see a long top wire that ends on a gate inside a partition, or one that a
# partition's pin drives onto a top gate. A diode is therefore placed beside
# every partition input and beside every top gate that a partition drives,
# before global routing, and legalized with the other cells.

set block   [ord::get_db_block]
set diode   [[ord::get_db] findMaster sg13g2_antennanp]
set height  [$diode getHeight]
set count   0

proc add_diode {block diode net x y} {
  upvar count count
  set inst [odb::dbInst_create $block $diode "boundary_diode_$count"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr count
}

foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "psw_port"} {
    continue
  }
  set box [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set pin_box [$iterm getBBox]
      set x [$pin_box xMin]
      if {[$pin_box yMin] > ([$box yMin] + [$box yMax]) / 2} {
        set y [$box yMax]
      } else {
        set y [expr {[$box yMin] - $height}]
      }
      add_diode $block $diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal] || [[$sink getInst] isBlock]} {
          continue
        }
        set location [[$sink getInst] getLocation]
        add_diode $block $diode $net [lindex $location 0] [lindex $location 1]
      }
    }
  }
}
puts "antenna cells: $count diodes at the partitions' boundary"

detailed_placement
check_placement -verbose
global_connect

# The stage estimated wires before these cells, for the constraints' port
# budgets; the estimate follows the new placement, or the next repair stops
# on an inconsistent parasitics state (EST-0104)
estimate_parasitics -placement
