# ============================================================================
# extract.tcl
# Parasitics of a routed stage
# ============================================================================

# Extraction drops the router's patches from the database, so it runs in a
# session of its own and the database is never written back
set out_dir $::env(OUT_DIR)
set stage   $::env(STAGE)
read_db $out_dir/$stage.odb
source $::env(FLOW_DIR)/kit.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$stage.spef
