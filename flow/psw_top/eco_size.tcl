# ============================================================================
# psw_top/eco_size.tcl
# Sizing round on the top's final routes
# ============================================================================

# psw_top/eco.tcl repairs on the first route's extraction, and
# psw_top/reroute.tcl then routes the whole top again, since an incremental
# route of that ECO's 2,490 nets did not converge (run T12). The new routes
# differ from those the ECO repaired on: in run T29 the ECO's sizing read
# -0.143 ns on the first route and the final routes -0.744 ns, worst from
# u_port0's head outputs through an a22oi_1 of 1.89 ns on a rerouted spine
# wire. This round therefore times the routed, antenna-repaired top on its
# own extraction and repairs setup by sizing and pin swaps alone; cells
# that keep their master stay where they are, and only the nets of resized
# and added cells are routed again, incrementally.

# Each round is a stage of its own: SIZE_IN names the routed database that
# it reads, with its extraction beside it, SIZE_OUT the one it writes, and
# SIZE_LABEL its reports.
# The first round reads the clock balance's 5_3_clocked, and each later
# round the routes of the one before, since each round's incremental route
# changes the wires that it sized on (run T30: -0.163 ns sized, -0.429 ns
# routed). SIZE_WEAK set to 1 marks the third and fourth rounds.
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

set figures [open $out_dir/reports/$label.figures w]
foreach corner {slow fast} {
  set setup [sta::worst_slack -max -scene $corner]
  set total [sta::total_negative_slack -max -scene $corner]
  set hold  [sta::worst_slack -min -scene $corner]
  puts $figures [format "routed %-6s wns %8.3f tns %10.3f hold %8.3f" $corner $setup $total $hold]
}

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The first global route's layer adjustments
source $::env(FLOW_DIR)/psw_top/groute_options.tcl
global_route -start_incremental

# ----------------------------------------------------------------------------
# Sizing
# ----------------------------------------------------------------------------

# A driver of a pin over its slew limit takes the next drive strength of its
# cell where the library has one
proc stronger_master {name} {
  # Registers, clock gates, latches and delay cells keep their masters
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

set slew_report $out_dir/reports/${label}_slew.txt
report_check_types -max_slew -violators > $slew_report
set stream [open $slew_report]
set sized 0
foreach line [split [read $stream] "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$net getSigType] ne "SIGNAL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set master [stronger_master [[$inst getMaster] getName]]
    if {$master ne ""} {
      $inst swapMaster $master
      incr sized
    }
  }
}
close $stream
puts "eco_size: $sized drivers of pins over the slew limit sized up"

# The third and fourth rounds also give the slow single-strength gates left
# on failing paths a buffer beside them, since sizing cannot help them: after
# two rounds T32 missed by 0.097 ns behind a nand3_1 of 0.86 ns. Their nets are
# routed like those of resized cells, and any detour is taken out below.
if {[info exists ::env(SIZE_WEAK)] && $::env(SIZE_WEAK)} {
  source $::env(FLOW_DIR)/psw_top/weak_drivers.tcl
  puts "eco_size: [buffer_weak_drivers 0.05 0.45 ${label}_weak] slow single-strength gates buffered"
}

repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 10 -sequence "sizeup,swap"
# Faster cells can take hold slack at fast; hold repair may add a few delay
# buffers, which are placed and routed like the resized cells
repair_timing -hold -hold_margin 0.02 -max_buffer_percent 1

foreach corner {slow fast} {
  set setup [sta::worst_slack -max -scene $corner]
  set total [sta::total_negative_slack -max -scene $corner]
  set hold  [sta::worst_slack -min -scene $corner]
  puts $figures [format "sized  %-6s wns %8.3f tns %10.3f hold %8.3f" $corner $setup $total $hold]
}

# ----------------------------------------------------------------------------
# Placement and routes of the resized cells
# ----------------------------------------------------------------------------

# Legalized with every cell free to move: with the unchanged cells locked,
# resized cells found no room near their place in the scheduler's dense
# cluster and moved up to 145.6 um, and the final extraction read -1.353 ns
# against -0.163 ns sized (run T30). Every cell that legalization moves has
# its nets routed again.
set changed_cells {}
set locations [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set locations $name [$inst getLocation]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed_cells $inst
  }
}
# Without padding: the antenna rounds' diodes and the router's final
# placement leave 156 cells closer than one site to a neighbour (DPL-0011)
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose
set moved_cells {}
foreach inst [$block getInsts] {
  if {[dict get $locations [$inst getName]] ne [$inst getLocation]} {
    lappend moved_cells $inst
  }
}

set touched [dict create]
foreach inst [concat $changed_cells $moved_cells] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_size: [llength $changed_cells] resized or added cells, [llength $moved_cells] cells moved, [dict size $touched] nets to route again"
puts $figures "resized or added cells [llength $changed_cells], moved [llength $moved_cells], nets routed again [dict size $touched]"
global_route -end_incremental {*}$route_options

# Capped at 20 iterations, as in psw_top/reroute.tcl
set route_options [list -droute_end_iter 20 -output_drc $out_dir/reports/${label}_drc.rpt -verbose 1]
detailed_route {*}$route_options

# ----------------------------------------------------------------------------
# Detours
# ----------------------------------------------------------------------------

# The incremental global route can send a net a long way round congested
# edges: in run T32 the second round gave _08823_ (o21ai_1, 85 um across its
# pins) guides 994 um across and 1,933 um of wire, and the top read -3.97
# ns. A net routed again here whose guides span over 200 um and over three
# times its pins' span plus 100 um is routed once more by the detailed
# router alone, inside one guide over its pins and 15 um around them on
# Metal1 to Metal5. On that net the router found a route with no violation
# in 4 iterations (scratch, T32). The wire's own length and box are not
# readable from Tcl, so the guides stand for them.
set margin [ord::microns_to_dbu 15]
set tech [[ord::get_db] getTech]
set detours 0
dict for {name net} $touched {
  set wire [$net getWire]
  set guides [$net getGuides]
  if {$wire eq "NULL" || [llength $guides] == 0} {
    continue
  }
  set guide_xs {}
  set guide_ys {}
  foreach guide $guides {
    set box [$guide getBox]
    lappend guide_xs [$box xMin] [$box xMax]
    lappend guide_ys [$box yMin] [$box yMax]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set span [ord::dbu_to_microns [expr {$x1 - $x0 + $y1 - $y0}]]
  set guide_span [ord::dbu_to_microns [expr {
    [tcl::mathfunc::max {*}$guide_xs] - [tcl::mathfunc::min {*}$guide_xs]
    + [tcl::mathfunc::max {*}$guide_ys] - [tcl::mathfunc::min {*}$guide_ys]}]]
  if {$guide_span <= 200 || $guide_span <= 3 * $span + 100} {
    continue
  }
  puts [format "eco_size: %s guides span %.1f um over pins %.1f um apart, routed again in its own box" \
    $name $guide_span $span]
  foreach guide $guides {
    odb::dbGuide_destroy $guide
  }
  odb::dbWire_destroy $wire
  set box [odb::new_Rect [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set layer [$tech findLayer $layer_name]
    odb::dbGuide_create $net $layer $layer $box 0
  }
  incr detours
}
puts $figures "nets routed again in their own box $detours"
if {$detours > 0} {
  detailed_route {*}$route_options
}

# Rerouted nets can break the antenna rule again. The diodes' incremental
# global route marks the guides that it could not fit as congested, and the
# detailed router then refuses them all (DRT-0352, run T30), so the marks
# are taken off, as in psw_top/antennas.tcl, whose procedure this repeats.
proc clear_congested_guides {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {![$guide isCongested]} {
        continue
      }
      set layer [$guide getLayer]
      set via_layer [$guide getViaLayer]
      set box [$guide getBox]
      set on_term [$guide isConnectedToTerm]
      odb::dbGuide_destroy $guide
      set copy [odb::dbGuide_create $net $layer $via_layer $box 0]
      $copy setIsConnectedToTerm $on_term
      incr count
    }
  }
  return $count
}

set round 0
while {[check_antennas] > 0 && $round < 2} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20 -allow_congestion
  puts "eco_size: [clear_congested_guides] congested guides cleared"
  check_placement -verbose
  global_connect
  detailed_route {*}$route_options
  incr round
}
check_antennas -report_file $out_dir/reports/${label}_antennas.txt
close $figures
write_db $out_dir/$size_out.odb
