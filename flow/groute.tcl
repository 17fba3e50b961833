# ============================================================================
# groute.tcl
# Global routing, antenna and timing repair
# ============================================================================

set out_dir $::env(OUT_DIR)
set level   $::env(LEVEL)
read_db $out_dir/4_cts.odb
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings.tcl
# The constraints count the port budgets from the registers' mean clock
# arrival as the session sees it when they are read, so wires are estimated
# first
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The constraints hold scan_en at 0, which makes its net a constant that
# repair never buffers (6,000 scan enables on one net). The flow frees it, so
# that the net is buffered and the shift paths get hold repair too.
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

if {$level eq "psw_top"} {
  source $::env(FLOW_DIR)/psw_top/antenna_cells.tcl
}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Each level's layer adjustments and rounds; the top's are its own file
set route_options {}
set iterations 10
if {$level eq "psw_top"} {
  source $::env(FLOW_DIR)/psw_top/groute_options.tcl
}
global_route -congestion_iterations $iterations -verbose {*}$route_options \
  -congestion_report_file $out_dir/reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------

# An unbounded repair ran on one thread for over 30 minutes at the top
# (run T10), so the top's takes five passes over the worst 30% of its
# failing endpoints and leaves the rest to the ECO stage
set setup_bounds {-repair_tns 100 -max_passes 20}
if {$level eq "psw_top"} {
  set setup_bounds {-repair_tns 30 -max_passes 5}
}

# The incremental route after the repair stopped the top at GRT-0232
# (congestion too high, run T16) when its first route had left 28 edges.
# With the first route free of overflow it took the repair's changes with
# one edge left (-1.421 ns, run T19), where routing the whole top again
# gave back the repair's gain (-2.264 ns against -1.457 before it, run
# T18), so a level routes again from scratch only if the incremental route
# stops. The partition's stopped once (GRT-0116, run P13, after the repair
# took out 198 buffers and put in 51); its whole route takes 9 seconds.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
# Buffers taken out inside an incremental route overran its edge counts
# (GRT-0229), so this repair keeps its rebuffer cells
repair_timing -setup -setup_margin 0.02 {*}$setup_bounds
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
if {[catch {global_route -end_incremental {*}$route_options \
               -congestion_report_file $out_dir/reports/5_1_congestion_repair.rpt} message]} {
  puts "groute: incremental route stopped ($message), routing $level again"
  global_route -congestion_iterations $iterations -verbose {*}$route_options \
    -congestion_report_file $out_dir/reports/5_1_congestion_repair.rpt
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# At the top the incremental route after the first round's diodes did not
# end within 20 minutes (run T10, in the maze router around the spine's
# overflow), so the top's antennas are left to the ECO stage's rounds on
# detailed routes
if {$level eq "psw_port"} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
}
check_placement -verbose
global_connect
estimate_parasitics -global_routing

write_db $out_dir/5_1_grt.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report $out_dir/reports/5_1_grt.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_antennas -report_file $out_dir/reports/5_1_antennas.txt
report_design_area >> $report

set figures [open $out_dir/reports/5_1_grt.figures w]
foreach corner {slow fast} {
  set setup [sta::worst_slack -max -scene $corner]
  set total [sta::total_negative_slack -max -scene $corner]
  set hold  [sta::worst_slack -min -scene $corner]
  puts $figures [format "%-6s wns %8.3f tns %10.3f hold %8.3f" $corner $setup $total $hold]
}
close $figures
puts [exec cat $out_dir/reports/5_1_grt.figures]
