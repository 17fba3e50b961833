// ============================================================================
// port_desc_queue.sv
// Descriptor crossing, route requests and the six ordered queues
// ============================================================================

module port_desc_queue
  import psw_pkg::*;
(
  input  logic        port_clk,
  input  logic        port_crossing_rst_n,
  input  logic        desc_push,
  input  descriptor_t desc_entry,
  output logic [2:0]  desc_free,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_crossing_rst_n,
  input  logic        live,
  input  logic        flush,
  output logic        route_busy,
  output logic        route_req_valid,
  output logic [7:0]  route_req_fmt_type,
  output logic [2:0]  route_req_tc,
  output logic [63:0] route_req_addr,
  output logic [15:0] route_req_id,
  output logic [15:0] route_req_requester,
  input  logic        route_rsp_valid,
  input  logic [1:0]  route_rsp_kind,
  input  logic [3:0]  route_rsp_dest,
  input  logic        route_rsp_vc,
  input  logic        route_rsp_type0,
  input  logic        pop_valid,
  input  logic [2:0]  pop_queue,
  output logic [5:0]  head_valid,
  output logic [11:0] head_kind,
  output logic [23:0] head_dest,
  output logic [5:0]  head_vc,
  output logic [23:0] head_lines,
  output logic [23:0] head_data,
  output logic [5:0]  head_np,
  output logic [47:0] queue_first,
  output logic [47:0] queue_start,
  output logic [23:0] queue_lines,
  output logic [23:0] queue_data,
  output logic [11:0] queue_last,
  output logic [5:0]  queue_vc,
  output logic [5:0]  queue_type0,
  input  logic        test_enable
);

  localparam int MAX_DEPTH   = DESC_ENTRIES;
  localparam int COUNT_BITS  = $clog2(MAX_DEPTH + 1);

  typedef struct packed {
    logic [7:0] start;
    logic [3:0] lines;
    logic [3:0] data;
    logic [1:0] last;
    logic [1:0] kind;
    logic [3:0] dest;
    logic       vc;
    logic       type0;
  } entry_t;

  logic        fifo_empty;
  descriptor_t fifo_head;
  logic        fifo_pop;
  logic        route_gated_clk;
  logic [7:0]  route_start_q;
  logic [3:0]  route_lines_q;
  logic [3:0]  route_data_q;
  logic [1:0]  route_last_q;
  logic [2:0]  route_region_q;
  logic        response_valid_q;
  logic [1:0]  response_kind_q;
  logic [3:0]  response_dest_q;
  logic        response_vc_q;
  logic        response_type0_q;
  entry_t      incoming;
  logic        enqueue;

  // Posted occupancy and departures per VC, for the ordering rule
  logic [COUNT_BITS-1:0] posted_count [2];
  logic                  posted_pop   [2];

  // Per queue head state
  logic [CLASSES-1:0]    nonempty;
  logic [CLASSES-1:0]    head_free;
  entry_t                head_entry [CLASSES];

  // --------------------------------------------------------------------------
  // Descriptor FIFO, PCLK to core
  // --------------------------------------------------------------------------

  port_async_fifo #(
    .WIDTH     ($bits(descriptor_t)),
    .ADDR_BITS (2)
  ) u_desc_fifo (
    .write_clk   (port_clk),
    .write_rst_n (port_crossing_rst_n),
    .write_push  (desc_push),
    .write_data  (desc_entry),
    .write_free  (desc_free),
    .read_clk    (core_clk),
    .read_rst_n  (core_crossing_rst_n),
    .read_pop    (fifo_pop),
    .read_data   (fifo_head),
    .read_empty  (fifo_empty),
    .test_enable (test_enable)
  );

  // --------------------------------------------------------------------------
  // Route request, held until the response
  // --------------------------------------------------------------------------

  // The response enters edge registers first and is used a cycle later. The
  // next request is loaded in that cycle, so the top, which samples this
  // port every fourth cycle and answers two cycles after its sample, still
  // finds a new request at its next sample.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      response_valid_q <= 1'b0;
      response_kind_q  <= KIND_FWD;
      response_dest_q  <= 4'd0;
      response_vc_q    <= 1'b0;
      response_type0_q <= 1'b0;
    end else begin
      response_valid_q <= route_rsp_valid;
      response_kind_q  <= route_rsp_kind;
      response_dest_q  <= route_rsp_dest;
      response_vc_q    <= route_rsp_vc;
      response_type0_q <= route_rsp_type0;
    end
  end

  assign enqueue    = route_req_valid && response_valid_q;
  assign fifo_pop   = live && !fifo_empty && (!route_req_valid || enqueue);
  assign route_busy = route_req_valid;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      route_req_valid <= 1'b0;
    end else if (fifo_pop) begin
      route_req_valid <= 1'b1;
    end else if (enqueue) begin
      route_req_valid <= 1'b0;
    end
  end

  // Each gate opens while its registers' reset is asserted, so a clock edge
  // also clears them. A reset that is low from power-up has no falling edge in
  // an event-driven simulation, and gated registers kept their start values.
  psw_register_gate u_route_gate (
    .clk         (core_clk),
    .enable      (fifo_pop),
    .test_enable (test_enable || !core_rst_n),
    .gated_clk   (route_gated_clk)
  );

  always_ff @(posedge route_gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      route_req_fmt_type  <= 8'd0;
      route_req_tc        <= 3'd0;
      route_req_addr      <= 64'd0;
      route_req_id        <= 16'd0;
      route_req_requester <= 16'd0;
      route_region_q      <= 3'd0;
      route_start_q       <= 8'd0;
      route_lines_q       <= 4'd0;
      route_data_q        <= 4'd0;
      route_last_q        <= 2'd0;
    end else begin
      route_req_fmt_type  <= fifo_head.fmt_type;
      route_req_tc        <= fifo_head.tc;
      route_req_addr      <= fifo_head.addr;
      route_req_id        <= fifo_head.id;
      route_req_requester <= fifo_head.requester;
      route_region_q      <= fifo_head.region;
      route_start_q       <= fifo_head.start;
      route_lines_q       <= fifo_head.lines;
      route_data_q        <= fifo_head.data;
      route_last_q        <= fifo_head.last;
    end
  end

  always_comb begin
    incoming.start = route_start_q;
    incoming.lines = route_lines_q;
    incoming.data  = route_data_q;
    incoming.last  = route_last_q;
    incoming.kind  = response_kind_q;
    incoming.dest  = response_dest_q;
    incoming.vc    = response_vc_q;
    incoming.type0 = response_type0_q;
  end

  // --------------------------------------------------------------------------
  // Six queues
  // --------------------------------------------------------------------------

  for (genvar q = 0; q < CLASSES; q++) begin : g_queue
    localparam int DEPTH      = header_credits(q);
    localparam int INDEX_BITS = DEPTH > 1 ? $clog2(DEPTH) : 1;
    localparam bit ORDERED    = (q % 3) != 0;
    localparam int VC         = q / 3;

    entry_t [DEPTH-1:0]    storage_q;
    logic [5:0]            ahead_q   [DEPTH];
    logic [INDEX_BITS-1:0] read_q;
    logic [INDEX_BITS-1:0] write_q;
    logic [COUNT_BITS-1:0] count_q;
    logic                  push;
    logic                  pop;
    logic [INDEX_BITS-1:0] read_next;
    logic [INDEX_BITS-1:0] write_next;
    logic [5:0]            ahead_start;

    assign push = enqueue && route_region_q == 3'(q) && count_q != COUNT_BITS'(DEPTH);
    assign pop  = pop_valid && pop_queue == 3'(q) && count_q != '0;

    assign read_next  = read_q == INDEX_BITS'(DEPTH - 1) ? '0 : read_q + 1'b1;
    assign write_next = write_q == INDEX_BITS'(DEPTH - 1) ? '0 : write_q + 1'b1;

    // Posted TLPs of the same VC still queued when this one arrives
    assign ahead_start = 6'(posted_count[VC]) - 6'(posted_pop[VC]);

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic gated_clk;

      psw_register_gate u_gate (
        .clk         (core_clk),
        .enable      (push && write_q == INDEX_BITS'(i)),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        storage_q[i] <= incoming;
      end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        read_q  <= '0;
        write_q <= '0;
        count_q <= '0;
        for (int i = 0; i < DEPTH; i++) begin
          ahead_q[i] <= 6'd0;
        end
      end else if (flush) begin
        read_q  <= '0;
        write_q <= '0;
        count_q <= '0;
      end else begin
        if (pop) begin
          read_q <= read_next;
        end
        if (push) begin
          write_q <= write_next;
        end
        count_q <= count_q + COUNT_BITS'(push) - COUNT_BITS'(pop);

        if (ORDERED) begin
          for (int i = 0; i < DEPTH; i++) begin
            if (push && write_q == INDEX_BITS'(i)) begin
              ahead_q[i] <= ahead_start;
            end else if (posted_pop[VC] && ahead_q[i] != 6'd0) begin
              ahead_q[i] <= ahead_q[i] - 6'd1;
            end
          end
        end
      end
    end

    // The heads are registered as they stand after this cycle's pop, so the
    // top's copy of head_ shows a grant's pop by the source's next slot.
    logic [INDEX_BITS-1:0] shown;

    assign shown         = pop ? read_next : read_q;
    assign nonempty[q]   = pop ? count_q != COUNT_BITS'(1) : count_q != '0;
    assign head_entry[q] = storage_q[shown];
    assign head_free[q]  = !ORDERED || ahead_q[shown] == 6'd0 || (posted_pop[VC] && ahead_q[shown] == 6'd1);

    if (!ORDERED) begin : g_posted
      assign posted_count[VC] = count_q;
      assign posted_pop[VC]   = pop;
    end
  end

  // --------------------------------------------------------------------------
  // Registered heads
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head_valid  <= 6'd0;
      head_kind   <= 12'd0;
      head_dest   <= 24'd0;
      head_vc     <= 6'd0;
      head_lines  <= 24'd0;
      head_data   <= 24'd0;
      head_np     <= 6'd0;
      queue_first <= 48'd0;
      queue_start <= 48'd0;
      queue_lines <= 24'd0;
      queue_data  <= 24'd0;
      queue_last  <= 12'd0;
      queue_vc    <= 6'd0;
      queue_type0 <= 6'd0;
    end else begin
      for (int q = 0; q < CLASSES; q++) begin
        entry_t     entry;
        logic       np;
        logic [3:0] lines;
        logic [3:0] data;

        entry = head_entry[q];
        np    = (q % 3) == 1;

        case (entry.kind)
          KIND_FWD: begin
            lines = entry.lines;
            data  = entry.data;
          end
          KIND_UR: begin
            lines = 4'd1;
            data  = 4'd0;
          end
          KIND_CFG: begin
            // A CfgRd is answered with one DW of data, a CfgWr without
            lines = 4'd1;
            data  = entry.data == 4'd0 ? 4'd1 : 4'd0;
          end
          default: begin
            lines = 4'd0;
            data  = 4'd0;
          end
        endcase

        head_valid[q]         <= nonempty[q] && head_free[q] && !flush;
        head_kind[q*2 +: 2]   <= entry.kind;
        head_dest[q*4 +: 4]   <= entry.kind == KIND_FWD ? entry.dest : 4'd0;
        head_vc[q]            <= entry.vc;
        head_lines[q*4 +: 4]  <= lines;
        head_data[q*4 +: 4]   <= data;
        head_np[q]            <= np && nonempty[q];
        queue_first[q*8 +: 8] <= np ? line_advance(3'(q), entry.start, 4'd1) : entry.start;
        queue_start[q*8 +: 8] <= entry.start;
        queue_lines[q*4 +: 4] <= entry.lines;
        queue_data[q*4 +: 4]  <= entry.data;
        queue_last[q*2 +: 2]  <= entry.last;
        queue_vc[q]           <= entry.vc;
        queue_type0[q]        <= entry.type0;
      end
    end
  end

endmodule
