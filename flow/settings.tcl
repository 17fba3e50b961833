# ============================================================================
# settings.tcl
# Cell choice, wire parasitics and routing layers
# ============================================================================

# ----------------------------------------------------------------------------
# Cells kept out of repair
# ----------------------------------------------------------------------------

set_dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
  sg13g2_fill_* sg13g2_decap_*
}

# At the top, repair's fanout buffers of sg13g2_buf_1 drove up to 336 fF of
# routed spine wire, 1.3 ns a stage, on the worst setup and recovery paths
# (sign-off run S07), so the top's repair starts from sg13g2_buf_2
if {$::env(LEVEL) eq "psw_top"} {
  set_dont_use sg13g2_buf_1
}

# ----------------------------------------------------------------------------
# Wire parasitics
# ----------------------------------------------------------------------------

source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Metal1 is left to the cells' pins
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Crowding Metal2 slows detailed routing, so its global capacity is cut most
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15
