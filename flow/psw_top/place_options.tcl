# ============================================================================
# psw_top/place_options.tcl
# Global placement density and modes of the top
# ============================================================================

# Routability mode diverged at the top (GPL-0305), whose few spine cells lie
# among the four partitions
# At the top the spine's cells gathered in its middle 3 mm at 40 to 58%
# (run T10), and the global routes overflowed where the outer ports' nets
# meet that cluster, so the top's target density is 0.50
# Timing-driven mode pulls the scheduler's and route lookup's long nets
# together. With wire estimates fitted to the extracted spine, placement
# repair ended at -1.426 ns with it and at -3.819 ns without (runs T16, T15).
set modes -timing_driven
set density 0.50

# Route lookup registers
# The lookup's 18-level compare of lookup_addr_q against the bridges'
# windows (u_cfg) ends in route_rsp_*. Left free, the placer put u_route's
# registers in the spine's bottom 100 um over u_port1's pins, below u_cfg's,
# so the compare cone ran up and down the spine (-1.389 ns at placement, run
# T41). Held above that band but still over u_port1's pins (run T43), they
# kept the four ports' route requests and u_cfg's settings converging on the
# spine over u_port1, where the reroute after the ECO overflowed (267 edges,
# among them route_req_addr, port_completer_id and acs_control nets beside
# u_port1's own bus and the ECO's buffers). They are held in a box above the
# band, midway between the north pins of u_port1 and u_port2, where no
# partition pins leave. Holding u_cfg's
# 1,219 registers in a 700 x 270 um box as well pushed their logic out of it
# (u_cfg writes at -1.279 ns, TNS -251 at placement, run T42).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pins_east 0
set pins_west 1e9
set partition [[ord::get_db] findMaster psw_port]
foreach mterm [$partition getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape yMax] == [$partition getHeight]} {
        set pins_east [expr {max($pins_east, [$shape xMax])}]
        set pins_west [expr {min($pins_west, [$shape xMin])}]
      }
    }
  }
}
set middle [expr {([[[$block findInst u_port1] getBBox] xMin] + $pins_east + \
  [[[$block findInst u_port2] getBBox] xMin] + $pins_west) / 2.0 / $dbu}]
set lookup_west [expr {$middle - 250.0}]
set band_top [expr {[[[$block findInst u_port1] getBBox] yMax] / double($dbu) + 135.0}]
puts [format "place_options: north pins of a partition from %.2f to %.2f um, lookup box from x %.2f um" \
  [expr {$pins_west / double($dbu)}] [expr {$pins_east / double($dbu)}] $lookup_west]
set region [odb::dbRegion_create $block route_lookup]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($lookup_west * $dbu)}] [expr {round($band_top * $dbu)}] \
  [expr {round(($lookup_west + 500.0) * $dbu)}] [expr {round(($band_top + 200.0) * $dbu)}]
set group [odb::dbGroup_create $region route_lookup]
set members 0
foreach inst [$block getInsts] {
  if {[string match u_route.* [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {$members < 100} {
  error "place_options: only $members route lookup registers found"
}
puts "place_options: $members registers of u_route held to route_lookup"

# The timing-driven placer's own buffering stopped at the driver of the top's
# reset net, top_rst_n with 3,455 loads (RSZ-2008, wire step options empty,
# run T17), so nets of more than 500 loads are held out of it and left to
# the repair after placement
set held_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getITermCount] > 500} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "place_options: [llength $held_nets] nets of more than 500 loads held from the placer's buffering"

