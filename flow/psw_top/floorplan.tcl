# ============================================================================
# floorplan.tcl
# Top outline, partition row, clock root and pins
# ============================================================================

set out_dir $::env(OUT_DIR)
source $::env(FLOW_DIR)/kit.tcl
read_verilog $out_dir/1_synth.v
link_design psw_top
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# The clock root's own flops and every synchroniser stage stay plain flops
set plain [get_cells -filter "ref_name =~ sg13g2_dfrbp*" {*stage1_q_reg *stage2_q_reg u_clock_root.*}]
set_dont_touch $plain
scan_replace
unset_dont_touch $plain

# Synthesis gives each clock gate's test enable scan_en or a reset,
# which keeps it open in shift and in reset
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [[$inst findITerm SCE] getNet] eq "NULL"} {
    error "floorplan: [$inst getName] has no test enable"
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Four partitions stand in a row on the south edge with 40 um channels, and
# the spine above them holds the bus, the scheduler and the clock root. A
# 600 um spine (run T07) left the same global-route overflow as 300 um (T06),
# because the overflow lay over the partitions and not in the spine. Once
# that was mended, a 300 um spine (run T10) left 673 edges of overflow in its
# horizontal layers (Metal3 226, Metal5 446) where the nets of the outer
# ports meet the dense middle of the spine, and the router's detours there
# cost about 1.5 ns of setup. The spine is 420 um tall, which gives each
# horizontal layer 40% more tracks across it. Three rows below the partitions hold the buffers of
# the transaction-layer ports, and the diodes and delay cells on those nets.
# Without them such cells were legalized into the channels, up to 967 um
# from their pins (run T09).
set partition [[ord::get_db] findMaster psw_port]
set partition_width  [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]

set channel     40.0
set spine       420.0
set margin_x    20.16
set margin_y    11.34
set row_height  3.78
set halo        5.0
set strip       [expr {5 * $row_height}]
set row_width   [expr {4 * $partition_width + 3 * $channel}]
set core_width  [expr {ceil($row_width / 0.48) * 0.48}]
set core_height [expr {ceil(($strip + $partition_height + $spine) / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00
source $::env(FLOW_DIR)/settings.tcl

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_west  [expr {[$core xMin] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_east  [expr {[$core xMax] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]

# Partition N stands at N pitches from the west edge, all in R0. The pitch
# is rounded down to the 0.48 um grid, so the pins of each lie on tracks and
# no channel is wider than 40 um.
set partition_pitch [expr {floor(($partition_width + $channel) / 0.48) * 0.48}]
set first_x [expr {ceil($core_west / 0.48) * 0.48}]
foreach port {0 1 2 3} {
  set x [expr {$first_x + $port * $partition_pitch}]
  place_macro -macro_name u_port$port -location [list $x [expr {$core_south + $strip}]] -orientation R0
  [$block findInst u_port$port] setPlacementStatus FIRM
}

cut_rows -halo_width_x $halo -halo_width_y $halo

# The channels between the partitions hold no logic. With the spine spread
# out, the placer put first-merge cells into the rows of the 40 um channels,
# where the global router has no capacity beside the partitions' edges, and
# 1,700 edges of overflow stood there (scratch trial at placement). Placement
# blockages there made global placement give the first-merge guides a
# negative density and diverge (GPL-0302, GPL-0305), and rows cut 20 um from
# the partitions stopped check_placement (a vector range error), so the
# channels' rows are filled here with fixed filler cells.
set fillers {}
foreach name {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} {
  set master [[ord::get_db] findMaster $name]
  lappend fillers [list $master [$master getWidth]]
}
set channel_fillers 0
foreach {west east} {u_port0 u_port1 u_port1 u_port2 u_port2 u_port3} {
  set x_min [[[$block findInst $west] getBBox] xMax]
  set x_max [[[$block findInst $east] getBBox] xMin]
  set y_min [[[$block findInst $west] getBBox] yMin]
  set y_max [[[$block findInst $west] getBBox] yMax]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y_min || [$box yMax] > $y_max + round($halo * $dbu)} {
      continue
    }
    if {[$box xMax] <= $x_min || [$box xMin] >= $x_max} {
      continue
    }
    set x [expr {max([$box xMin], $x_min)}]
    set end [expr {min([$box xMax], $x_max)}]
    set orient [$row getOrient]
    while {$x < $end} {
      set placed 0
      foreach filler $fillers {
        lassign $filler master width
        if {$x + $width <= $end} {
          set inst [odb::dbInst_create $block $master channel_fill_$channel_fillers]
          $inst setOrient $orient
          $inst setLocation $x [$box yMin]
          $inst setPlacementStatus FIRM
          incr channel_fillers
          set x [expr {$x + $width}]
          set placed 1
          break
        }
      }
      if {!$placed} {
        break
      }
    }
  }
}
puts "floorplan: $channel_fillers filler cells fill the channels' rows"

# ----------------------------------------------------------------------------
# Placement guides
# ----------------------------------------------------------------------------

# The placer pulls the first merge registers to the centre, where their loads
# are, which doubles the wire from the ports. Each group is held to a box,
# and other cells may share it.
proc guide {name pattern x_min y_min x_max y_max} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x_min * $::dbu)}] [expr {round($y_min * $::dbu)}] \
    [expr {round($x_max * $::dbu)}] [expr {round($y_max * $::dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {!$count} {
    error "floorplan: no cell matches $pattern for the guide $name"
  }
  puts "floorplan: $count cells of $pattern held to $name"
}

# First merges in the spine over the channels between ports 0/1 and 2/3
set spine_south [expr {[[[$block findInst u_port0] getBBox] yMax] / double($dbu) + 5.0}]
foreach {name west east} {first_merge_a u_port0 u_port1 first_merge_b u_port2 u_port3} {
  set channel [expr {([[[$block findInst $west] getBBox] xMax] + [[[$block findInst $east] getBBox] xMin]) / 2.0 / $dbu}]
  set pattern "u_bus.[string map {first_merge_ first_} $name]_*_reg"
  guide $name $pattern [expr {$channel - 150.0}] [expr {$spine_south + 150.0}] [expr {$channel + 150.0}] [expr {$spine_south + 270.0}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Each port's pins lie on the south edge straight below the matching pins of
# its partition, on the same layer
foreach port {0 1 2 3} {
  set inst [$block findInst u_port$port]
  set origin [expr {[[$inst getBBox] xMin] / double($dbu)}]
  foreach mterm [$partition getMTerms] {
    set name [$mterm getName]
    set top_name [string map {"\\" ""} "p${port}_$name"]
    set bterm [$block findBTerm $top_name]
    if {$bterm eq "NULL"} {
      continue
    }
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set x [expr {$origin + ([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
    set layer [[$shape getTechLayer] getName]
    place_pin -pin_name $top_name -layer $layer -location [list $x 0] -pin_size {0.20 1.00} -force_to_die_boundary
  }
}

# North edge at the centre: register port, clocks, reset and scan. The clock
# root's cells follow the clock pins there.
set north {}
foreach pattern {reg_* core_pll_clk refclk clk_sel_ref clk_ref_active core_rst_n scan_*} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  lappend north {*}[lsort -dictionary $names]
}
set centre [expr {$die_width / 2.0}]
set pairs [expr {([llength $north] + 1) / 2}]
set west_end [expr {$centre - $pairs * 0.96 / 2.0}]
set index 0
foreach pin $north {
  set x [expr {round(($west_end + ($index / 2) * 0.96) / 0.48) * 0.48}]
  set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
  place_pin -pin_name $pin -layer $layer -location [list $x $die_height] -pin_size {0.20 1.00} -force_to_die_boundary
  incr index
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: pins without a place: $unplaced"
}

write_db $out_dir/2_1_floorplan.odb
