# ============================================================================
# psw_top/antennas.tcl
# Antenna repair on the top's routes
# ============================================================================

set out_dir $::env(OUT_DIR)
read_db $out_dir/5_3_eco_routed.odb
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings.tcl

# The diodes' incremental global route marks the guides it could not fit as
# congested, and the detailed router then refuses every guide (DRT-0352,
# run T13). The top routes with overflow left to the detailed router, as in
# groute.tcl, so the marks are taken off.
proc clear_congested_guides {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {![$guide isCongested]} {
        continue
      }
      set layer [$guide getLayer]
      set via_layer [$guide getViaLayer]
      set box [$guide getBox]
      set on_term [$guide isConnectedToTerm]
      odb::dbGuide_destroy $guide
      set copy [odb::dbGuide_create $net $layer $via_layer $box 0]
      $copy setIsConnectedToTerm $on_term
      incr count
    }
  }
  return $count
}

# The first global route's layer adjustments
source $::env(FLOW_DIR)/psw_top/groute_options.tcl

# The router's iterations are capped at 20, as in psw_top/reroute.tcl
set round 0
while {[check_antennas] > 0 && $round < 3} {
  # The diodes' incremental route leaves its overflow to the detailed
  # router: in the clean rebuild at 308af10 it stopped on GRT-0232 after 224
  # diodes, where T35's 196 had routed
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20 -allow_congestion
  puts "antennas: [clear_congested_guides] congested guides cleared"
  check_placement -verbose
  global_connect
  detailed_route -droute_end_iter 20 -output_drc $out_dir/reports/5_3_antenna_drc.rpt -verbose 1
  incr round
}
check_antennas -report_file $out_dir/reports/5_3_antennas.txt
write_db $out_dir/5_3_antennas.odb
