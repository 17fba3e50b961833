# ============================================================================
# cts.tcl
# Clock trees and timing repair after them
# ============================================================================

set out_dir $::env(OUT_DIR)
set level   $::env(LEVEL)
read_db $out_dir/3_place.odb
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings.tcl
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree, so leaf clusters stay at 8.
# Repeaters every 200 um gave 0.37 ns of skew and 1.7 ns of latency at the
# slow corner, against 0.43 and 1.9 at 150 um and 0.40 and 2.2 at 100 um.
# Clock nets keep the default rule, since the wider one can stop repair after
# the tree (ODB-0445). Dummy loads are left out because the tree builder finds
# no layout for its inverter (CTS-0118).
set tree_options {
  -root_buf                     sg13g2_buf_16
  -buf_list                     {sg13g2_buf_8 sg13g2_buf_16}
  -sink_clustering_enable
  -sink_clustering_size         8
  -sink_clustering_max_diameter 100
  -distance_between_buffers     200
  -apply_ndr                    none
  -dont_use_dummy_load
}
source $::env(FLOW_DIR)/macro_clocks.tcl
set detached [detach_macro_clocks $sram_name {A_CLK B_CLK}]
if {$level eq "psw_top"} {
  set partition_clocks [detach_macro_clocks psw_port core_clk]
}

clock_tree_synthesis {*}$tree_options
attach_macro_clocks $detached 8
set_propagated_clock [all_clocks]
# At the top a leaf of the tree behind a clock gate in top_cfg drove a sink
# 900 um away (310 fF of wire, 291 ps of slew at the typical corner against
# 150 ps in sign-off run S07), so no top clock wire runs over 300 um
if {$level eq "psw_top"} {
  repair_clock_nets -max_wire_length 300
} else {
  repair_clock_nets
}
source $::env(FLOW_DIR)/$level/clock_balance.tcl

# Port budgets count from the registers' mean clock arrival once the tree
# stands, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]

set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

set report $out_dir/reports/4_cts.txt
report_cts -out_file $out_dir/reports/4_cts_tree.txt
report_clock_latency -include_internal_latency > $report
report_clock_min_period >> $report
report_clock_skew -setup -include_internal_latency >> $report
report_clock_skew -hold -include_internal_latency >> $report
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair, slow and fast corners loaded
# ----------------------------------------------------------------------------

# Setup first, so that hold buffers are added against final sizes. The hold
# margin covers the step from estimated to extracted wires.
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -placement
source $::env(FLOW_DIR)/repair.tcl
repair_setup 0.05 -placement
repair_timing -hold -hold_margin 0.06 -max_buffer_percent 20

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $out_dir/4_1_cts.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

# Clock gate enables, whose gates see the clock ahead of their registers
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_slgcp_*"] \
  -filter "lib_pin_name == GATE"]
report_checks -path_delay max -to $gate_enables -group_path_count 5 -format full_clock_expanded \
  > $out_dir/reports/4_cts_gates.txt

set figures [open $out_dir/reports/4_cts.figures w]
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
puts [exec cat $out_dir/reports/4_cts.figures]
report_design_area
