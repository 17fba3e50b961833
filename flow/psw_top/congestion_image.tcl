# ============================================================================
# psw_top/congestion_image.tcl
# Global-route congestion picture of the spine's middle, for the records
# ============================================================================

# Needs a GUI session (xvfb-run openroad -gui): the offscreen session does not
# draw heat maps. The first route is run again with the top's layer
# adjustments, since the database keeps only its guides.
set out_dir $::env(OUT_DIR)
read_db $out_dir/5_1_grt.odb
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/psw_top/groute_options.tcl
global_route -congestion_iterations $iterations {*}$route_options

# Heat map only: x 1,500 to 4,300 um and the spine above the partitions
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Nets/*" visible false
save_image -area {1500 900 4300 1413} -resolution 1.0 $out_dir/reports/5_1_congestion.png
exit
