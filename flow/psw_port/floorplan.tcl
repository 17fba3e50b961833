# ============================================================================
# floorplan.tcl
# Port partition outline, SRAMs, pins and scan flops
# ============================================================================

set out_dir $::env(OUT_DIR)
source $::env(FLOW_DIR)/kit.tcl
read_verilog $out_dir/1_synth.v
link_design psw_port
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Synchroniser stages stay plain flops, and scan_replace would take them
set sync_stages [get_cells -hierarchical -filter "ref_name =~ sg13g2_dfrbp*" {*stage1_q_reg *stage2_q_reg}]
set_dont_touch $sync_stages
scan_replace
unset_dont_touch $sync_stages

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core is twice as wide as tall and gives 56% utilization from the cells
# after scan replacement. It is never narrower than two SRAMs side by side
# with a 254 um pin gap between them.
set sram_master [[ord::get_db] findMaster $sram_name]
set sram_width  [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization 0.56
set margin_x    10.08
set margin_y    11.34
set row_height  3.78
set aspect      2.0
set least_width [expr {2 * $sram_width + 254.0}]
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_width  [expr {max($least_width, sqrt($aspect * $core_area))}]
set core_width  [expr {ceil($core_width / 0.48) * 0.48}]
set core_height [expr {$core_area / $core_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set least_height [expr {ceil((2 * $sram_height + 120.0) / $row_height) * $row_height}]
if {$core_height < $least_height} {
  puts "floorplan: core height held at $least_height um, the SRAMs need it"
  set core_height $least_height
}
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00
source $::env(FLOW_DIR)/settings.tcl

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# place_macro moves each SRAM by up to a track to align its pins, so the
# eastern pair starts one track inside the core. The SRAM pins lie on its bottom edge. The northern pair stands in R0 and the
# southern pair in MX, so every pin row faces the central band.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_name} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
  error "floorplan: found [llength $srams] SRAMs, expected 4"
}

set core  [$block getCoreArea]
set west  [expr {[$core xMin] / double($dbu)}]
set east  [expr {[$core xMax] / double($dbu) - $sram_width - 0.48}]
set south [expr {[$core yMin] / double($dbu)}]
set north [expr {[$core yMax] / double($dbu) - $sram_height}]
set corners [list \
  [list $west $north R0] \
  [list $east $north R0] \
  [list $west $south MX] \
  [list $east $south MX]]

foreach name $srams corner $corners {
  lassign $corner x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}

# Halo of 20 um, which keeps cells off the SRAM pin rows and edges
set halo 20.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pins stand in pairs, one on Metal2 and one on Metal4 at the same x, spread
# evenly over the gap on the 0.48 um track grid and kept in the listed order.
# About 600 north pins fit the 254 um gap only with both layers in use.
proc place_edge_pins {edge patterns x_min x_max} {
  set pins {}
  foreach pattern $patterns {
    set names {}
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
    lappend pins {*}[lsort -dictionary $names]
  }
  set y [expr {$edge eq "north" ? $::die_height : 0.0}]
  set pairs [expr {([llength $pins] + 1) / 2}]
  set step [expr {($x_max - $x_min) / $pairs}]
  set index 0
  foreach pin $pins {
    set pair [expr {$index / 2}]
    set x [expr {round(($x_min + ($pair + 0.5) * $step) / 0.48) * 0.48}]
    set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size {0.20 1.00} -force_to_die_boundary
    incr index
  }
}

set gap_west [expr {$west + $sram_width}]
set gap_east $east

# North, west to east: scan controls, lookup, scheduler outputs, core clock
# near the centre, scheduler inputs and the slot bus
place_edge_pins north {
  scan_in[*] scan_mode scan_en core_rst_n cfg_* stat_*
  route_req_* route_rsp_* head_* credit_*
  core_clk
  grant_* bus_in_* bus_out_* scan_out[*]
} $gap_west $gap_east

# South: ingress stream and its credit releases, the port clock and reset,
# then the egress stream and the link partner's credit limits
place_edge_pins south {
  rx_data[*] rx_valid rx_sop rx_eop rx_ready rx_fc_*
  pclk rst_n
  tx_data[*] tx_valid tx_sop tx_eop tx_abort tx_ready tx_fc_*
} $gap_west $gap_east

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
