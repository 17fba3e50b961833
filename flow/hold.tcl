# ============================================================================
# hold.tcl
# Hold repair of the shift paths
# ============================================================================

set out_dir $::env(OUT_DIR)
set level   $::env(LEVEL)
read_db $out_dir/4_1_cts.odb
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings.tcl

# The functional constraints hold scan_en at 0, so the chains' own paths get
# hold repair only here, with the shift constraints
set ::clock_tree_built 1
read_sdc constraints/$level.shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min

repair_timing -hold -hold_margin 0.06 -max_buffer_percent 10

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
write_db $out_dir/4_cts.odb

set figures [open $out_dir/reports/4_hold_shift.figures w]
foreach corner {slow fast} {
  set setup [sta::worst_slack -max -scene $corner]
  set hold  [sta::worst_slack -min -scene $corner]
  puts $figures [format "shift  %-6s wns %8.3f hold %8.3f" $corner $setup $hold]
}
close $figures
puts [exec cat $out_dir/reports/4_hold_shift.figures]
