# ============================================================================
# psw_port.gen2.sdc
# Port partition constraints in Gen2 mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name CORE_PLL -period 7.272 [get_ports core_clk]
create_clock -name PCLK     -period 8.000 [get_ports pclk]

set_clock_uncertainty -setup 0.218 [get_clocks CORE_PLL]
set_clock_uncertainty -setup 0.240 [get_clocks PCLK]
set_clock_uncertainty -hold  0.050 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The PCLK scan mux passes pclk and the resets follow their pins
set_case_analysis 0 [get_ports scan_mode]
# Scan flops capture and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Boundary
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival CORE_PLL]
set port_clock [at_mean_arrival PCLK]

# Transaction layer, 40% of PCLK in and 45% out
set stream_inputs  [get_ports {rx_data[*] rx_valid rx_sop rx_eop tx_ready tx_fc_*}]
set stream_outputs [get_ports {rx_ready rx_fc_* tx_data[*] tx_valid tx_sop tx_eop tx_abort}]
set_input_delay  -max 3.200 {*}$port_clock $stream_inputs

# The earliest change of a transaction-layer input is the PCLK edge at the
# partition's pin, the mean register arrival less the partition's PCLK
# insertion. The top's sign-off reads the partition by its timing view, in
# which no register of the partition is a sink of the top's tree, so the
# top's PCLK budgets count from the clock at the port: there an input may
# change at the edge, about 1.5 ns before this partition's registers clock.
# The hold margin for that is made here, on the paths that need it, and not
# by delay on the top's port nets, where it also lengthens the longest input
# path (flat timing of run T28: p0_tx_ready to u_egress.tx_data[21] -1.06 ns
# at slow behind 1.34 ns of the top's hold buffers). Where several corners
# are loaded, as in the flow, the insertion taken is the least of them, the
# fast corner's, where hold binds; at slow the earliest change is then
# counted later than the edge by the difference (0.62 ns in run P12), and
# the top's hold check at slow, against the partition's slow view, covers
# that. Sign-off loads one corner at a time and takes its own. Before the
# tree the insertion is 0. (The latest corner's, in run P12, asked 0.84 ns
# more of the fast corner than the edge does, and the delay cells that hold
# repair then put on u_egress.tx_data[*] left setup at -0.608 ns.)
lassign [::clock_arrival::measure PCLK] pclk_name pclk_sinks pclk_means
set pclk_insertion ""
dict for {pclk_corner pclk_seconds} $pclk_means {
  set pclk_corner_insertion [sta::time_sta_ui $pclk_seconds]
  if {$pclk_insertion eq "" || $pclk_corner_insertion < $pclk_insertion} {
    set pclk_insertion $pclk_corner_insertion
  }
}
if {$pclk_insertion eq ""} {
  set pclk_insertion 0.0
}
set_input_delay  -min [format %.3f [expr {-$pclk_insertion}]] {*}$port_clock $stream_inputs
set_output_delay -max 3.600 {*}$port_clock $stream_outputs
set_output_delay -min 0.000 {*}$port_clock $stream_outputs

# Scheduler interface, 0.6 ns of wire inside the partition plus the edge
# register's clock-to-output or setup and the clock uncertainty, 1.2 ns in all
set scheduler_inputs  [get_ports {grant_*}]
set scheduler_outputs [get_ports {head_* credit_*}]
set_input_delay  -max 6.072 {*}$core_clock $scheduler_inputs
set_input_delay  -min 0.000 {*}$core_clock $scheduler_inputs
set_output_delay -max 6.072 {*}$core_clock $scheduler_outputs
set_output_delay -min 0.000 {*}$core_clock $scheduler_outputs

# Slot bus, route lookup, configuration, status and scan, 1.5 ns of wire
# inside plus the same 0.6 ns for the edge register, 2.1 ns in all
set spine_inputs  [get_ports {bus_in_* route_rsp_* cfg_* core_rst_n scan_in[*]}]
set spine_outputs [get_ports {bus_out_* route_req_* stat_* scan_out[0]}]
set_input_delay  -max 5.172 {*}$core_clock $spine_inputs
set_input_delay  -min 0.000 {*}$core_clock $spine_inputs
set_output_delay -max 5.172 {*}$core_clock $spine_outputs
set_output_delay -min 0.000 {*}$core_clock $spine_outputs

# scan_out[1] ends the PCLK segment, so it has the spine's budget on PCLK
set_output_delay -max 5.172 {*}$port_clock [get_ports {scan_out[1]}]
set_output_delay -min 0.000 {*}$port_clock [get_ports {scan_out[1]}]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# rst_n asserts asynchronously and is released by the PCLK reset synchroniser,
# so its bound only keeps the assertion within one core period
set_max_delay 7.272 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Core and PCLK meet only in Gray-pointer FIFOs, toggles and two-flop
# synchronisers, so each path is bounded to one core period and has no hold
set_max_delay 7.272 -ignore_clock_latency -from [get_clocks CORE_PLL] -to [get_clocks PCLK]
set_max_delay 7.272 -ignore_clock_latency -from [get_clocks PCLK] -to [get_clocks CORE_PLL]
set_false_path -hold -from [get_clocks CORE_PLL] -to [get_clocks PCLK]
set_false_path -hold -from [get_clocks PCLK] -to [get_clocks CORE_PLL]
