# ============================================================================
# place.tcl
# Global placement, repair and legal placement
# ============================================================================

set out_dir $::env(OUT_DIR)
read_db $out_dir/2_2_pdn.odb
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings.tcl
read_sdc $::env(SDC_FILE)

# The constraints hold scan_en at 0, which makes its net a constant that
# repair never buffers (6,000 scan enables on one net). The flow frees it, so
# that the net is buffered and the shift paths get hold repair too.
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# Synthesis leaves one tie cell of each kind for the whole level, and repair
# never buffers a constant net, so each tied pin gets a tie cell of its own
repair_tie_fanout [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout [get_lib_pins */sg13g2_tiehi/L_HI]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every port that switches gets a buffer of its own. buffer_ports passes over
# inputs under case analysis, so scan_mode gets its buffer by name. At the
# top, the buffers of the transaction-layer ports stand in the strip of rows
# below the partitions (floorplan.tcl).
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
insert_buffer -net scan_mode -buffer_cell sg13g2_buf_4 -buffer_name scan_mode_buffer \
  -net_name scan_mode_buffered

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Routability mode serves the partition. The top sets its own density and
# modes.
set modes -routability_driven
set density 0.60
if {$::env(LEVEL) eq "psw_top"} {
  source $::env(FLOW_DIR)/psw_top/place_options.tcl
}
global_placement -density $density {*}$modes -pad_left 1 -pad_right 1
if {[info exists held_nets]} {
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
}
source $::env(FLOW_DIR)/register_gates.tcl

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Stitched from the global placement, ahead of repair, so that repair sizes
# the new scan nets and legalization places the lockup latches
source $::env(FLOW_DIR)/scan_chains.tcl

# The scan ports had no loads when the other ports got their buffers
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(scan_in|scan_out)\[([0-9]+)\]$} $name match kind index]} {
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell sg13g2_buf_4 \
      -buffer_name ${kind}_buffer_$index -net_name ${kind}_buffered_$index
  }
}
global_connect

estimate_parasitics -placement
report_worst_slack -max

# ----------------------------------------------------------------------------
# Repair, slow and fast corners loaded
# ----------------------------------------------------------------------------

# At the top, weak gates drove up to 336 fF of routed spine wire on the
# worst paths after routing (sign-off run S07), so no top net keeps a wire
# over 500 um without a buffer
if {$::env(LEVEL) eq "psw_top"} {
  repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 500
} else {
  repair_design -slew_margin 10 -cap_margin 10
}
estimate_parasitics -placement
source $::env(FLOW_DIR)/repair.tcl
repair_setup 0.05 -placement

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $out_dir/3_place.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report $out_dir/reports/3_place.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

# Clock gate enables, whose gates see the clock ahead of their registers
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_slgcp_*"] \
  -filter "lib_pin_name == GATE"]
report_checks -path_delay max -to $gate_enables -group_path_count 5 -format full_clock_expanded \
  > $out_dir/reports/3_place_gates.txt

set figures [open $out_dir/reports/3_place.figures w]
foreach corner {slow fast} {
  set setup [sta::worst_slack -max -scene $corner]
  set total [sta::total_negative_slack -max -scene $corner]
  set hold  [sta::worst_slack -min -scene $corner]
  puts $figures [format "%-6s wns %8.3f tns %10.3f hold %8.3f" $corner $setup $total $hold]
}
set worst_gate [lindex [find_timing_paths -to $gate_enables -path_delay max -sort_by_slack -group_path_count 1] 0]
puts $figures [format "gates  wns %8.3f at %s" [get_property $worst_gate slack] \
  [get_full_name [get_property $worst_gate endpoint]]]
close $figures
puts [exec cat $out_dir/reports/3_place.figures]
report_design_area
