// ============================================================================
// port_ingress_write.sv
// Buffer writes, region accounting and ingress credit release
// ============================================================================

module port_ingress_write
  import psw_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              crossing_rst_n,
  input  logic              live,
  input  logic              clearing,
  output logic              clear_done,
  input  logic [15:0]       completer_id,
  input  logic              beat_valid,
  input  logic [31:0]       beat_data,
  input  logic [5:0]        beat_index,
  input  logic              beat_first,
  input  logic              beat_last,
  input  logic              beat_store,
  input  logic              beat_bad,
  input  logic [2:0]        tlp_class,
  input  logic [3:0]        tlp_lines,
  input  logic [1:0]        tlp_last,
  input  logic [3:0]        tlp_data,
  input  logic [8:0]        tlp_release_data,
  input  logic              tlp_header_bad,
  output logic              accept,
  output logic              cut,
  output logic              desc_push,
  output descriptor_t       desc_entry,
  input  logic [2:0]        desc_free,
  input  logic              release_empty,
  input  release_t          release_entry,
  output logic              release_pop,
  output logic [3:0]        write_enable,
  output logic [31:0]       write_addr,
  output logic [127:0]      write_data,
  output logic              rx_fc_valid,
  output logic              rx_fc_vc,
  output logic [1:0]        rx_fc_type,
  output logic [7:0]        rx_fc_hdr,
  output logic [11:0]       rx_fc_data,
  output logic [3:0]        malformed_gray
);

  typedef enum logic [1:0] {
    CLEAR_IDLE,
    CLEAR_LOAD,
    CLEAR_DRAIN,
    CLEAR_DONE
  } clear_state_t;

  // Region state per class
  logic [7:0]   free_q        [CLASSES];
  logic [7:0]   write_line_q  [CLASSES];
  logic [7:0]   write_after_q [CLASSES];
  logic [5:0]   header_used_q [CLASSES];
  logic [7:0]   data_used_q   [CLASSES];
  logic [7:0]   pending_hdr_q [CLASSES];
  logic [11:0]  pending_data_q[CLASSES];
  logic [CLASSES-1:0] pending_any_q;

  // TLP being written
  logic         open_q;
  logic         ok_q;
  logic [2:0]   open_class_q;
  logic [8:0]   open_release_q;
  logic [7:0]   start_q;
  logic [7:0]   line_q;
  logic [7:0]   fmt_type_q;
  logic [2:0]   tc_q;
  logic [15:0]  requester_q;
  logic [31:0]  dw2_q;
  logic [31:2]  dw3_q;

  // Commit stage
  logic         push_q;
  logic [2:0]   push_class_q;
  logic [7:0]   push_start_q;
  logic [3:0]   push_lines_q;
  logic [3:0]   push_data_q;
  logic [1:0]   push_last_q;

  // UR completion line
  logic [2:0]   ur_pending_q;
  logic [31:0]  ur_word_q [3];

  // Release events, applied one cycle later
  logic         event_a_q;
  logic [2:0]   event_a_class_q;
  logic [7:0]   event_a_data_q;
  logic [3:0]   event_a_lines_q;
  logic         event_a_pop_q;
  logic         event_b_q;
  logic [1:0]   increment_hdr_q  [CLASSES];
  logic [9:0]   increment_data_q [CLASSES];

  logic [5:0]   malformed_owed_q;
  logic         malformed_wait_q;
  clear_state_t clear_q;

  logic         np;
  logic [3:0]   need;
  logic [CLASSES-1:0] room;
  logic         fits;
  logic         ok;
  logic [7:0]   start_line;
  logic [7:0]   first_line;
  logic [7:0]   line;
  logic         store;
  logic [3:0]   stream_sram;
  logic [3:0]   stream_slot;
  logic         slot;
  logic         good;
  logic         closing;
  logic         commit;
  logic         discard;
  logic         malformed;
  logic         previous_cut;
  logic         clear_cut;
  logic [5:0]   malformed_events;
  logic         malformed_report;
  logic [6:0]   malformed_sum;
  logic [3:0]   malformed_count;
  logic         pop;
  logic         any_pending;
  logic [2:0]   emit_class;
  logic         emit;
  release_t     popped;

  // --------------------------------------------------------------------------
  // First beat: region choice and room check
  // --------------------------------------------------------------------------

  assign np         = tlp_class == 3'd1 || tlp_class == 3'd4;
  assign need       = tlp_lines + {3'd0, np};
  assign start_line = write_line_q[tlp_class];

  // Every region is checked at once, with its own constant for the UR line,
  // so the class only selects the result
  always_comb begin
    fits = 1'b0;
    for (int q = 0; q < CLASSES; q++) begin
      room[q] = free_q[q] >= {4'd0, tlp_lines} + 8'(q % 3 == 1) && header_used_q[q] < 6'(header_credits(q));
      if (tlp_class == 3'(q)) begin
        fits = room[q];
      end
    end
  end

  assign ok = beat_first ? (!tlp_header_bad && fits) : ok_q;

  // A non-posted TLP keeps its UR completion in its first line
  assign first_line = np ? write_after_q[tlp_class] : start_line;
  assign line       = beat_first ? first_line : line_q;
  // The slot steers the write registers, and only the enable waits for the
  // room check, which keeps the check off the wide address and data muxes.
  assign slot       = beat_valid && beat_store && (beat_first || open_q) && !clear_cut;
  assign store      = slot && ok;

  for (genvar k = 0; k < 4; k++) begin : g_stream
    assign stream_slot[k] = slot && beat_index[1:0] == 2'(k);
    assign stream_sram[k] = stream_slot[k] && ok;
  end

  // --------------------------------------------------------------------------
  // End of a TLP
  // --------------------------------------------------------------------------

  assign clear_cut    = clear_q == CLEAR_LOAD;
  // A TLP of one beat is always malformed, so only later beats can commit
  assign previous_cut = beat_valid && beat_first && open_q && !clear_cut;
  assign good         = !beat_first && ok_q && !beat_bad;
  assign closing      = beat_valid && beat_last && (beat_first || open_q) && good && live;
  assign commit       = closing && !clear_cut;
  assign discard      = beat_valid && beat_last && (beat_first || open_q) && good && !live && !clear_cut;
  assign malformed    = beat_valid && beat_last && (beat_first || open_q) && !good && !clear_cut;
  assign cut          = clear_cut;

  assign malformed_events = 6'(malformed) + 6'(previous_cut);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q         <= 1'b0;
      ok_q           <= 1'b0;
      open_class_q   <= 3'd0;
      open_release_q <= 9'd0;
      start_q        <= 8'd0;
      line_q         <= 8'd0;
    end else begin
      if (clear_cut) begin
        open_q <= 1'b0;
      end else if (beat_valid && (beat_first || open_q)) begin
        open_q <= !beat_last;
      end

      if (beat_valid && beat_first) begin
        ok_q           <= ok;
        open_class_q   <= tlp_class;
        open_release_q <= tlp_release_data;
        start_q        <= start_line;
      end

      if (beat_valid && beat_first) begin
        line_q <= first_line;
      end else if (store && beat_index[1:0] == 2'd3) begin
        line_q <= line_advance(tlp_class, line_q, 4'd1);
      end
    end
  end

  // Header words for the descriptor
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      case (beat_index)
        6'd0: begin
          fmt_type_q <= beat_data[31:24];
          tc_q       <= beat_data[22:20];
        end
        6'd1:    requester_q <= beat_data[31:16];
        6'd2:    dw2_q       <= beat_data;
        6'd3:    dw3_q       <= beat_data[31:2];
        default: ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Descriptor push, one cycle after the last beat
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_q       <= 1'b0;
      push_class_q <= 3'd0;
      push_start_q <= 8'd0;
      push_lines_q <= 4'd0;
      push_data_q  <= 4'd0;
      push_last_q  <= 2'd0;
    end else begin
      push_q <= commit;
      if (commit) begin
        push_class_q <= tlp_class;
        push_start_q <= start_q;
        push_lines_q <= tlp_lines;
        push_data_q  <= tlp_data;
        push_last_q  <= tlp_last;
      end
    end
  end

  assign desc_push = push_q;

  always_comb begin
    desc_entry.region    = push_class_q;
    desc_entry.start     = push_start_q;
    desc_entry.lines     = push_lines_q;
    desc_entry.data      = push_data_q;
    desc_entry.last      = push_last_q;
    desc_entry.fmt_type  = fmt_type_q;
    desc_entry.tc        = tc_q;
    desc_entry.addr      = fmt_type_q[5] ? {dw2_q, dw3_q, 2'b00} : {32'd0, dw2_q[31:2], 2'b00};
    desc_entry.id        = dw2_q[31:16];
    desc_entry.requester = requester_q;
  end

  // Three entries of the four stay free for the TLP ends still in the pipeline
  assign accept = live && desc_free >= 3'd3;

  // --------------------------------------------------------------------------
  // SRAM writes: the stream first, UR words in the gaps
  // --------------------------------------------------------------------------

  // Each UR word has its own SRAM, which the stream leaves free within two
  // cycles, so a word is always written before the next TLP can replace it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ur_pending_q <= 3'd0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        if (!stream_slot[k]) begin
          ur_pending_q[k] <= 1'b0;
        end
      end
      if (beat_valid && beat_first && np && ok) begin
        ur_pending_q[0] <= 1'b1;
        ur_pending_q[1] <= 1'b1;
      end
      if (store && beat_index == 6'd1 && np) begin
        ur_pending_q[2] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_first) begin
      ur_word_q[0] <= {3'b000, 5'b01010, 1'b0, beat_data[22:20], 4'b0000, 2'b00, beat_data[13:12], 2'b00, 10'd0};
      ur_word_q[1] <= {completer_id, 3'b001, 1'b0, 12'd4};
    end
    if (beat_valid && beat_index == 6'd1) begin
      ur_word_q[2] <= {beat_data[31:16], beat_data[15:8], 8'd0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 4'd0;
    end else begin
      write_enable <= stream_sram | ({1'b0, ur_pending_q} & ~stream_slot);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      write_addr[k*8 +: 8]   <= line;
      write_data[k*32 +: 32] <= beat_data;
    end
    for (int k = 0; k < 3; k++) begin
      if (!stream_slot[k]) begin
        write_addr[k*8 +: 8]   <= start_q;
        write_data[k*32 +: 32] <= ur_word_q[k];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Region accounting and credit release
  // --------------------------------------------------------------------------

  assign popped      = release_entry;
  assign pop         = !release_empty && !any_pending && !event_a_q && !event_b_q &&
                       !malformed && !discard && !previous_cut && clear_q == CLEAR_IDLE && !clearing;
  assign release_pop = pop;

  always_comb begin
    any_pending = 1'b0;
    emit_class  = 3'd0;
    for (int q = CLASSES - 1; q >= 0; q--) begin
      if (pending_any_q[q]) begin
        any_pending = 1'b1;
        emit_class  = 3'(q);
      end
    end
  end

  assign emit = any_pending;

  // Event A is this TLP's release or a popped release, event B the TLP cut
  // short by rx_sop. Both are summed per class into one increment here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_a_q       <= 1'b0;
      event_a_class_q <= 3'd0;
      event_a_data_q  <= 8'd0;
      event_a_lines_q <= 4'd0;
      event_a_pop_q   <= 1'b0;
      event_b_q       <= 1'b0;
      for (int q = 0; q < CLASSES; q++) begin
        increment_hdr_q[q]  <= 2'd0;
        increment_data_q[q] <= 10'd0;
      end
    end else begin
      event_a_q     <= malformed || discard || pop;
      event_a_pop_q <= pop;
      event_b_q     <= previous_cut;
      if (pop) begin
        event_a_class_q <= popped.region;
        event_a_data_q  <= {4'd0, popped.data};
        event_a_lines_q <= popped.lines;
      end else begin
        event_a_class_q <= tlp_class;
        event_a_data_q  <= 8'd0;
        event_a_lines_q <= 4'd0;
      end
      // The sum of both events is formed for every class before the class
      // compares, which then only select
      for (int q = 0; q < CLASSES; q++) begin
        logic       a_here;
        logic       b_here;
        logic [9:0] a_data;
        logic [9:0] b_data;

        a_here = (pop && popped.region == 3'(q)) || ((malformed || discard) && tlp_class == 3'(q));
        b_here = previous_cut && open_class_q == 3'(q);
        a_data = pop ? {6'd0, popped.data} : {1'b0, tlp_release_data};
        b_data = {1'b0, open_release_q};
        increment_hdr_q[q] <= 2'(a_here) + 2'(b_here);
        case ({a_here, b_here})
          2'b11:   increment_data_q[q] <= a_data + b_data;
          2'b10:   increment_data_q[q] <= a_data;
          2'b01:   increment_data_q[q] <= b_data;
          default: increment_data_q[q] <= 10'd0;
        endcase
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < CLASSES; q++) begin
        free_q[q]         <= 8'(region_lines(q));
        write_line_q[q]   <= region_first(q);
        write_after_q[q]  <= line_advance(3'(q), region_first(q), 4'd1);
        header_used_q[q]  <= 6'd0;
        data_used_q[q]    <= 8'd0;
        pending_hdr_q[q]  <= 8'd0;
        pending_data_q[q] <= 12'd0;
        pending_any_q[q]  <= 1'b0;
      end
    end else begin
      for (int q = 0; q < CLASSES; q++) begin
        logic [7:0]  free_next;
        logic [5:0]  header_next;
        logic [7:0]  data_next;
        logic [7:0]  owed_hdr;
        logic [11:0] owed_data;
        logic        a_here;
        logic        pushed;
        logic        emitted;
        logic        any_next;

        a_here            = event_a_q && event_a_class_q == 3'(q);
        pushed            = push_q && push_class_q == 3'(q);
        free_next         = free_q[q];
        header_next       = header_used_q[q];
        data_next         = data_used_q[q];
        emitted           = pending_any_q[q] && (pending_any_q & CLASSES'((1 << q) - 1)) == '0;
        any_next          = pending_any_q[q] && !emitted;

        // The clear below overrides these counts, so they take the end of
        // the TLP without the clear term, which has a large fanout
        if (closing && tlp_class == 3'(q)) begin
          free_next   = free_next - {4'd0, need};
          header_next = header_next + 6'd1;
        end

        if (commit && tlp_class == 3'(q)) begin
          write_line_q[q]  <= line_advance(3'(q), start_q, need);
          write_after_q[q] <= line_advance(3'(q), start_q, need + 4'd1);
        end

        // Data credits in use are read only by a clear, so they follow the
        // commit a cycle later, from the descriptor push registers
        if (pushed) begin
          data_next = data_next + {4'd0, push_data_q};
        end

        if (a_here && event_a_pop_q) begin
          free_next   = free_next + {4'd0, event_a_lines_q};
          header_next = header_next - 6'd1;
          data_next   = data_next - event_a_data_q;
        end

        // A clear releases everything outstanding, and the open TLP with it
        if (clear_cut) begin
          owed_hdr  = {2'd0, header_used_q[q]};
          owed_data = {4'd0, data_used_q[q]};
          if (pushed) begin
            owed_data = owed_data + {8'd0, push_data_q};
          end
          if (open_q && open_class_q == 3'(q)) begin
            owed_hdr  = owed_hdr + 8'd1;
            owed_data = owed_data + {3'd0, open_release_q};
          end
          any_next    = any_next || header_used_q[q] != 6'd0 || (open_q && open_class_q == 3'(q));
          free_next   = 8'(region_lines(q));
          header_next = 6'd0;
          data_next   = 8'd0;
        end else begin
          owed_hdr  = {6'd0, increment_hdr_q[q]};
          owed_data = {2'd0, increment_data_q[q]};
          any_next  = any_next || increment_hdr_q[q] != 2'd0;
        end

        free_q[q]        <= free_next;
        header_used_q[q] <= header_next;
        data_used_q[q]   <= data_next;
        pending_any_q[q] <= any_next;

        // A class whose credits leave on rx_fc this cycle restarts from the
        // new ones, selected after the sum
        pending_hdr_q[q]  <= emitted ? owed_hdr : pending_hdr_q[q] + owed_hdr;
        pending_data_q[q] <= emitted ? owed_data : pending_data_q[q] + owed_data;
      end
    end
  end

  // One release event per cycle on rx_fc
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_fc_valid <= 1'b0;
      rx_fc_vc    <= 1'b0;
      rx_fc_type  <= 2'd0;
      rx_fc_hdr   <= 8'd0;
      rx_fc_data  <= 12'd0;
    end else begin
      rx_fc_valid <= emit;
      if (emit) begin
        rx_fc_vc    <= emit_class >= 3'd3;
        rx_fc_type  <= emit_class >= 3'd3 ? 2'(emit_class - 3'd3) : emit_class[1:0];
        rx_fc_hdr   <= pending_hdr_q[emit_class];
        rx_fc_data  <= pending_data_q[emit_class];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Clear after a core reset
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_q <= CLEAR_IDLE;
    end else begin
      case (clear_q)
        CLEAR_IDLE:  if (clearing && !event_a_q && !event_b_q) clear_q <= CLEAR_LOAD;
        CLEAR_LOAD:  clear_q <= CLEAR_DRAIN;
        CLEAR_DRAIN: if (!any_pending && !event_a_q && !event_b_q) clear_q <= CLEAR_DONE;
        default:     if (!clearing) clear_q <= CLEAR_IDLE;
      endcase
    end
  end

  assign clear_done = clear_q == CLEAR_DONE;

  // --------------------------------------------------------------------------
  // Malformed count towards the core
  // --------------------------------------------------------------------------

  // Reports go as a Gray count that moves at most every second cycle, so
  // the core reads every report even after its clock pauses for a switch.
  // The owed count saturates at 63 under a flood of one-beat TLPs, in
  // reporting cycles too, since two events can arrive with a report.
  assign malformed_report = malformed_owed_q != 6'd0 && !malformed_wait_q;
  assign malformed_sum    = {1'b0, malformed_owed_q} + {1'b0, malformed_events} - {6'd0, malformed_report};
  assign malformed_count  = gray_to_binary(malformed_gray) + 4'd1;

  always_ff @(posedge clk or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      malformed_owed_q <= 6'd0;
      malformed_wait_q <= 1'b0;
      malformed_gray   <= 4'd0;
    end else begin
      malformed_wait_q <= malformed_report;
      malformed_owed_q <= malformed_sum[6] ? 6'd63 : malformed_sum[5:0];
      if (malformed_report) begin
        malformed_gray <= malformed_count ^ (malformed_count >> 1);
      end
    end
  end

endmodule
