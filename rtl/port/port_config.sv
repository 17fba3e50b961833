// ============================================================================
// port_config.sv
// Static configuration registers and their copy on PCLK
// ============================================================================

module port_config (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_crossing_rst_n,
  input  logic [7:0]  cfg_tcvc_map,
  input  logic [15:0] cfg_completer_id,
  input  logic        port_clk,
  input  logic        port_crossing_rst_n,
  output logic [7:0]  tcvc_map,
  output logic [15:0] completer_id,
  output logic        downstream,
  input  logic        test_enable
);

  logic [7:0]  tcvc_map_q;
  logic [15:0] completer_id_q;
  logic        update_unused;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tcvc_map_q     <= 8'd0;
      completer_id_q <= 16'd0;
    end else begin
      tcvc_map_q     <= cfg_tcvc_map;
      completer_id_q <= cfg_completer_id;
    end
  end

  port_handoff #(
    .WIDTH (24)
  ) u_handoff (
    .source_clk    (core_clk),
    .source_rst_n  (core_crossing_rst_n),
    .source_data   ({tcvc_map_q, completer_id_q}),
    .target_clk    (port_clk),
    .target_rst_n  (port_crossing_rst_n),
    .target_data   ({tcvc_map, completer_id}),
    .target_update (update_unused),
    .test_enable   (test_enable)
  );

  // The device number of the completer ID is the port number
  assign downstream = completer_id[7:3] != 5'd0;

endmodule
