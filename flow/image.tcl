# ============================================================================
# image.tcl
# Picture of a layout stage
# ============================================================================

set out_dir $::env(OUT_DIR)
set stage   3_place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
read_db $out_dir/$stage.odb

# Drawn offscreen without the GUI, so the default layers and straps show
save_image -resolution 2.0 $out_dir/reports/$stage.png
