# ============================================================================
# psw_top/droute.tcl
# First detailed route of the top, for the ECO's extraction
# ============================================================================

# This route serves only the extraction that the ECO stage times and
# repairs on; psw_top/reroute.tcl routes the whole top again from scratch
# after the ECO. In run T25 this
# route fell from 36,030 violations to 30 in 12 iterations (about an hour),
# then kept one Metal5 short above u_port1's pins from iteration 14 and was
# still on it in iteration 53, 3 hours 12 minutes in (record r14). It is
# therefore stopped after 15 iterations; a violation left here is rerouted
# with everything else.

set out_dir $::env(OUT_DIR)
read_db $out_dir/5_1_grt.odb
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings.tcl

detailed_route \
  -droute_end_iter      15 \
  -drc_report_iter_step 5 \
  -output_drc           $out_dir/reports/5_2_route_drc.rpt \
  -verbose              1

check_antennas -report_file $out_dir/reports/5_2_antennas.txt
write_db $out_dir/5_2_route.odb
