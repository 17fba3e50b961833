# ============================================================================
# droute.tcl
# Detailed routing
# ============================================================================

set out_dir $::env(OUT_DIR)
read_db $out_dir/5_1_grt.odb
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings.tcl

detailed_route \
  -droute_end_iter      64 \
  -drc_report_iter_step 5 \
  -output_drc           $out_dir/reports/5_2_route_drc.rpt \
  -verbose              1

check_antennas -report_file $out_dir/reports/5_2_antennas.txt
write_db $out_dir/5_2_route.odb
