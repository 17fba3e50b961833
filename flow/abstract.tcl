# ============================================================================
# abstract.tcl
# Partition abstract and timing view at one corner
# ============================================================================

set out_dir $::env(OUT_DIR)
set corner  $::env(VIEW_CORNER)
read_db $out_dir/6_final.odb
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings.tcl

# The view is written without the boundary driver, since write_timing_model
# would count that cell into every arc and the top adds its own driver
set constraints [open $::env(SDC_FILE)]
set text [read $constraints]
close $constraints
set view_constraints $out_dir/views/psw_port.view.sdc
set file [open $view_constraints w]
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell*" $line]} {
    puts $file $line
  }
}
close $file
read_sdc $view_constraints

set_propagated_clock [all_clocks]
read_spef $out_dir/6_final.spef
write_timing_model -library_name psw_port_$corner -cell_name psw_port $out_dir/views/psw_port_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/views/psw_port.lef
}
