// ============================================================================
// port_read.sv
// Granted line reads onto the bus and line release
// ============================================================================

module port_read
  import psw_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        crossing_rst_n,
  input  logic        live,
  input  logic        grant_valid,
  input  logic        grant_first,
  input  logic [2:0]  grant_queue,
  input  logic [1:0]  grant_kind,
  input  logic [3:0]  grant_dest,
  input  logic        grant_idle,
  output logic        idle,
  input  logic [47:0] queue_first,
  input  logic [47:0] queue_start,
  input  logic [23:0] queue_lines,
  input  logic [23:0] queue_data,
  input  logic [11:0] queue_last,
  input  logic [5:0]  queue_vc,
  input  logic [5:0]  queue_type0,
  output logic        pop_valid,
  output logic [2:0]  pop_queue,
  output logic        read_enable,
  output logic [7:0]  read_addr,
  output logic        bus_out_valid,
  output logic        bus_out_sop,
  output logic        bus_out_eop,
  output logic [1:0]  bus_out_last,
  output logic [3:0]  bus_out_dest,
  output logic        bus_out_cfg,
  output logic        bus_out_type0,
  output logic        bus_out_vc,
  output logic        release_push,
  output release_t    release_entry,
  input  logic [3:0]  malformed_gray,
  output logic        stat_malformed,
  output logic        stat_drop,
  output logic        stat_ur
);

  // North edge grant registers
  logic        grant_valid_q;
  logic        grant_first_q;
  logic [2:0]  grant_queue_q;
  logic [1:0]  grant_kind_q;
  logic [3:0]  grant_dest_q;

  // TLP in progress
  logic [3:0]  lines_left_q;
  logic [7:0]  addr_q;
  logic [7:0]  next_addr_q;
  logic [2:0]  region_q;
  logic [3:0]  release_lines_q;
  logic [3:0]  release_data_q;
  logic [1:0]  last_q;
  logic        vc_q;

  // Line stage ahead of the SRAM data registers
  logic        line_valid_q;
  logic        line_sop_q;
  logic        line_eop_q;
  logic [1:0]  line_last_q;
  logic [3:0]  line_dest_q;
  logic        line_cfg_q;
  logic        line_type0_q;
  logic        line_vc_q;

  logic [3:0]  malformed_sync;
  logic [3:0]  malformed_seen_q;
  logic        malformed_new;

  logic        first;
  logic        next;
  logic [2:0]  q;
  logic [7:0]  head_first;
  logic [7:0]  head_start;
  logic [3:0]  head_lines;
  logic [3:0]  head_data;
  logic [1:0]  head_last;
  logic        head_vc;
  logic        own_vc;
  logic        line_vc;
  logic        head_type0;
  logic        head_np;
  logic        kind_fwd;
  logic        kind_ur;
  logic        kind_cfg;
  logic        kind_drop;
  logic        line_eop;
  logic [1:0]  line_last;
  logic        release_now;

  // --------------------------------------------------------------------------
  // North edge
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid_q <= 1'b0;
      grant_first_q <= 1'b0;
      grant_queue_q <= 3'd0;
      grant_kind_q  <= KIND_FWD;
      grant_dest_q  <= 4'd0;
      idle          <= 1'b0;
    end else begin
      grant_valid_q <= grant_valid;
      grant_first_q <= grant_first;
      grant_queue_q <= grant_queue;
      grant_kind_q  <= grant_kind;
      grant_dest_q  <= grant_dest;
      idle          <= grant_idle;
    end
  end

  // --------------------------------------------------------------------------
  // Line address
  // --------------------------------------------------------------------------

  assign q          = grant_queue_q;
  assign head_first = queue_first[q*8 +: 8];
  assign head_start = queue_start[q*8 +: 8];
  assign head_lines = queue_lines[q*4 +: 4];
  assign head_data  = queue_data[q*4 +: 4];
  assign head_last  = queue_last[q*2 +: 2];
  assign head_vc    = queue_vc[q];
  assign own_vc     = q >= 3'd3;
  assign head_type0 = queue_type0[q];
  assign head_np    = q == 3'd1 || q == 3'd4;

  assign kind_fwd  = grant_kind_q == KIND_FWD;
  assign kind_ur   = grant_kind_q == KIND_UR;
  assign kind_cfg  = grant_kind_q == KIND_CFG;
  assign kind_drop = grant_kind_q == KIND_DROP;

  assign first = grant_valid_q && grant_first_q;
  assign next  = grant_valid_q && !grant_first_q && lines_left_q != 4'd0;

  // The UR completion sits in the first line of a non-posted TLP
  assign read_enable = (first && !kind_drop) || next;
  assign read_addr   = !first ? next_addr_q : (kind_ur ? head_start : head_first);

  assign pop_valid = first;
  assign pop_queue = q;

  // A UR completion goes back on the VC of its request's queue, which is the
  // own map's VC at the request's TC. head_vc is the destination's VC when a
  // forward turns into UR at its grant.
  assign line_vc = kind_fwd ? head_vc : own_vc;

  always_comb begin
    if (first) begin
      line_eop  = !kind_fwd || head_lines == 4'd1;
      line_last = 2'd3;
      if (kind_ur) begin
        line_last = 2'd2;
      end else if (head_lines == 4'd1) begin
        line_last = head_last;
      end
    end else begin
      line_eop  = lines_left_q == 4'd1;
      line_last = lines_left_q == 4'd1 ? last_q : 2'd3;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_left_q    <= 4'd0;
      addr_q          <= 8'd0;
      next_addr_q     <= 8'd0;
      region_q        <= 3'd0;
      release_lines_q <= 4'd0;
      release_data_q  <= 4'd0;
      last_q          <= 2'd0;
      vc_q            <= 1'b0;
    end else begin
      if (first) begin
        lines_left_q    <= kind_fwd ? head_lines - 4'd1 : 4'd0;
        region_q        <= q;
        release_lines_q <= head_lines + {3'd0, head_np};
        release_data_q  <= head_data;
        last_q          <= head_last;
        vc_q            <= head_vc;
      end else if (next) begin
        lines_left_q <= lines_left_q - 4'd1;
      end
      // The next line of a TLP is needed four cycles later at the earliest
      if (read_enable) begin
        addr_q <= read_addr;
      end
      next_addr_q <= line_advance(region_q, addr_q, 4'd1);
    end
  end

  // --------------------------------------------------------------------------
  // Bus control, two register stages to match the SRAM read
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid_q  <= 1'b0;
      line_sop_q    <= 1'b0;
      line_eop_q    <= 1'b0;
      line_last_q   <= 2'd3;
      line_dest_q   <= 4'd0;
      line_cfg_q    <= 1'b0;
      line_type0_q  <= 1'b0;
      line_vc_q     <= 1'b0;
      bus_out_valid <= 1'b0;
      bus_out_sop   <= 1'b0;
      bus_out_eop   <= 1'b0;
      // A reset value of 3 would put an inverter between the flop and the
      // pin. The bus ignores the field while bus_out_valid is low.
      bus_out_last  <= 2'd0;
      bus_out_dest  <= 4'd0;
      bus_out_cfg   <= 1'b0;
      bus_out_type0 <= 1'b0;
      bus_out_vc    <= 1'b0;
    end else begin
      line_valid_q  <= read_enable;
      line_sop_q    <= first;
      line_eop_q    <= line_eop;
      line_last_q   <= line_last;
      line_dest_q   <= grant_dest_q;
      line_cfg_q    <= first && kind_cfg;
      line_type0_q  <= first && kind_fwd && head_type0;
      line_vc_q     <= first ? line_vc : vc_q;
      bus_out_valid <= line_valid_q;
      bus_out_sop   <= line_sop_q;
      bus_out_eop   <= line_eop_q;
      bus_out_last  <= line_last_q;
      bus_out_dest  <= line_dest_q;
      bus_out_cfg   <= line_cfg_q;
      bus_out_type0 <= line_type0_q;
      bus_out_vc    <= line_vc_q;
    end
  end

  // --------------------------------------------------------------------------
  // Line release and counters
  // --------------------------------------------------------------------------

  // Releases are dropped while the port is down, because the PCLK side has
  // emptied its regions. The FIFO never fills: one release per four cycles
  // at most, and PCLK drains one every second PCLK cycle.
  assign release_now = live && ((first && (!kind_fwd || head_lines == 4'd1)) || (next && lines_left_q == 4'd1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_push  <= 1'b0;
      release_entry <= '0;
      stat_drop     <= 1'b0;
      stat_ur       <= 1'b0;
    end else begin
      release_push <= release_now;
      if (first) begin
        release_entry.region <= q;
        release_entry.lines  <= head_lines + {3'd0, head_np};
        release_entry.data   <= head_data;
      end else begin
        release_entry.region <= region_q;
        release_entry.lines  <= release_lines_q;
        release_entry.data   <= release_data_q;
      end
      stat_drop <= first && kind_drop;
      stat_ur   <= first && kind_ur;
    end
  end

  // One count each cycle until the core has caught up with the PCLK side
  for (genvar i = 0; i < 4; i++) begin : g_malformed_sync
    psw_sync #(
      .RESET_VALUE (1'b0)
    ) u_sync (
      .clk   (clk),
      .rst_n (crossing_rst_n),
      .d     (malformed_gray[i]),
      .q     (malformed_sync[i])
    );
  end

  assign malformed_new = gray_to_binary(malformed_sync) != malformed_seen_q;

  always_ff @(posedge clk or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      malformed_seen_q <= 4'd0;
      stat_malformed   <= 1'b0;
    end else begin
      stat_malformed <= malformed_new;
      if (malformed_new) begin
        malformed_seen_q <= malformed_seen_q + 4'd1;
      end
    end
  end

endmodule
