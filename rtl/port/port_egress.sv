// ============================================================================
// port_egress.sv
// Egress line FIFO and narrowing to the tx stream
// ============================================================================

module port_egress
  import psw_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         core_crossing_rst_n,
  input  logic         up,
  input  logic         bus_in_valid,
  input  logic         bus_in_sop,
  input  logic         bus_in_eop,
  input  logic [1:0]   bus_in_last,
  input  logic         bus_in_type0,
  input  logic         bus_in_vc,
  input  logic [127:0] bus_in_data,
  output logic [4:0]   read_pointer,
  input  logic         port_clk,
  input  logic         port_rst_n,
  input  logic         port_crossing_rst_n,
  input  logic         port_live,
  output logic [31:0]  tx_data,
  output logic         tx_valid,
  output logic         tx_sop,
  output logic         tx_eop,
  output logic         tx_abort,
  input  logic         tx_ready,
  output logic         consumed_valid,
  output logic [2:0]   consumed_class,
  output logic [8:0]   consumed_data,
  output logic         abort_done,
  input  logic         test_enable
);

  typedef struct packed {
    logic [127:0] data;
    logic         sop;
    logic         eop;
    logic [1:0]   last;
    logic         vc;
  } line_t;

  // Core side
  logic         in_valid_q;
  logic         in_sop_q;
  logic         in_eop_q;
  logic [1:0]   in_last_q;
  logic         in_type0_q;
  logic         in_vc_q;
  logic [127:0] in_data_q;
  line_t [EGRESS_LINES-1:0] storage_q;
  line_t        entry;
  logic [4:0]   write_pointer_q;
  logic [4:0]   write_gray_q;
  logic [4:0]   write_pointer_next;
  logic [4:0]   read_gray_core;
  logic         line_write;

  // PCLK side
  logic [4:0]   read_pointer_q;
  logic [4:0]   read_gray_q;
  logic [4:0]   read_pointer_next;
  logic [4:0]   write_gray_port;
  logic [1:0]   word_q;
  logic         opened_q;
  logic         tlp_vc_q;
  logic [1:0]   tlp_type_q;
  logic         tlp_has_data_q;
  logic [9:0]   tlp_length_q;
  line_t        line_q;
  logic         line_valid_q;
  logic         empty;
  logic         fetch;
  logic         finish;
  logic         load;
  logic         transfer;
  logic         open_after;
  logic         beat_sop;
  logic         beat_eop;
  logic [31:0]  word;
  logic         dw0_data;
  logic [4:0]   dw0_type;
  logic [9:0]   dw0_length;
  logic         line_gated_clk;

  function automatic logic [4:0] gray_to_binary(logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // --------------------------------------------------------------------------
  // Core side: north edge registers and FIFO write
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= bus_in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    in_sop_q   <= bus_in_sop;
    in_eop_q   <= bus_in_eop;
    in_last_q  <= bus_in_last;
    in_type0_q <= bus_in_type0;
    in_vc_q    <= bus_in_vc;
    in_data_q  <= bus_in_data;
  end

  // Type 1 to Type 0 is the low type bit of DW0
  always_comb begin
    entry.data = in_data_q;
    if (in_sop_q && in_type0_q) begin
      entry.data[120] = 1'b0;
    end
    entry.sop  = in_sop_q;
    entry.eop  = in_eop_q;
    entry.last = in_last_q;
    entry.vc   = in_vc_q;
  end

  // Lines that arrive while the port is not up are discarded
  assign line_write = in_valid_q && up;

  for (genvar i = 0; i < EGRESS_LINES; i++) begin : g_storage
    logic gated_clk;

    psw_register_gate u_gate (
      .clk         (core_clk),
      .enable      (line_write && write_pointer_q[3:0] == 4'(i)),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      storage_q[i] <= entry;
    end
  end

  assign write_pointer_next = write_pointer_q + 5'd1;

  always_ff @(posedge core_clk or negedge core_crossing_rst_n) begin
    if (!core_crossing_rst_n) begin
      write_pointer_q <= 5'd0;
      write_gray_q    <= 5'd0;
    end else if (line_write) begin
      write_pointer_q <= write_pointer_next;
      write_gray_q    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  for (genvar i = 0; i < 5; i++) begin : g_read_sync
    psw_sync #(
      .RESET_VALUE (1'b0)
    ) u_sync (
      .clk   (core_clk),
      .rst_n (core_crossing_rst_n),
      .d     (read_gray_q[i]),
      .q     (read_gray_core[i])
    );
  end

  assign read_pointer = gray_to_binary(read_gray_core);

  // --------------------------------------------------------------------------
  // PCLK side: one DW per beat
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < 5; i++) begin : g_write_sync
    psw_sync #(
      .RESET_VALUE (1'b0)
    ) u_sync (
      .clk   (port_clk),
      .rst_n (port_crossing_rst_n),
      .d     (write_gray_q[i]),
      .q     (write_gray_port[i])
    );
  end

  assign empty      = read_gray_q == write_gray_port;
  assign word       = line_q.data[127 - 32 * word_q -: 32];
  assign dw0_data   = line_q.data[126];
  assign dw0_type   = line_q.data[124:120];
  assign dw0_length = line_q.data[105:96];
  assign beat_sop   = line_q.sop && word_q == 2'd0;
  assign beat_eop   = line_q.eop && word_q == line_q.last;
  assign transfer   = tx_valid && tx_ready;
  assign load       = port_live && line_valid_q && (!tx_valid || tx_ready);
  assign finish     = load && (beat_eop || word_q == 2'd3);

  // The line being narrowed sits in its own register, so the FIFO read mux
  // ends at a flop and the next line is fetched as the last word leaves.
  assign fetch = port_live && !empty && (!line_valid_q || finish);

  assign read_pointer_next = read_pointer_q + 5'd1;

  always_ff @(posedge port_clk or negedge port_crossing_rst_n) begin
    if (!port_crossing_rst_n) begin
      read_pointer_q <= 5'd0;
      read_gray_q    <= 5'd0;
      line_valid_q   <= 1'b0;
      word_q         <= 2'd0;
    end else begin
      if (fetch) begin
        read_pointer_q <= read_pointer_next;
        read_gray_q    <= read_pointer_next ^ (read_pointer_next >> 1);
        line_valid_q   <= 1'b1;
      end else if (finish) begin
        line_valid_q <= 1'b0;
      end
      if (finish) begin
        word_q <= 2'd0;
      end else if (load) begin
        word_q <= word_q + 2'd1;
      end
    end
  end

  psw_register_gate u_line_gate (
    .clk         (port_clk),
    .enable      (fetch),
    .test_enable (test_enable),
    .gated_clk   (line_gated_clk)
  );

  always_ff @(posedge line_gated_clk) begin
    line_q <= storage_q[read_pointer_q[3:0]];
  end

  // A TLP is open for the port controller from its sop beat to its eop beat
  always_comb begin
    open_after = opened_q;
    if (transfer && tx_eop) begin
      open_after = 1'b0;
    end else if (transfer && tx_sop) begin
      open_after = 1'b1;
    end
  end

  // While the ends are not live, an open TLP is ended by an abort beat, which
  // may replace a beat that was offered and not taken.
  always_ff @(posedge port_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      tx_valid <= 1'b0;
      tx_sop   <= 1'b0;
      tx_eop   <= 1'b0;
      tx_abort <= 1'b0;
      opened_q <= 1'b0;
    end else begin
      opened_q <= open_after;
      if (!port_live) begin
        tx_valid <= open_after;
        tx_sop   <= 1'b0;
        tx_eop   <= 1'b1;
        tx_abort <= 1'b1;
      end else if (load) begin
        tx_valid <= 1'b1;
        tx_sop   <= beat_sop;
        tx_eop   <= beat_eop;
        tx_abort <= 1'b0;
      end else if (tx_ready) begin
        tx_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge port_clk) begin
    if (load) begin
      tx_data <= word;
    end
  end

  assign abort_done = !opened_q && !tx_valid;

  // --------------------------------------------------------------------------
  // Credits consumed at each eop beat without abort
  // --------------------------------------------------------------------------

  always_ff @(posedge port_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      tlp_vc_q       <= 1'b0;
      tlp_type_q     <= TYPE_P;
      tlp_has_data_q <= 1'b0;
      tlp_length_q   <= 10'd0;
      consumed_valid <= 1'b0;
      consumed_class <= 3'd0;
      consumed_data  <= 9'd0;
    end else begin
      if (load && beat_sop) begin
        tlp_vc_q       <= line_q.vc;
        tlp_type_q     <= credit_type(dw0_data, dw0_type);
        tlp_has_data_q <= dw0_data;
        tlp_length_q   <= dw0_length;
      end
      consumed_valid <= transfer && tx_eop && !tx_abort;
      consumed_class <= tlp_vc_q ? 3'd3 + {1'b0, tlp_type_q} : {1'b0, tlp_type_q};
      consumed_data  <= !tlp_has_data_q ? 9'd0 :
                        (tlp_length_q == 10'd0 ? 9'd256 : 9'(({1'b0, tlp_length_q} + 11'd3) >> 2));
    end
  end

endmodule
