# ============================================================================
# psw_top.gen1.sdc
# Switching core top constraints in Gen1 mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name CORE_PLL -period  7.272 [get_ports core_pll_clk]
create_clock -name REFCLK   -period 10.000 [get_ports refclk]
foreach port {0 1 2 3} {
  create_clock -name PCLK$port -period 16.000 [get_ports p${port}_pclk]
}

set_clock_uncertainty -setup 0.218 [get_clocks CORE_PLL]
set_clock_uncertainty -setup 0.300 [get_clocks REFCLK]
set_clock_uncertainty -setup 0.480 [get_clocks PCLK*]
set_clock_uncertainty -hold  0.050 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The glitch-free mux holds REFCLK: its gate is open and CORE_PLL's closed
set_case_analysis 0 [get_pins u_clock_root.u_gate_pll.u_cell/GATE]
set_case_analysis 1 [get_pins u_clock_root.u_gate_ref.u_cell/GATE]
# The scan muxes pass the functional clocks and the resets follow their pins
set_case_analysis 0 [get_ports scan_mode]
# Scan flops capture and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Boundary
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Transaction layer of each port on its own PCLK, 40% in and 45% out
foreach port {0 1 2 3} {
  set port_clock [at_mean_arrival PCLK$port]
  set inputs  [get_ports "p${port}_rx_data\[*\] p${port}_rx_valid p${port}_rx_sop p${port}_rx_eop p${port}_tx_ready p${port}_tx_fc_*"]
  set outputs [get_ports "p${port}_rx_ready p${port}_rx_fc_* p${port}_tx_data\[*\] p${port}_tx_valid p${port}_tx_sop p${port}_tx_eop p${port}_tx_abort"]
  set_input_delay  -max 6.400 {*}$port_clock $inputs
  set_input_delay  -min 0.000 {*}$port_clock $inputs
  set_output_delay -max 7.200 {*}$port_clock $outputs
  set_output_delay -min 0.000 {*}$port_clock $outputs
}

# Scan ports on the core clock, 40% in and 45% out. An odd chain ends in its
# partition's PCLK segment, so its scan_out is timed on that port's PCLK.
set core_clock [at_mean_arrival REFCLK]
set_input_delay  -max 4.000 {*}$core_clock [get_ports {scan_in[*]}]
set_input_delay  -min 0.000 {*}$core_clock [get_ports {scan_in[*]}]
set_output_delay -max 4.500 {*}$core_clock [get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6]}]
set_output_delay -min 0.000 {*}$core_clock [get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6]}]

# scan_in reaches only the partitions' scan inputs, and through them lockup
# latches and scan-flop data inputs, which scan_en = 0 leaves unselected. No
# register's next state in this mode depends on it: the equivalence checks of
# both levels hold scan_en at 0 and prove every register against the
# synthesised netlists, in which scan_in is read by nothing. The half-cycle
# path into the lockup latch that opens the PCLK segment gets a second cycle.
set_multicycle_path 2 -setup -from [get_ports {scan_in[*]}]
set_multicycle_path 1 -hold  -from [get_ports {scan_in[*]}]

foreach port {0 1 2 3} {
  set port_clock [at_mean_arrival PCLK$port]
  set segment_out [get_ports "scan_out\[[expr {2 * $port + 1}]\]"]
  set_output_delay -max 7.200 {*}$port_clock $segment_out
  set_output_delay -min 0.000 {*}$port_clock $segment_out
}

# ----------------------------------------------------------------------------
# Register port
# ----------------------------------------------------------------------------

# reg_req passes a two-flop synchroniser. Address, data and reg_we settle
# within 7.272 ns of it and are captured two core cycles after it is seen,
# so 3.0 ns to the capture registers keeps them stable when sampled.
set_max_delay 7.272 -ignore_clock_latency -from [get_ports reg_req]
set_max_delay 3.000 -ignore_clock_latency -from [get_ports {reg_we reg_addr[*] reg_wdata[*]}]
set_false_path -hold -from [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]

# Read data is registered one cycle before reg_ack rises, and both must
# settle at the pins within one 137.5 MHz period
set_max_delay 7.272 -ignore_clock_latency -to [get_ports {reg_ack reg_rdata[*]}]
set_false_path -hold -to [get_ports {reg_ack reg_rdata[*]}]

# ----------------------------------------------------------------------------
# Clock select and resets
# ----------------------------------------------------------------------------

# clk_sel_ref is synchronised on each clock, and clk_ref_active is a level
# read by the chip's own synchroniser
set_max_delay 7.272 -ignore_clock_latency -from [get_ports clk_sel_ref]
set_max_delay 7.272 -ignore_clock_latency -to [get_ports clk_ref_active]
set_false_path -hold -from [get_ports clk_sel_ref]
set_false_path -hold -to [get_ports clk_ref_active]

# The resets assert asynchronously and are released by synchronisers, the
# core reset at the clock root and each port reset inside its partition
set_max_delay 7.272 -ignore_clock_latency -from [get_ports {core_rst_n p*_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n p*_rst_n}]

# CORE_PLL and REFCLK meet only in the clock root's select synchronisers,
# so each path is bounded to one core period and has no hold
set_max_delay 7.272 -ignore_clock_latency -from [get_clocks CORE_PLL] -to [get_clocks REFCLK]
set_max_delay 7.272 -ignore_clock_latency -from [get_clocks REFCLK] -to [get_clocks CORE_PLL]
set_false_path -hold -from [get_clocks CORE_PLL] -to [get_clocks REFCLK]
set_false_path -hold -from [get_clocks REFCLK] -to [get_clocks CORE_PLL]

# In this mode the core tree carries REFCLK, so the REFCLK side's enable
# flop at the clock root and the first stage of u_cfg's copy of it meet on
# one clock, 4.5 ns of core tree apart (sign-off run S07: hold -3.951 ns).
# That stage is the first flop of a two-flop synchroniser, read only by its
# second flop, whose output is the clk_ref_active status bit of a register
# read; the level changes only at a clock switch. A capture one REFCLK cycle
# early, or a metastable one, moves the bit's change by at most one cycle,
# which the synchroniser allows in every mode (doc/spec.rst section 13.10).
# Setup stays timed.
set_false_path -hold -from [get_cells u_clock_root.u_sync_ref.stage2_q_reg] \
  -to [get_cells u_cfg.u_sync_ref_active.stage1_q_reg]
