// ============================================================================
// port_async_fifo.sv
// Small clock-crossing FIFO with Gray pointers
// ============================================================================

module port_async_fifo #(
  parameter int WIDTH     = 8,
  parameter int ADDR_BITS = 2
) (
  input  logic                 write_clk,
  input  logic                 write_rst_n,
  input  logic                 write_push,
  input  logic [WIDTH-1:0]     write_data,
  output logic [ADDR_BITS:0]   write_free,
  input  logic                 read_clk,
  input  logic                 read_rst_n,
  input  logic                 read_pop,
  output logic [WIDTH-1:0]     read_data,
  output logic                 read_empty,
  input  logic                 test_enable
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [DEPTH-1:0][WIDTH-1:0] storage_q;
  logic [ADDR_BITS:0] write_pointer_q;
  logic [ADDR_BITS:0] write_gray_q;
  logic [ADDR_BITS:0] read_pointer_q;
  logic [ADDR_BITS:0] read_gray_q;
  logic [ADDR_BITS:0] write_gray_sync;
  logic [ADDR_BITS:0] read_gray_sync;
  logic [ADDR_BITS:0] read_pointer_seen;
  logic [ADDR_BITS:0] write_pointer_next;
  logic [ADDR_BITS:0] read_pointer_next;
  logic               write_accept;

  function automatic logic [ADDR_BITS:0] gray_to_binary(logic [ADDR_BITS:0] gray);
    logic [ADDR_BITS:0] binary;
    binary[ADDR_BITS] = gray[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  assign write_accept       = write_push && write_free != '0;
  assign write_pointer_next = write_pointer_q + 1'b1;

  // Words of 16 bits or more take a clock gate each
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic word_load;

    assign word_load = write_accept && write_pointer_q[ADDR_BITS-1:0] == ADDR_BITS'(i);

    if (WIDTH >= 16) begin : g_gated
      logic gated_clk;

      psw_register_gate u_gate (
        .clk         (write_clk),
        .enable      (word_load),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        storage_q[i] <= write_data;
      end
    end else begin : g_enabled
      always_ff @(posedge write_clk) begin
        if (word_load) begin
          storage_q[i] <= write_data;
        end
      end
    end
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer_q <= '0;
      write_gray_q    <= '0;
    end else if (write_accept) begin
      write_pointer_q <= write_pointer_next;
      write_gray_q    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  for (genvar i = 0; i <= ADDR_BITS; i++) begin : g_read_sync
    psw_sync #(
      .RESET_VALUE (1'b0)
    ) u_sync (
      .clk   (write_clk),
      .rst_n (write_rst_n),
      .d     (read_gray_q[i]),
      .q     (read_gray_sync[i])
    );
  end

  assign read_pointer_seen = gray_to_binary(read_gray_sync);
  assign write_free        = (ADDR_BITS + 1)'(DEPTH) - (write_pointer_q - read_pointer_seen);

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  for (genvar i = 0; i <= ADDR_BITS; i++) begin : g_write_sync
    psw_sync #(
      .RESET_VALUE (1'b0)
    ) u_sync (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_gray_q[i]),
      .q     (write_gray_sync[i])
    );
  end

  assign read_empty        = read_gray_q == write_gray_sync;
  assign read_data         = storage_q[read_pointer_q[ADDR_BITS-1:0]];
  assign read_pointer_next = read_pointer_q + 1'b1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer_q <= '0;
      read_gray_q    <= '0;
    end else if (read_pop && !read_empty) begin
      read_pointer_q <= read_pointer_next;
      read_gray_q    <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

endmodule
