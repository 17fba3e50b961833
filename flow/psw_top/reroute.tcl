# ============================================================================
# psw_top/reroute.tcl
# Global and detailed routing of the whole top after its ECO
# ============================================================================

# The ECO's placement (5_3_eco_placed.odb) is routed from scratch with the
# settings of groute.tcl and droute.tcl, and the antennas that routing leaves
# get diodes in up to three rounds, each followed by the detailed router.

set out_dir $::env(OUT_DIR)
set level   $::env(LEVEL)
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

set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4-Metal5 0.10
global_route -congestion_iterations 10 -verbose -allow_congestion \
  -congestion_report_file $out_dir/reports/5_3_congestion.rpt

set route_options [list -droute_end_iter 64 -drc_report_iter_step 5 \
                     -output_drc $out_dir/reports/5_3_eco_drc.rpt -verbose 1]
detailed_route {*}$route_options

set round 0
while {[check_antennas] > 0 && $round < 3} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  check_placement -verbose
  global_connect
  detailed_route {*}$route_options
  incr round
}
check_antennas -report_file $out_dir/reports/5_3_antennas.txt
write_db $out_dir/5_3_eco.odb
