# ============================================================================
# pdn.tcl
# Top power grid on TopMetal1 and TopMetal2
# ============================================================================

set out_dir $::env(OUT_DIR)
read_db $out_dir/2_1_floorplan.odb
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings.tcl

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Cell grid
# ----------------------------------------------------------------------------

# TopMetal2 runs over the whole die, the partitions included, and carries
# the top's supply pins. With the partitions 1,807.20 um wide (run T45) the
# TopMetal1 stripes at a 13.60 um offset left VSS unrepaired in the rows
# below the partitions (PDN-0179), so VSS and VDD take each other's places.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 51.40
add_pdn_stripe -grid core -layer TopMetal2 -width 4.00 -pitch 60.00 -offset 20.00 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Each partition's TopMetal1 supply pins are joined to the TopMetal2 straps
# that cross them, with no metal of the top's own inside the partition
define_pdn_grid -macro -name partition -cells psw_port -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/2_2_pdn.odb
