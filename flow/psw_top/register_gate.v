// ============================================================================
// register_gate.v
// Inferred register clock gate of the top level
// ============================================================================

module psw_top_register_gate (
  input  CLK,
  input  GATE,
  input  SCE,
  input  RST_N,
  output GCLK
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (CLK),
    .GATE (GATE),
    .SCE  (SCE | ~RST_N),
    .GCLK (GCLK)
  );

endmodule
