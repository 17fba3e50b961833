# ============================================================================
# final.tcl
# Fill, hand-off netlist, DEF and parasitics
# ============================================================================

set out_dir $::env(OUT_DIR)
set level   $::env(LEVEL)
read_db $out_dir/5_3_eco.odb
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings.tcl

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Decap cells break the Metal1 spacing rule beside routed wires, so the rows
# take plain fill only
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

write_db      $out_dir/6_final.odb
write_def     $out_dir/6_final.def
write_verilog $out_dir/6_final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit's one set of extraction rules gives nominal parasitics, which
# read_parasitics scales for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef

read_parasitics $out_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set report $out_dir/reports/6_final.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_latency -include_internal_latency >> $report
report_design_area >> $report

set figures [open $out_dir/reports/6_final.figures w]
foreach corner {slow fast} {
  set setup [sta::worst_slack -max -scene $corner]
  set total [sta::total_negative_slack -max -scene $corner]
  set hold  [sta::worst_slack -min -scene $corner]
  puts $figures [format "%-6s wns %8.3f tns %10.3f hold %8.3f" $corner $setup $total $hold]
}
close $figures
puts [exec cat $out_dir/reports/6_final.figures]
