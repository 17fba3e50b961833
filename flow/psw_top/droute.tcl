# ============================================================================
# psw_top/droute.tcl
# First detailed route of the top, for the ECO's extraction
# ============================================================================

# This route serves only the extraction that the ECO stage times and
# repairs on; psw_top/reroute.tcl routes the whole top again from scratch
# after the ECO. Every net has its wires after the first iteration, and the
# later ones only move wires to clear violations, so the route stops after
# 5 iterations. Run T25 fell from 36,030 violations to 30 in 12 iterations
# (about an hour) and then held one Metal5 short for three hours (record
# r14), and T40's 12th iteration ran on one thread in one region for 25
# minutes. A violation left here is rerouted with everything else.

set out_dir $::env(OUT_DIR)
read_db $out_dir/5_1_grt.odb
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings.tcl

detailed_route \
  -droute_end_iter      5 \
  -drc_report_iter_step 5 \
  -output_drc           $out_dir/reports/5_2_route_drc.rpt \
  -verbose              1

check_antennas -report_file $out_dir/reports/5_2_antennas.txt
write_db $out_dir/5_2_route.odb
