# ============================================================================
# synth.tcl
# Synthesis of one level to sg13g2 cells
# ============================================================================

yosys -import

set level     $::env(LEVEL)
set out_dir   $::env(OUT_DIR)
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Cells that logic mapping must not pick. The clock gates come only from
# clockgate and the wrappers, and the delay cells only from hold repair.
set dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8
  sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
  sg13g2_antennanp
}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

read_liberty -lib $cell_lib
read_liberty -lib $sram_lib

set slang_args [list --top $level --ignore-assertions]
if {$level eq "psw_top"} {
  lappend slang_args --blackboxed-module psw_port
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init

# The front end hands the partition's generate variables to its blackbox
# instances as parameters, which the layout tools would read as overrides
if {$level eq "psw_top"} {
  set cells [tee -q -s result.string dump t:psw_port]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
    setparam -unset $name t:psw_port
  }
}

hierarchy -check -top $level

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

synth -top $level -flatten -noabc
chformal -remove
delete t:\$print

# Name each flop after the register it drives
yosys rename -wire -suffix _reg t:*DFF*
opt -purge

# ----------------------------------------------------------------------------
# Clock gates and flops
# ----------------------------------------------------------------------------

# The partition keeps its enables as multiplexers in front of the flops,
# because its inferred gates split each tree into dozens of branches spread
# over the whole block, which the tree builder could not balance. At the top
# the gated registers sit together in the spine, and as multiplexers the
# scheduler's enables missed the period by 2.9 ns after placement, so there
# each enable of four flops or more takes a clock gate.
if {$level eq "psw_top"} {
  read_verilog $::env(FLOW_DIR)/psw_top/register_gate.v
  clockgate -pos psw_top_register_gate GATE:CLK:GCLK -min_net_size 4

  # The gates' test enables take scan_en, which keeps them open in shift.
  # Each gate also opens while top_rst_n is asserted: a reset that is low
  # from power-up has no falling edge in an event-driven simulation, and a
  # gated register with an asynchronous reset kept its start value.
  set gates [tee -q -s result.string select -list t:psw_top_register_gate]
  yosys cd $level
  foreach line [split $gates "\n"] {
    if {[regexp {^[^/]+/(\S+)$} [string trim $line] match cell]} {
      connect -port $cell SCE scan_en
      connect -port $cell RST_N top_rst_n
    }
  }
  yosys cd ..
  flatten
  hierarchy -top $level
  techmap
  opt
}

dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------

set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file

abc -script $::env(FLOW_DIR)/abc.script -liberty $cell_lib {*}$dont_use_args \
  -constr $constraints -D $::env(ABC_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $out_dir/reports/synth_check.txt check
check -assert -mapped
tee -o $out_dir/reports/synth_stat.txt stat -liberty $cell_lib -liberty $sram_lib
select -set logic t:* t:sg13g2_buf_* %d
tee -o $out_dir/reports/synth_stat_logic.txt stat -liberty $cell_lib -liberty $sram_lib @logic
select -clear

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
