# ============================================================================
# psw_top/reroute.tcl
# Global and detailed routing of the whole top after its ECO
# ============================================================================

set out_dir $::env(OUT_DIR)
read_db $out_dir/5_3_eco_placed.odb
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings.tcl

set block [ord::get_db_block]
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "reroute: $destroyed signal wires removed"

# The first global route's layer adjustments and rounds. With 10 rounds
# here against its 40, T38's reroute left 54 edges of overflow to the
# detailed router while the first route had none.
source $::env(FLOW_DIR)/psw_top/groute_options.tcl
global_route -congestion_iterations $iterations -verbose {*}$route_options \
  -congestion_report_file $out_dir/reports/5_3_congestion.rpt

# The router's iterations are capped at 20. In run T25 the top's route fell
# to 30 violations in 12 iterations (about an hour) and to 1 in 14, a Metal5
# short between two long-wire buffer nets in a full band of Metal5 tracks
# 60 um above u_port1's pins, which the router then kept for 40 iterations
# and two hours (record r14); ripping up the two nets, or the 212 nets whose
# guides pass within 10 um of it, and routing them again did not clear it
# either (scratch trials on T28). A violation left after 20 iterations stays
# in the route's report and fails sign-off's layout checks.
detailed_route -droute_end_iter 20 -drc_report_iter_step 5 \
  -output_drc $out_dir/reports/5_3_reroute_drc.rpt -verbose 1
check_antennas -report_file $out_dir/reports/5_3_reroute_antennas.txt

write_db $out_dir/5_3_eco_routed.odb
