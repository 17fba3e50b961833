// ============================================================================
// port_handoff.sv
// Toggle-qualified copy of a word across clocks
// ============================================================================

module port_handoff #(
  parameter int WIDTH = 8
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic [WIDTH-1:0] source_data,
  input  logic             target_clk,
  input  logic             target_rst_n,
  output logic [WIDTH-1:0] target_data,
  output logic             target_update,
  input  logic             test_enable
);

  logic [WIDTH-1:0] hold_q;
  logic             request_q;
  logic             ack_q;
  logic             request_sync;
  logic             ack_sync;
  logic             source_load;
  logic             target_load;
  logic             source_gated_clk;
  logic             target_gated_clk;

  // Source captures a new word each time the last one is acknowledged
  assign source_load = ack_sync == request_q;

  // Each gate opens while its registers' reset is asserted, so a clock edge
  // also clears them. A reset that is low from power-up has no falling edge in
  // an event-driven simulation, and gated registers kept their start values.
  psw_register_gate u_source_gate (
    .clk         (source_clk),
    .enable      (source_load),
    .test_enable (test_enable || !source_rst_n),
    .gated_clk   (source_gated_clk)
  );

  always_ff @(posedge source_gated_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      hold_q <= '0;
    end else begin
      hold_q <= source_data;
    end
  end

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      request_q <= 1'b0;
    end else if (source_load) begin
      request_q <= !request_q;
    end
  end

  psw_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (target_clk),
    .rst_n (target_rst_n),
    .d     (request_q),
    .q     (request_sync)
  );

  psw_sync #(
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (source_clk),
    .rst_n (source_rst_n),
    .d     (ack_q),
    .q     (ack_sync)
  );

  // Target loads the held word while the request toggle differs from its ack
  assign target_load = request_sync != ack_q;

  psw_register_gate u_target_gate (
    .clk         (target_clk),
    .enable      (target_load),
    .test_enable (test_enable || !target_rst_n),
    .gated_clk   (target_gated_clk)
  );

  always_ff @(posedge target_gated_clk or negedge target_rst_n) begin
    if (!target_rst_n) begin
      target_data <= '0;
    end else begin
      target_data <= hold_q;
    end
  end

  always_ff @(posedge target_clk or negedge target_rst_n) begin
    if (!target_rst_n) begin
      ack_q         <= 1'b0;
      target_update <= 1'b0;
    end else begin
      target_update <= target_load;
      if (target_load) begin
        ack_q <= !ack_q;
      end
    end
  end

endmodule
