// ============================================================================
// top_sched.sv
// Slot scheduler with credit gating and reservations
// ============================================================================

module top_sched
  import psw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Head descriptors and credit returns of the partitions
  input  logic [3:0][5:0]       head_valid,
  input  logic [3:0][11:0]      head_kind,
  input  logic [3:0][23:0]      head_dest,
  input  logic [3:0][5:0]       head_vc,
  input  logic [3:0][23:0]      head_lines,
  input  logic [3:0][23:0]      head_data,
  input  logic [3:0][5:0]       head_np,
  input  logic [3:0]            credit_valid,
  input  logic [3:0][2:0]       credit_class,
  input  logic [3:0][7:0]       credit_hdr,
  input  logic [3:0][11:0]      credit_data,
  input  logic [3:0][1:0]       credit_room,
  input  logic [3:0]            port_up,

  // Grants to the sources, one valid per partition
  output logic [3:0]            grant_valid,
  output logic                  grant_first,
  output logic [2:0]            grant_queue,
  output logic [1:0]            grant_kind,
  output logic [3:0]            grant_dest,
  output logic [3:0]            grant_idle,

  // Egress VC of each source's lines at each destination, and of its
  // configuration request
  output logic [3:0][3:0]       line_vc,
  output logic [3:0]            cfg_vc
);

  localparam int IDLE_CYCLES  = 8;
  localparam int LONGEST_TLP  = (MAX_TLP_DW + 3) / 4;
  localparam int LARGEST_DATA = 8;

  // --------------------------------------------------------------------------
  // Slot counter and state
  // --------------------------------------------------------------------------

  logic [1:0]       slot_q;
  logic [1:0]       compare_slot_q;
  logic [3:0]       slot_onehot_q;
  logic [3:0]       own_select_q;
  logic [3:0]       own_state_select_q;
  logic [3:0]       capture_select_q;
  logic [3:0]       busy_q;
  logic [3:0]       hold_q;
  logic [3:0][3:0]  lines_q;
  logic [3:0][3:0]  owned_mask_q;
  logic [3:0][5:0]  pointer_q;

  logic [3:0]       room_res_valid_q;
  logic [3:0][1:0]  room_res_source_q;
  logic [3:0][2:0]  room_res_queue_q;
  logic [3:0][5:0]  credit_res_valid_q;
  logic [3:0][5:0][1:0] credit_res_source_q;
  logic [3:0][5:0][2:0] credit_res_queue_q;

  // Take of the previous evaluation, as a one-hot class per destination
  logic [3:0]       take_valid_q;
  logic [3:0]       take_line_q;
  logic [3:0][5:0]  take_hit_q;
  logic [3:0][5:0]  take_base_select_q;
  logic [3:0][5:0]  take_header_hit_q;
  logic [3:0][5:0]  take_data_hit_q;
  logic [3:0]       take_data_q;
  logic [3:0]       take_lines_q;

  logic [1:0]       source;
  logic [3:0]       source_mask;
  logic [3:0]       owned;

  assign source      = slot_q;
  assign source_mask = slot_onehot_q;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      owned[d] = |(busy_q & {owned_mask_q[3][d], owned_mask_q[2][d], owned_mask_q[1][d], owned_mask_q[0][d]});
    end
  end

  // --------------------------------------------------------------------------
  // Credit and room counters
  // --------------------------------------------------------------------------

  logic [3:0]            up_q;
  logic [3:0]            up_seen_q;
  logic [3:0]            counter_clear_q;
  logic [3:0][5:0]       return_hit_q;
  logic [3:0][5:0]       return_base_select_q;
  logic [3:0][7:0]       return_hdr_q;
  logic [3:0][11:0]      return_data_q;
  logic [3:0][1:0]       return_room_q;
  logic [3:0][5:0][7:0]  avail_hdr_q;
  logic [3:0][5:0][11:0] avail_data_q;
  logic [3:0][4:0]       room_q;
  logic [3:0][5:0][1:0]  header_at_least_q;
  logic [3:0][5:0][LARGEST_DATA+1:0] data_at_least_q;
  logic [3:0][LONGEST_TLP+1:1]       room_at_least_q;

  // Returns and port status are registered before any arithmetic, the
  // return class as one-hot per destination. The counters clear from their
  // own inverted copy of the port status, so that up_q serves the checks
  // alone, and the return adder's operand select leaves out the valid bit,
  // to split the fanout of the return class.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_q                 <= 4'b0000;
      up_seen_q            <= 4'b0000;
      counter_clear_q      <= 4'b1111;
      return_hit_q         <= '0;
      return_base_select_q <= '0;
      return_hdr_q         <= '0;
      return_data_q        <= '0;
      return_room_q        <= '0;
    end else begin
      up_q                 <= port_up;
      up_seen_q            <= up_q;
      counter_clear_q      <= ~port_up;
      return_hdr_q         <= credit_hdr;
      return_data_q        <= credit_data;
      return_room_q        <= credit_room;
      for (int d = 0; d < 4; d++) begin
        for (int c = 0; c < 6; c++) begin
          return_hit_q[d][c]         <= credit_valid[d] && (credit_class[d] == 3'(c));
          return_base_select_q[d][c] <= (credit_class[d] == 3'(c));
        end
      end
    end
  end

  // The counters take a grant's amounts one cycle late, from the take
  // registers, so their arithmetic starts at registers only. Each
  // destination has one adder for the take and one for the return, and a
  // return to the class just taken joins the take's adder. The threshold
  // bits are compared on the two sums and then selected per class, since
  // a class that neither sum touches keeps its bits.
  logic [3:0][5:0][7:0]  hdr_next;
  logic [3:0][5:0][11:0] data_next;
  logic [3:0][4:0]       room_next;
  logic [3:0][5:0][1:0]  header_at_least_next;
  logic [3:0][5:0][LARGEST_DATA+1:0] data_at_least_next;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      logic        same_class;
      logic [7:0]  take_hdr_base;
      logic [11:0] take_data_base;
      logic [7:0]  return_hdr_base;
      logic [11:0] return_data_base;
      logic [7:0]  take_hdr_sum;
      logic [11:0] take_data_sum;
      logic [7:0]  return_hdr_sum;
      logic [11:0] return_data_sum;
      logic [1:0]  take_header_at_least;
      logic [1:0]  return_header_at_least;
      logic [LARGEST_DATA+1:0] take_data_at_least;
      logic [LARGEST_DATA+1:0] return_data_at_least;

      take_hdr_base    = 8'd0;
      take_data_base   = 12'd0;
      return_hdr_base  = 8'd0;
      return_data_base = 12'd0;
      same_class       = 1'b0;
      for (int c = 0; c < 6; c++) begin
        take_hdr_base    = take_hdr_base | (avail_hdr_q[d][c] & {8{take_base_select_q[d][c]}});
        take_data_base   = take_data_base | (avail_data_q[d][c] & {12{take_base_select_q[d][c]}});
        return_hdr_base  = return_hdr_base | (avail_hdr_q[d][c] & {8{return_base_select_q[d][c]}});
        return_data_base = return_data_base | (avail_data_q[d][c] & {12{return_base_select_q[d][c]}});
        same_class       = same_class || (return_hit_q[d][c] && take_hit_q[d][c]);
      end

      take_hdr_sum    = take_hdr_base - 8'd1 + (same_class ? return_hdr_q[d] : 8'd0);
      take_data_sum   = take_data_base - {8'd0, take_data_q} + (same_class ? return_data_q[d] : 12'd0);
      return_hdr_sum  = return_hdr_base + return_hdr_q[d];
      return_data_sum = return_data_base + return_data_q[d];

      // A count with its top bit set can only come from an over-grant, and
      // reads as no credit
      for (int k = 1; k <= 2; k++) begin
        take_header_at_least[k-1]   = !take_hdr_sum[7] && (take_hdr_sum >= 8'(k));
        return_header_at_least[k-1] = !return_hdr_sum[7] && (return_hdr_sum >= 8'(k));
      end
      for (int k = 0; k <= LARGEST_DATA + 1; k++) begin
        take_data_at_least[k]   = !take_data_sum[11] && (take_data_sum >= 12'(k));
        return_data_at_least[k] = !return_data_sum[11] && (return_data_sum >= 12'(k));
      end

      for (int c = 0; c < 6; c++) begin
        hdr_next[d][c]             = avail_hdr_q[d][c];
        data_next[d][c]            = avail_data_q[d][c];
        header_at_least_next[d][c] = header_at_least_q[d][c];
        data_at_least_next[d][c]   = data_at_least_q[d][c];
        if (return_hit_q[d][c]) begin
          hdr_next[d][c]             = return_hdr_sum;
          data_next[d][c]            = return_data_sum;
          header_at_least_next[d][c] = return_header_at_least;
          data_at_least_next[d][c]   = return_data_at_least;
        end
        if (take_hit_q[d][c]) begin
          hdr_next[d][c]             = take_hdr_sum;
          data_next[d][c]            = take_data_sum;
          header_at_least_next[d][c] = take_header_at_least;
          data_at_least_next[d][c]   = take_data_at_least;
        end
        if (counter_clear_q[d]) begin
          hdr_next[d][c]             = 8'd0;
          data_next[d][c]            = 12'd0;
          header_at_least_next[d][c] = 2'b00;
          data_at_least_next[d][c]   = (LARGEST_DATA+2)'(1);
        end
      end

      room_next[d] = room_q[d] + {3'd0, return_room_q[d]};
      if (take_valid_q[d]) begin
        room_next[d] = room_next[d] - {1'b0, take_lines_q};
      end
      if (counter_clear_q[d]) begin
        room_next[d] = 5'd0;
      end else if (!up_seen_q[d]) begin
        room_next[d] = 5'(EGRESS_LINES);
      end
    end
  end

  // Threshold bits of the next counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      avail_hdr_q       <= '0;
      avail_data_q      <= '0;
      room_q            <= '0;
      header_at_least_q <= '0;
      data_at_least_q   <= '0;
      room_at_least_q   <= '0;
    end else begin
      avail_hdr_q       <= hdr_next;
      avail_data_q      <= data_next;
      room_q            <= room_next;
      header_at_least_q <= header_at_least_next;
      data_at_least_q   <= data_at_least_next;
      for (int d = 0; d < 4; d++) begin
        for (int k = 1; k <= LONGEST_TLP + 1; k++) begin
          room_at_least_q[d][k] <= (room_next[d] >= 5'(k));
        end
      end
    end
  end

  // Reservations of other sources and ownership, from registers only. The
  // source compares read their own copy of the slot counter, which has a
  // fanout of 28 compares.
  logic [3:0]      room_blocked;
  logic [3:0][5:0] credit_blocked;
  logic [3:0]      destination_free;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      room_blocked[d]     = room_res_valid_q[d] && (room_res_source_q[d] != compare_slot_q);
      destination_free[d] = !owned[d] && !room_blocked[d];
      for (int c = 0; c < 6; c++) begin
        credit_blocked[d][c] = credit_res_valid_q[d][c] && (credit_res_source_q[d][c] != compare_slot_q);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Heads of the source in the next slot
  // --------------------------------------------------------------------------

  // The slot counter is known a cycle ahead, so only the heads of the next
  // source are registered, with data and lines decoded to one-hot threshold
  // indices and the VC to a class select per destination. The source's
  // busy flag and pointer change only in its own slot, so they are
  // registered a cycle ahead too, the pointer as the queues ahead of each
  // queue. These registers hold what a copy of every partition's head_
  // would show for that source, one cycle behind head_, so a granted head is
  // gone by the source's next slot.
  logic [5:0]            source_valid_q;
  logic [11:0]           source_kind_q;
  logic [23:0]           source_dest_q;
  logic [23:0]           source_lines_q;
  logic [23:0]           source_data_q;
  logic [5:0]            source_np_q;
  logic [5:0][LONGEST_TLP:0]  source_lines_onehot_q;
  logic [5:0][LARGEST_DATA:0] source_data_onehot_q;
  logic [5:0][3:0][1:0]  source_class_select_q;
  logic                  source_up_q;
  logic                  source_busy_q;
  logic [5:0][5:0]       source_ahead_q;

  logic [5:0]            capture_valid;
  logic [11:0]           capture_kind;
  logic [23:0]           capture_dest;
  logic [5:0][3:0]       capture_vc;
  logic [23:0]           capture_lines;
  logic [23:0]           capture_data;
  logic [5:0]            capture_np;
  logic                  capture_up;
  logic                  capture_busy;
  logic [5:0]            capture_pointer;

  // A broadcast head of port 0 has bit 0 of its destination set and the VC
  // of port N in bit N (top_route). It is decoded here, ahead of the
  // capture registers, into the mask of ports 1 to 3 and a VC per port.
  logic [3:0][23:0]      head_mask;
  logic [3:0][5:0][3:0]  head_dest_vc;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 6; q++) begin
        logic broadcast;

        broadcast = (p == 0) && head_dest[p][q*4];
        if (broadcast) begin
          head_mask[p][q*4 +: 4] = 4'b1110;
          head_dest_vc[p][q]     = {head_dest[p][q*4+1 +: 3], 1'b0};
        end else begin
          head_mask[p][q*4 +: 4] = head_dest[p][q*4 +: 4];
          head_dest_vc[p][q]     = {4{head_vc[p][q]}};
        end
      end
    end
  end

  always_comb begin
    capture_valid = '0;
    capture_kind  = '0;
    capture_dest  = '0;
    capture_vc    = '0;
    capture_lines = '0;
    capture_data  = '0;
    capture_np    = '0;
    capture_up      = 1'b0;
    capture_busy    = 1'b0;
    capture_pointer = '0;
    for (int p = 0; p < 4; p++) begin
      capture_valid = capture_valid | (head_valid[p] & {6{capture_select_q[p]}});
      capture_kind  = capture_kind | (head_kind[p] & {12{capture_select_q[p]}});
      capture_dest  = capture_dest | (head_mask[p] & {24{capture_select_q[p]}});
      capture_vc    = capture_vc | (head_dest_vc[p] & {24{capture_select_q[p]}});
      capture_lines = capture_lines | (head_lines[p] & {24{capture_select_q[p]}});
      capture_data  = capture_data | (head_data[p] & {24{capture_select_q[p]}});
      capture_np    = capture_np | (head_np[p] & {6{capture_select_q[p]}});
      capture_up      = capture_up | (port_up[p] & capture_select_q[p]);
      capture_busy    = capture_busy | (busy_q[p] & capture_select_q[p]);
      capture_pointer = capture_pointer | (pointer_q[p] & {6{capture_select_q[p]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source_valid_q        <= '0;
      source_kind_q         <= '0;
      source_dest_q         <= '0;
      source_lines_q        <= '0;
      source_data_q         <= '0;
      source_np_q           <= '0;
      source_lines_onehot_q <= '0;
      source_data_onehot_q  <= '0;
      source_class_select_q <= '0;
      source_up_q           <= 1'b0;
      source_busy_q         <= 1'b0;
      for (int q = 0; q < 6; q++) begin
        for (int j = 0; j < 6; j++) begin
          source_ahead_q[q][j] <= (j < q);
        end
      end
    end else begin
      source_valid_q <= capture_valid;
      source_kind_q  <= capture_kind;
      source_dest_q  <= capture_dest;
      source_lines_q <= capture_lines;
      source_data_q  <= capture_data;
      source_np_q    <= capture_np;
      source_up_q    <= capture_up;
      source_busy_q  <= capture_busy;
      for (int q = 0; q < 6; q++) begin
        for (int j = 0; j < 6; j++) begin
          source_ahead_q[q][j] <= 1'b0;
          for (int p = 0; p < 6; p++) begin
            if (capture_pointer[p] && ((q >= p) ? ((j >= p) && (j < q)) : ((j >= p) || (j < q)))) begin
              source_ahead_q[q][j] <= 1'b1;
            end
          end
        end
      end
      for (int q = 0; q < 6; q++) begin
        for (int n = 0; n <= LONGEST_TLP; n++) begin
          source_lines_onehot_q[q][n] <= (capture_lines[q*4 +: 4] == 4'(n));
        end
        for (int n = 0; n <= LARGEST_DATA; n++) begin
          source_data_onehot_q[q][n] <= (capture_data[q*4 +: 4] == 4'(n));
        end
        for (int d = 0; d < 4; d++) begin
          source_class_select_q[q][d][0] <= capture_dest[q*4 + d] && !capture_vc[q][d];
          source_class_select_q[q][d][1] <= capture_dest[q*4 + d] && capture_vc[q][d];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Source selection
  // --------------------------------------------------------------------------

  // The one-hot slot selects the source's own egress state with one level
  // of AND-OR, with no decode in front. The capture, the own egress
  // thresholds and the rest of the own egress state use their own copies
  // of the slot ring, to keep each one's fanout small.
  logic [5:0][1:0]  own_header_at_least;
  logic [5:0][LARGEST_DATA+1:0] own_data_at_least;
  logic [5:0]       own_take_header_hit;
  logic [5:0]       own_take_data_hit;
  logic             own_take_line;
  logic [2:1]       own_room_at_least;
  logic             own_destination_free;
  logic             own_room_blocked;
  logic [5:0]       own_credit_blocked;

  always_comb begin
    own_header_at_least  = '0;
    own_data_at_least    = '0;
    own_take_header_hit  = '0;
    own_take_data_hit    = '0;
    own_take_line        = 1'b0;
    own_room_at_least    = '0;
    own_destination_free = 1'b0;
    own_room_blocked     = 1'b0;
    own_credit_blocked   = '0;
    for (int p = 0; p < 4; p++) begin
      own_header_at_least  = own_header_at_least | (header_at_least_q[p] & {12{own_select_q[p]}});
      own_data_at_least    = own_data_at_least | (data_at_least_q[p] & {(6 * (LARGEST_DATA + 2)){own_select_q[p]}});
      own_take_header_hit  = own_take_header_hit | (take_header_hit_q[p] & {6{own_state_select_q[p]}});
      own_take_data_hit    = own_take_data_hit | (take_data_hit_q[p] & {6{own_state_select_q[p]}});
      own_take_line        = own_take_line | (take_line_q[p] & own_state_select_q[p]);
      own_room_at_least    = own_room_at_least | (room_at_least_q[p][2:1] & {2{own_state_select_q[p]}});
      own_destination_free = own_destination_free | (destination_free[p] & own_state_select_q[p]);
      own_room_blocked     = own_room_blocked | (room_blocked[p] & own_state_select_q[p]);
      own_credit_blocked   = own_credit_blocked | (credit_blocked[p] & {6{own_state_select_q[p]}});
    end
  end

  // A completion to the source's own egress needs one free line
  logic own_room_cover;

  assign own_room_cover = own_take_line ? own_room_at_least[2] : own_room_at_least[1];

  // --------------------------------------------------------------------------
  // Candidates, the six heads of the source in this slot
  // --------------------------------------------------------------------------

  // Every head is checked both as a forward and as a completion to the
  // source's own egress, and its kind then selects the answer. The class of
  // each check is fixed by the queue and the registered VC at that
  // destination, so the one-hot data and lines index threshold registers
  // directly.
  //
  // The threshold registers miss only the take of the previous evaluation.
  // A take of two lines or more, or a configuration request, leaves its
  // destinations owned at this evaluation, where the checks below are not
  // used. A one-line take carries one header, at most one data credit and
  // one line, so a take at the destination and class moves the header
  // check up by one and, with data, the data index up by one, and a
  // one-line take at the destination moves the line index up by one.
  //
  // A completion to the source's own egress (UR or CFG) goes on the VC of
  // the request's queue, which is the source map's VC at the request's TC.
  // head_vc is the destination map's VC for a forward that turns into UR.
  logic [5:0]       candidate_valid;
  logic [5:0][1:0]  candidate_kind;
  logic [5:0][3:0]  candidate_dest;
  logic [5:0][3:0][2:0] candidate_class;
  logic [5:0][3:0]  candidate_lines;
  logic [5:0][3:0]  candidate_data;

  logic [5:0][3:0]  credit_short;
  logic [5:0][3:0]  room_short;
  logic [5:0][3:0]  reserved_by_other;
  logic [5:0]       eligible;

  always_comb begin
    for (int q = 0; q < 6; q++) begin
      logic [1:0] kind;
      logic [3:0] dest_up;
      logic [3:0] lines;
      logic [3:0] data;
      logic [LONGEST_TLP:0]  lines_onehot;
      logic [LARGEST_DATA:0] data_onehot;
      logic [LARGEST_DATA:0] own_data_onehot;
      logic       forward;
      logic       own;
      logic [3:0][2:0] forward_class;
      logic [2:0] own_class;
      logic [3:0] forward_credit_ok;
      logic [3:0] forward_room_ok;
      logic [3:0] forward_class_free;
      logic [3:0] forward_fit;
      logic       own_credit;
      logic       own_free;
      logic       own_fit;

      kind         = source_kind_q[q*2 +: 2];
      dest_up      = source_dest_q[q*4 +: 4] & up_q;
      lines        = source_lines_q[q*4 +: 4];
      data         = source_data_q[q*4 +: 4];
      lines_onehot = source_lines_onehot_q[q];
      data_onehot  = source_data_onehot_q[q];
      own_data_onehot = (kind == KIND_CFG) ? data_onehot : (LARGEST_DATA+1)'(1);

      // A forwarded head with no destination up becomes UR or DROP
      forward            = (kind == KIND_FWD) && (dest_up != 4'b0000);
      candidate_valid[q] = source_valid_q[q];
      candidate_kind[q]  = kind;
      if ((kind == KIND_FWD) && !forward) begin
        candidate_kind[q] = source_np_q[q] ? KIND_UR : KIND_DROP;
      end
      own           = (candidate_kind[q] == KIND_UR) || (candidate_kind[q] == KIND_CFG);
      own_class     = (q >= 3) ? 3'd5 : 3'd2;

      // Forward checks at every destination. The class select is zero at a
      // destination outside the head's mask, where the checks are not used.
      for (int d = 0; d < 4; d++) begin
        logic [LARGEST_DATA+1:0] data_at_least;
        logic [1:0]              header_at_least;
        logic                    take_header_hit;
        logic                    take_data_hit;
        logic                    data_ok;
        logic                    header_ok;
        logic [LONGEST_TLP+1:0]  room_at_least;
        logic [1:0]              select;

        select          = source_class_select_q[q][d];
        forward_class[d] = select[1] ? 3'(3 + q % 3) : 3'(q % 3);
        data_at_least   = (data_at_least_q[d][q % 3] & {(LARGEST_DATA + 2){select[0]}})
                          | (data_at_least_q[d][3 + q % 3] & {(LARGEST_DATA + 2){select[1]}});
        header_at_least = (header_at_least_q[d][q % 3] & {2{select[0]}})
                          | (header_at_least_q[d][3 + q % 3] & {2{select[1]}});
        take_header_hit = (take_header_hit_q[d][q % 3] && select[0])
                          || (take_header_hit_q[d][3 + q % 3] && select[1]);
        take_data_hit   = (take_data_hit_q[d][q % 3] && select[0])
                          || (take_data_hit_q[d][3 + q % 3] && select[1]);
        data_ok         = take_data_hit ? (|(data_onehot & data_at_least[LARGEST_DATA+1:1]))
                                        : (|(data_onehot & data_at_least[LARGEST_DATA:0]));
        header_ok       = (take_header_hit || take_data_hit) ? header_at_least[1] : header_at_least[0];
        forward_credit_ok[d] = header_ok && data_ok;

        room_at_least      = {room_at_least_q[d], 1'b1};
        forward_room_ok[d] = take_line_q[d] ? (|(lines_onehot & room_at_least[LONGEST_TLP+1:1]))
                                             : (|(lines_onehot & room_at_least[LONGEST_TLP:0]));

        forward_class_free[d] = !((credit_blocked[d][q % 3] && select[0])
                                  || (credit_blocked[d][3 + q % 3] && select[1]));
        forward_fit[d]        = !dest_up[d]
                                || (destination_free[d] && forward_class_free[d]
                                    && forward_credit_ok[d] && forward_room_ok[d]);
      end

      // Completion check at the source's own egress
      begin
        logic data_ok;
        logic header_ok;

        data_ok    = own_take_data_hit[own_class]
                       ? (|(own_data_onehot & own_data_at_least[own_class][LARGEST_DATA+1:1]))
                       : (|(own_data_onehot & own_data_at_least[own_class][LARGEST_DATA:0]));
        header_ok  = (own_take_header_hit[own_class] || own_take_data_hit[own_class])
                       ? own_header_at_least[own_class][1] : own_header_at_least[own_class][0];
        own_credit = header_ok && data_ok;
      end
      own_free = !own_credit_blocked[own_class];
      own_fit  = own_destination_free && own_free && own_credit && own_room_cover;

      eligible[q] = candidate_valid[q]
                    && ((candidate_kind[q] == KIND_DROP) || (forward && (&forward_fit)) || (own && own_fit));

      if (forward) begin
        candidate_dest[q]    = dest_up;
        candidate_class[q]   = forward_class;
        candidate_lines[q]   = lines;
        candidate_data[q]    = data;
        credit_short[q]      = ~forward_credit_ok;
        room_short[q]        = ~forward_room_ok;
        reserved_by_other[q] = room_blocked | ~forward_class_free;
      end else begin
        candidate_dest[q]    = own ? source_mask : 4'b0000;
        candidate_class[q]   = {4{own_class}};
        candidate_lines[q]   = 4'd1;
        candidate_data[q]    = (kind == KIND_CFG) ? data : 4'd0;
        credit_short[q]      = source_mask & {4{!own_credit}};
        room_short[q]        = source_mask & {4{!own_room_cover}};
        reserved_by_other[q] = source_mask & {4{own_room_blocked || !own_free}};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Round-robin pick over the six queues
  // --------------------------------------------------------------------------

  logic [5:0]      picked;
  logic            start;
  logic [2:0]      picked_queue;
  logic [1:0]      picked_kind;
  logic [3:0]      picked_dest;
  logic [3:0]      picked_lines;
  logic [3:0]      picked_data;

  always_comb begin
    for (int q = 0; q < 6; q++) begin
      picked[q] = eligible[q] && !(|(eligible & source_ahead_q[q]));
    end
  end

  assign start = !source_busy_q && source_up_q && (eligible != 6'b000000);

  always_comb begin
    picked_queue = 3'd0;
    picked_kind  = 2'd0;
    picked_dest  = 4'd0;
    picked_lines = 4'd0;
    picked_data  = 4'd0;
    for (int q = 0; q < 6; q++) begin
      picked_queue = picked_queue | (3'(q) & {3{picked[q]}});
      picked_kind  = picked_kind | (candidate_kind[q] & {2{picked[q]}});
      picked_dest  = picked_dest | (candidate_dest[q] & {4{picked[q]}});
      picked_lines = picked_lines | (candidate_lines[q] & {4{picked[q]}});
      picked_data  = picked_data | (candidate_data[q] & {4{picked[q]}});
    end
  end

  // --------------------------------------------------------------------------
  // Grant and take registers
  // --------------------------------------------------------------------------

  logic            continuing;
  logic            last_line;
  logic [5:0][3:0][5:0] candidate_take_class;
  logic [5:0]      candidate_with_data;
  logic [5:0]      candidate_one_line;
  logic [5:0]      candidate_cfg;
  logic [5:0]      candidate_busy;
  logic            picked_one_line;
  logic            picked_cfg;
  logic            picked_busy;
  logic [3:0]      picked_with_data;
  logic [3:0]      header_start;
  logic [3:0]      data_start;
  logic [3:0]      take_valid_next;
  logic [3:0]      take_line_next;
  logic [3:0][5:0] take_hit_next;
  logic [3:0][5:0] take_base_select_next;
  logic [3:0][5:0] take_header_hit_next;
  logic [3:0][5:0] take_data_hit_next;

  assign continuing = busy_q[source] && !hold_q[source];
  assign last_line  = (lines_q[source] == 4'd2);

  // Take class of each candidate, one-hot per destination
  always_comb begin
    for (int q = 0; q < 6; q++) begin
      for (int d = 0; d < 4; d++) begin
        for (int c = 0; c < 6; c++) begin
          candidate_take_class[q][d][c] = candidate_dest[q][d] && (candidate_class[q][d] == 3'(c));
        end
      end
      candidate_with_data[q] = (candidate_data[q] != 4'd0);
      candidate_one_line[q]  = (candidate_lines[q] == 4'd1);
      candidate_cfg[q]       = (candidate_kind[q] == KIND_CFG);
      candidate_busy[q]      = candidate_cfg[q]
                               || ((candidate_kind[q] == KIND_FWD) && (candidate_lines[q][3:1] != 3'd0));
    end
  end

  // The take flags select the picked candidate's own class flags, and all
  // but the adder's select are gated by start. This relies on the pick
  // being at most one-hot, and on a candidate with a destination never
  // being a drop. The data flag is picked per destination, so each copy
  // drives one destination's twelve split flags. The checks, the room and
  // the take adder read their own copies of the take, to keep the
  // counters' fanout off the grant path.
  always_comb begin
    picked_one_line = |(picked & candidate_one_line);
    picked_cfg      = |(picked & candidate_cfg);
    picked_busy     = |(picked & candidate_busy);
    take_valid_next = picked_dest & {4{start}};
    take_line_next  = picked_dest & {4{start && picked_one_line}};
    for (int d = 0; d < 4; d++) begin
      picked_with_data[d] = 1'b0;
      for (int q = 0; q < 6; q++) begin
        picked_with_data[d] = picked_with_data[d] || (picked[q] && candidate_dest[q][d] && candidate_with_data[q]);
      end
      header_start[d] = start && !picked_with_data[d];
      data_start[d]   = start && picked_with_data[d];
      for (int c = 0; c < 6; c++) begin
        take_base_select_next[d][c] = 1'b0;
        for (int q = 0; q < 6; q++) begin
          take_base_select_next[d][c] = take_base_select_next[d][c] || (picked[q] && candidate_take_class[q][d][c]);
        end
        take_hit_next[d][c]        = take_valid_next[d] && take_base_select_next[d][c];
        take_header_hit_next[d][c] = header_start[d] && take_base_select_next[d][c];
        take_data_hit_next[d][c]   = data_start[d] && take_base_select_next[d][c];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q             <= 2'd0;
      compare_slot_q     <= 2'd0;
      slot_onehot_q      <= 4'b0001;
      own_select_q       <= 4'b0001;
      own_state_select_q <= 4'b0001;
      capture_select_q   <= 4'b0010;
      grant_valid        <= 4'b0000;
      grant_first        <= 1'b0;
      grant_queue        <= 3'd0;
      grant_kind         <= KIND_FWD;
      grant_dest         <= 4'b0000;
      take_valid_q       <= 4'b0000;
      take_line_q        <= 4'b0000;
      take_hit_q         <= '0;
      take_base_select_q <= '0;
      take_header_hit_q  <= '0;
      take_data_hit_q    <= '0;
      take_data_q        <= 4'd0;
      take_lines_q       <= 4'd0;
    end else begin
      slot_q             <= slot_q + 2'd1;
      compare_slot_q     <= compare_slot_q + 2'd1;
      slot_onehot_q      <= {slot_onehot_q[2:0], slot_onehot_q[3]};
      own_select_q       <= {own_select_q[2:0], own_select_q[3]};
      own_state_select_q <= {own_state_select_q[2:0], own_state_select_q[3]};
      capture_select_q   <= {capture_select_q[2:0], capture_select_q[3]};
      if (continuing) begin
        grant_valid <= source_mask;
        grant_first <= 1'b0;
        grant_kind  <= KIND_FWD;
        grant_dest  <= owned_mask_q[source];
      end else begin
        grant_valid <= source_mask & {4{start}};
        grant_first <= 1'b1;
        grant_kind  <= picked_kind;
        grant_dest  <= picked_dest;
      end
      grant_queue        <= picked_queue;
      take_valid_q       <= take_valid_next;
      take_line_q        <= take_line_next;
      take_hit_q         <= take_hit_next;
      take_base_select_q <= take_base_select_next;
      take_header_hit_q  <= take_header_hit_next;
      take_data_hit_q    <= take_data_hit_next;
      take_data_q        <= picked_data;
      take_lines_q       <= picked_lines;
    end
  end

  // --------------------------------------------------------------------------
  // TLPs in progress and ownership
  // --------------------------------------------------------------------------

  // The busy and hold bits are written in every slot of their source, so
  // that each flop's enable is its slot select. Written only on a change,
  // the four busy flops shared one enable from the pick and took a clock
  // gate whose clock comes ahead of theirs, and that enable missed setup by
  // 0.34 ns in run T31. The pick's busy flag is built per candidate, beside
  // the other candidate flags.
  logic busy_next;
  logic hold_next;

  always_comb begin
    if (busy_q[source]) begin
      busy_next = !(hold_q[source] || last_line);
      hold_next = 1'b0;
    end else begin
      busy_next = start && picked_busy;
      hold_next = hold_q[source] || (start && picked_cfg);
    end
  end

  // A TLP of several lines, and a configuration request until its held
  // slot, owns its destinations; a one-line TLP owns nothing after its slot.
  // lines_q starts at the TLP's lines and drops by one per continuation, so
  // the continuation that finds 2 is the last. The pointer is one-hot on
  // the queue after the picked one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q       <= 4'b0000;
      hold_q       <= 4'b0000;
      lines_q      <= '0;
      owned_mask_q <= '0;
      pointer_q    <= {4{6'b000001}};
    end else begin
      busy_q[source] <= busy_next;
      hold_q[source] <= hold_next;
      if (busy_q[source]) begin
        lines_q[source] <= lines_q[source] - 4'd1;
      end else if (start) begin
        pointer_q[source]    <= {picked[4:0], picked[5]};
        owned_mask_q[source] <= picked_dest;
        lines_q[source]      <= picked_lines;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reservations
  // --------------------------------------------------------------------------

  // A refused candidate reserves at each destination that is up, not owned
  // and not blocked by another source's reservation: the class credits if
  // they are short, else the room if it is short. The first candidate in
  // queue order wins. Short credits or room at a destination of the
  // candidate already refuse it, so the reservations are built beside the
  // pick rather than after it.
  logic [5:0][3:0] may_reserve;
  logic [3:0]      drop_room;

  always_comb begin
    for (int q = 0; q < 6; q++) begin
      for (int d = 0; d < 4; d++) begin
        may_reserve[q][d] = candidate_valid[q] && source_up_q && !source_busy_q
                            && (candidate_kind[q] != KIND_DROP) && candidate_dest[q][d]
                            && !owned[d] && !reserved_by_other[q][d];
      end
    end
    for (int d = 0; d < 4; d++) begin
      drop_room[d] = 1'b0;
      for (int q = 0; q < 6; q++) begin
        drop_room[d] = drop_room[d] || (may_reserve[q][d] && credit_short[q][d]);
      end
    end
  end

  // The reservations that a grant ends are cleared a cycle later, from the
  // grant and take registers, to keep the pick off this path. The next
  // source may then find one of them still standing for that evaluation.
  logic [1:0] granted_source;
  logic       head_granted;

  assign granted_source = slot_q - 2'd1;
  assign head_granted   = (grant_valid != 4'b0000) && grant_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room_res_valid_q    <= 4'b0000;
      room_res_source_q   <= '0;
      room_res_queue_q    <= '0;
      credit_res_valid_q  <= '0;
      credit_res_source_q <= '0;
      credit_res_queue_q  <= '0;
    end else begin
      for (int d = 0; d < 4; d++) begin
        logic       room_found;
        logic [2:0] room_queue;

        // Room reservations
        if (room_res_valid_q[d]) begin
          if (!port_up[d] || !port_up[room_res_source_q[d]]) begin
            room_res_valid_q[d] <= 1'b0;
          end
          if ((room_res_source_q[d] == granted_source)
              && (take_valid_q[d] || (head_granted && (room_res_queue_q[d] == grant_queue)))) begin
            room_res_valid_q[d] <= 1'b0;
          end
          if ((room_res_source_q[d] == source) && drop_room[d]) begin
            room_res_valid_q[d] <= 1'b0;
          end
        end else begin
          room_found = 1'b0;
          room_queue = 3'd0;
          for (int q = 5; q >= 0; q--) begin
            if (may_reserve[q][d] && !credit_short[q][d] && room_short[q][d]) begin
              room_found = 1'b1;
              room_queue = 3'(q);
            end
          end
          if (room_found) begin
            room_res_valid_q[d]  <= 1'b1;
            room_res_source_q[d] <= source;
            room_res_queue_q[d]  <= room_queue;
          end
        end

        // Credit reservations, one per class
        for (int c = 0; c < 6; c++) begin
          logic       credit_found;
          logic [2:0] credit_queue;
          if (credit_res_valid_q[d][c]) begin
            if (!port_up[d] || !port_up[credit_res_source_q[d][c]]) begin
              credit_res_valid_q[d][c] <= 1'b0;
            end
            if ((credit_res_source_q[d][c] == granted_source)
                && (take_hit_q[d][c]
                    || (head_granted && (credit_res_queue_q[d][c] == grant_queue)))) begin
              credit_res_valid_q[d][c] <= 1'b0;
            end
          end else begin
            credit_found = 1'b0;
            credit_queue = 3'd0;
            for (int q = 5; q >= 0; q--) begin
              if (may_reserve[q][d] && credit_short[q][d] && (candidate_class[q][d] == 3'(c))) begin
                credit_found = 1'b1;
                credit_queue = 3'(q);
              end
            end
            if (credit_found) begin
              credit_res_valid_q[d][c]  <= 1'b1;
              credit_res_source_q[d][c] <= source;
              credit_res_queue_q[d][c]  <= credit_queue;
            end
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Egress VC of the lines
  // --------------------------------------------------------------------------

  // Each take's class per destination gives the VC of the source's lines
  // there until its next take. It is loaded a cycle after the grant, and
  // top_bus reads it at the first merge, four cycles after each line's
  // grant, which is before the source's next take can load it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_vc <= '0;
    end else begin
      for (int d = 0; d < 4; d++) begin
        if (take_valid_q[d]) begin
          line_vc[granted_source][d] <= |take_hit_q[d][5:3];
        end
      end
    end
  end

  // A configuration request is answered on the VC of its queue, queues 3 to
  // 5 being VC1. cfg_vc is loaded a cycle after the CFG grant, from the
  // grant registers, as line_vc is from the take registers: loaded with the
  // grant, its enable came at the end of the pick and missed the period by
  // 0.37 ns (run T31). top_cfg registers it with the request line at cycle 5
  // after the grant; the source's next evaluation (t + 4) is its held slot
  // and grants nothing, so the next CFG grant of that source loads it at
  // t + 9 at the earliest.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_vc <= 4'b0000;
    end else if (head_granted && (grant_kind == KIND_CFG)) begin
      cfg_vc[granted_source] <= (grant_queue >= 3'd3);
    end
  end

  // --------------------------------------------------------------------------
  // Idle status per port
  // --------------------------------------------------------------------------

  // Held low while the port is up and for IDLE_CYCLES after the last grant,
  // take, or TLP in progress from or to it, so a port being cleared never
  // sees a line of an earlier grant arrive after grant_idle
  logic [3:0][3:0] idle_count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count_q <= '0;
      grant_idle   <= 4'b0000;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (port_up[p] || busy_q[p] || owned[p] || grant_valid[p] || take_valid_q[p]) begin
          idle_count_q[p] <= 4'd0;
        end else if (idle_count_q[p] != 4'(IDLE_CYCLES)) begin
          idle_count_q[p] <= idle_count_q[p] + 4'd1;
        end
        grant_idle[p] <= !port_up[p] && (idle_count_q[p] == 4'(IDLE_CYCLES));
      end
    end
  end

endmodule
