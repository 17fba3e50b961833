// ============================================================================
// psw_clock_root.sv
// Core clock mux, scan clock mux and core reset
// ============================================================================

module psw_clock_root (
  input  logic core_pll_clk,
  input  logic refclk,
  input  logic clk_sel_ref,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic core_rst_n,
  output logic core_clk,
  output logic clk_ref_active,
  output logic port_rst_n,
  output logic top_rst_n
);

  logic pll_enable;
  logic ref_enable;
  logic pll_request;
  logic ref_request;
  logic select_sync;
  logic pll_enable_ref;
  logic switch_settled;
  logic select_q;
  logic ref_rst_sync_n;
  logic pll_gated_clk;
  logic ref_gated_clk;
  logic muxed_clk;
  logic core_rst_sync_n;
  logic port_stage_q;
  logic top_stage_q;

  // --------------------------------------------------------------------------
  // Glitch-free mux
  // --------------------------------------------------------------------------

  // Select and CORE_PLL enable on REFCLK
  psw_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_select (
    .clk   (refclk),
    .rst_n (core_rst_n),
    .d     (clk_sel_ref),
    .q     (select_sync)
  );

  psw_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync_pll_enable (
    .clk   (refclk),
    .rst_n (core_rst_n),
    .d     (pll_enable),
    .q     (pll_enable_ref)
  );

  // The select in force changes only once the last switch has completed.
  // A request withdrawn inside the other clock's synchroniser would let
  // both gates open, so a reversal waits for the switch in progress.
  assign switch_settled = select_q ? (ref_enable && !pll_enable_ref)
                                   : (pll_enable_ref && !ref_enable);

  // The select in force is a plain REFCLK register, so its reset is
  // released through a synchroniser of its own
  psw_reset_sync u_ref_reset_sync (
    .clk        (refclk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (ref_rst_sync_n)
  );

  always_ff @(posedge refclk or negedge ref_rst_sync_n) begin
    if (!ref_rst_sync_n) begin
      select_q <= 1'b1;
    end else if (switch_settled) begin
      select_q <= select_sync;
    end
  end

  // Each side asks for the clock only once the other side has let go
  assign pll_request = !select_q && !ref_enable;
  assign ref_request = select_q && !pll_enable;

  psw_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync_pll (
    .clk   (core_pll_clk),
    .rst_n (core_rst_n),
    .d     (pll_request),
    .q     (pll_enable)
  );

  // Reset leaves the core on REFCLK, which is there on every part
  psw_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_ref (
    .clk   (refclk),
    .rst_n (core_rst_n),
    .d     (ref_request),
    .q     (ref_enable)
  );

  psw_clock_gate u_gate_pll (
    .clk       (core_pll_clk),
    .enable    (pll_enable),
    .gated_clk (pll_gated_clk)
  );

  psw_clock_gate u_gate_ref (
    .clk       (refclk),
    .enable    (ref_enable),
    .gated_clk (ref_gated_clk)
  );

  psw_clock_or u_clock_or (
    .clk_a   (pll_gated_clk),
    .clk_b   (ref_gated_clk),
    .clk_out (muxed_clk)
  );

  assign clk_ref_active = ref_enable;

  // --------------------------------------------------------------------------
  // Scan clock mux
  // --------------------------------------------------------------------------

  psw_clock_mux u_scan_mux (
    .functional_clk (muxed_clk),
    .test_clk       (scan_clk),
    .select_test    (scan_mode),
    .clk_out        (core_clk)
  );

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  psw_reset_sync u_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  // One stage to the partitions, which add their own, and two for the top,
  // so every core register leaves reset in the same cycle
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      port_stage_q <= 1'b0;
      top_stage_q  <= 1'b0;
    end else begin
      port_stage_q <= 1'b1;
      top_stage_q  <= port_stage_q;
    end
  end

  // Scan shift may load zeros into the stages, so the mode overrides them
  assign port_rst_n = port_stage_q | scan_mode;
  assign top_rst_n  = top_stage_q | scan_mode;

endmodule
