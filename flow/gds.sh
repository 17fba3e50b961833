#!/usr/bin/env bash
# ============================================================================
# gds.sh
# Stream the routed DEF out with the cells' layouts
# ============================================================================

set -euo pipefail

level=$1
out_dir=$2
shift 2
platform=$FLOW_HOME/platforms/ihp-sg13g2
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
sram=RM_IHPSG13_2P_256x32_c2_bm_bist

# KLayout finds the LEFs relative to the DEF's folder, and a DEF streamed
# with a technology file made elsewhere loses its vias with a warning only
python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/sg13g2.lyt" \
  --output "$out_dir/klayout.lyt" \
  --lef-files "$platform/lef/sg13g2_tech.lef" "$cells/lef/sg13g2_stdcell.lef" "$srams/lef/$sram.lef" "$@" \
  --reference-dir "$out_dir" \
  --map-files "$platform/sg13g2.map"

layouts="$cells/gds/sg13g2_stdcell.gds $srams/gds/$sram.gds"
if [ "$level" = psw_top ]; then
  layouts="$layouts $(dirname "$out_dir")/psw_port/6_final.gds"
fi

# The SRAM's layout holds empty placeholder cells of its bit kit
export GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'
klayout -zz \
  -rd design_name="$level" \
  -rd in_def="$out_dir/6_final.def" \
  -rd in_files="$layouts" \
  -rd seal_file="" \
  -rd out_file="$out_dir/6_final.gds" \
  -rd tech_file="$out_dir/klayout.lyt" \
  -rd layer_map="$platform/sg13g2.map" \
  -r "$FLOW_HOME/util/def2stream.py"
