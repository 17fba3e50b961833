// ============================================================================
// port_credit.sv
// Link partner credits and credit returns to the scheduler
// ============================================================================

module port_credit
  import psw_pkg::*;
(
  input  logic        port_clk,
  input  logic        port_rst_n,
  input  logic        port_crossing_rst_n,
  input  logic        tx_fc_valid,
  input  logic        tx_fc_vc,
  input  logic [1:0]  tx_fc_type,
  input  logic [7:0]  tx_fc_hdr,
  input  logic [11:0] tx_fc_data,
  input  logic        consumed_valid,
  input  logic [2:0]  consumed_class,
  input  logic [8:0]  consumed_data,
  input  logic        core_clk,
  input  logic        core_crossing_rst_n,
  input  logic        live,
  input  logic        stat_up,
  input  logic [4:0]  egress_read_pointer,
  output logic        snapshot_loaded,
  output logic        credit_valid,
  output logic [2:0]  credit_class,
  output logic [7:0]  credit_hdr,
  output logic [11:0] credit_data,
  output logic [1:0]  credit_room,
  input  logic        test_enable
);

  localparam int SNAPSHOT_BITS = CLASSES * 40;

  // PCLK side
  logic        fc_valid_q;
  logic        fc_vc_q;
  logic [1:0]  fc_type_q;
  logic [7:0]  fc_hdr_q;
  logic [11:0] fc_data_q;
  logic [7:0]  limit_hdr_q     [CLASSES];
  logic [11:0] limit_data_q    [CLASSES];
  logic [7:0]  consumed_hdr_q  [CLASSES];
  logic [11:0] consumed_data_q [CLASSES];
  logic [SNAPSHOT_BITS-1:0] snapshot_source;

  // Core side
  logic [SNAPSHOT_BITS-1:0] snapshot;
  logic        snapshot_update;
  logic [7:0]  core_limit_hdr_q  [CLASSES];
  logic [11:0] core_limit_data_q [CLASSES];
  logic [7:0]  pending_hdr_q     [CLASSES];
  logic [11:0] pending_data_q    [CLASSES];
  logic [CLASSES-1:0] pending;
  logic [CLASSES-1:0] sent;
  logic [2:0]  report_class_q;
  logic [4:0]  reported_q;
  logic [4:0]  drained;
  logic        core_limit_gated_clk;

  // --------------------------------------------------------------------------
  // PCLK side: limits from tx_fc and consumed counts, reset only by rst_n
  // --------------------------------------------------------------------------

  always_ff @(posedge port_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      fc_valid_q <= 1'b0;
      fc_vc_q    <= 1'b0;
      fc_type_q  <= 2'd0;
      fc_hdr_q   <= 8'd0;
      fc_data_q  <= 12'd0;
    end else begin
      fc_valid_q <= tx_fc_valid;
      fc_vc_q    <= tx_fc_vc;
      fc_type_q  <= tx_fc_type;
      fc_hdr_q   <= tx_fc_hdr;
      fc_data_q  <= tx_fc_data;
    end
  end

  for (genvar q = 0; q < CLASSES; q++) begin : g_class
    logic limit_load;
    logic consumed_load;
    logic limit_gated_clk;
    logic consumed_gated_clk;

    assign limit_load    = fc_valid_q && fc_type_q != 2'd3 && {fc_vc_q, fc_type_q} == {1'(q / 3), 2'(q % 3)};
    assign consumed_load = consumed_valid && consumed_class == 3'(q);

    // Each gate opens while its registers' reset is asserted, so a clock edge
    // also clears them. A reset that is low from power-up has no falling edge in
    // an event-driven simulation, and gated registers kept their start values.
    psw_register_gate u_limit_gate (
      .clk         (port_clk),
      .enable      (limit_load),
      .test_enable (test_enable || !port_rst_n),
      .gated_clk   (limit_gated_clk)
    );

    psw_register_gate u_consumed_gate (
      .clk         (port_clk),
      .enable      (consumed_load),
      .test_enable (test_enable || !port_rst_n),
      .gated_clk   (consumed_gated_clk)
    );

    always_ff @(posedge limit_gated_clk or negedge port_rst_n) begin
      if (!port_rst_n) begin
        limit_hdr_q[q]  <= 8'd0;
        limit_data_q[q] <= 12'd0;
      end else begin
        limit_hdr_q[q]  <= fc_hdr_q;
        limit_data_q[q] <= fc_data_q;
      end
    end

    always_ff @(posedge consumed_gated_clk or negedge port_rst_n) begin
      if (!port_rst_n) begin
        consumed_hdr_q[q]  <= 8'd0;
        consumed_data_q[q] <= 12'd0;
      end else begin
        consumed_hdr_q[q]  <= consumed_hdr_q[q] + 8'd1;
        consumed_data_q[q] <= consumed_data_q[q] + {3'd0, consumed_data};
      end
    end
  end

  always_comb begin
    for (int q = 0; q < CLASSES; q++) begin
      snapshot_source[q*40 +: 40] = {limit_hdr_q[q], limit_data_q[q], consumed_hdr_q[q], consumed_data_q[q]};
    end
  end

  port_handoff #(
    .WIDTH (SNAPSHOT_BITS)
  ) u_snapshot (
    .source_clk    (port_clk),
    .source_rst_n  (port_crossing_rst_n),
    .source_data   (snapshot_source),
    .target_clk    (core_clk),
    .target_rst_n  (core_crossing_rst_n),
    .target_data   (snapshot),
    .target_update (snapshot_update),
    .test_enable   (test_enable)
  );

  // --------------------------------------------------------------------------
  // Core side: credits owed to the scheduler
  // --------------------------------------------------------------------------

  // The first snapshot after the ends go live owes limit - consumed of every
  // class, and each later snapshot owes the rise of its limits. The owed
  // credits wait here until the scheduler is told, one class per cycle.
  always_comb begin
    for (int q = 0; q < CLASSES; q++) begin
      pending[q] = (pending_hdr_q[q] != 8'd0) || (pending_data_q[q] != 12'd0);
      sent[q]    = stat_up && (report_class_q == 3'(q)) && pending[q];
    end
  end

  psw_register_gate u_limit_gate (
    .clk         (core_clk),
    .enable      (snapshot_update),
    .test_enable (test_enable || !core_crossing_rst_n),
    .gated_clk   (core_limit_gated_clk)
  );

  always_ff @(posedge core_limit_gated_clk or negedge core_crossing_rst_n) begin
    if (!core_crossing_rst_n) begin
      for (int q = 0; q < CLASSES; q++) begin
        core_limit_hdr_q[q]  <= 8'd0;
        core_limit_data_q[q] <= 12'd0;
      end
    end else begin
      for (int q = 0; q < CLASSES; q++) begin
        {core_limit_hdr_q[q], core_limit_data_q[q]} <= snapshot[q*40+20 +: 20];
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_crossing_rst_n) begin
    if (!core_crossing_rst_n) begin
      snapshot_loaded <= 1'b0;
      for (int q = 0; q < CLASSES; q++) begin
        pending_hdr_q[q]     <= 8'd0;
        pending_data_q[q]    <= 12'd0;
      end
    end else begin
      if (!live) begin
        snapshot_loaded <= 1'b0;
      end else if (snapshot_update) begin
        snapshot_loaded <= 1'b1;
      end

      for (int q = 0; q < CLASSES; q++) begin
        logic [7:0]  snap_limit_hdr;
        logic [11:0] snap_limit_data;
        logic [7:0]  snap_consumed_hdr;
        logic [11:0] snap_consumed_data;
        logic [7:0]  owed_hdr;
        logic [11:0] owed_data;

        {snap_limit_hdr, snap_limit_data, snap_consumed_hdr, snap_consumed_data} = snapshot[q*40 +: 40];
        owed_hdr  = sent[q] ? 8'd0 : pending_hdr_q[q];
        owed_data = sent[q] ? 12'd0 : pending_data_q[q];

        if (live && snapshot_update && !snapshot_loaded) begin
          pending_hdr_q[q]     <= snap_limit_hdr - snap_consumed_hdr;
          pending_data_q[q]    <= snap_limit_data - snap_consumed_data;
        end else if (snapshot_update) begin
          pending_hdr_q[q]     <= owed_hdr + (snap_limit_hdr - core_limit_hdr_q[q]);
          pending_data_q[q]    <= owed_data + (snap_limit_data - core_limit_data_q[q]);
        end else begin
          pending_hdr_q[q]  <= owed_hdr;
          pending_data_q[q] <= owed_data;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Registered credit returns
  // --------------------------------------------------------------------------

  // Returns start only in the cycle after stat_up is seen high, so the
  // scheduler has cleared its counters for this port before the first one.
  // Every class is offered once in six cycles.
  always_ff @(posedge core_clk or negedge core_crossing_rst_n) begin
    if (!core_crossing_rst_n) begin
      report_class_q <= 3'd0;
      credit_valid   <= 1'b0;
      credit_class   <= 3'd0;
      credit_hdr     <= 8'd0;
      credit_data    <= 12'd0;
    end else begin
      report_class_q <= (report_class_q == 3'(CLASSES - 1)) ? 3'd0 : report_class_q + 3'd1;
      credit_valid   <= |sent;
      credit_class   <= report_class_q;
      credit_hdr     <= 8'd0;
      credit_data    <= 12'd0;
      for (int q = 0; q < CLASSES; q++) begin
        if (sent[q]) begin
          credit_hdr  <= pending_hdr_q[q];
          credit_data <= pending_data_q[q];
        end
      end
    end
  end

  // Egress lines read out since the last report, at most 3 per cycle. The
  // FIFO is empty when the port comes up, so the count restarts there.
  assign drained = egress_read_pointer - reported_q;

  always_ff @(posedge core_clk or negedge core_crossing_rst_n) begin
    if (!core_crossing_rst_n) begin
      reported_q  <= 5'd0;
      credit_room <= 2'd0;
    end else if (!stat_up) begin
      reported_q  <= egress_read_pointer;
      credit_room <= 2'd0;
    end else if (drained[4:2] != 3'd0) begin
      reported_q  <= reported_q + 5'd3;
      credit_room <= 2'd3;
    end else begin
      reported_q  <= egress_read_pointer;
      credit_room <= drained[1:0];
    end
  end

endmodule
