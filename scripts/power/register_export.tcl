# ============================================================================
# register_export.tcl
# Flattened register netlist for the activity count
# ============================================================================

yosys -import

set level  $::env(LEVEL)
set output $::env(EXPORT_DIR)

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib

set files [concat rtl/psw_pkg.sv [lsort [glob rtl/lib/*.sv]] [lsort [glob rtl/port/*.sv]] rtl/psw_port.sv]
set options {}
if {$level eq "psw_top"} {
    set files [concat $files [lsort [glob rtl/top/*.sv]] rtl/psw_top.sv]
    set options [list --blackboxed-module psw_port]
}
read_slang -j 1 --top $level --ignore-assertions {*}$options {*}$files
hierarchy -check -top $level

# ----------------------------------------------------------------------------
# Registers as the census sees them
# ----------------------------------------------------------------------------

synth -top $level -flatten -noabc -run begin:fine
memory_map
opt -fast
opt_dff

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

# Internal names are kept, so that the JSON bits can be found in the Verilog
write_json $output/$level.json

# Verilog has no form for the arithmetic cells, so they are mapped to gates.
# Registers and named nets stay as they are.
maccmap -unmap
techmap {t:$alu} {t:$lcu} {t:$bwmux} {t:$fa}
write_verilog -norename -noattr $output/$level.v
stat
