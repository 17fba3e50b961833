// ============================================================================
// clock_root_monitor.sv
// Gate enables and gated pulses of the core clock mux
// ============================================================================

module clock_root_monitor #(
  parameter longint LIMIT_PS  = 3636,
  parameter int     MAX_LINES = 4000
) (
  input logic select,
  input logic pll_clk,
  input logic pll_enable,
  input logic pll_gated,
  input logic ref_clk,
  input logic ref_enable,
  input logic ref_gated,
  input logic root_clk
);

  timeunit 1ps;
  timeprecision 1ps;

  // Open state of each gate, held as the kit's latch holds it
  logic pll_open;
  logic ref_open;

  always_latch begin
    if (!pll_clk) begin
      pll_open = pll_enable;
    end
  end

  always_latch begin
    if (!ref_clk) begin
      ref_open = ref_enable;
    end
  end

  logic both_enabled;
  logic overlap;

  assign both_enabled = pll_enable === 1'b1 && ref_enable === 1'b1;
  assign overlap      = (pll_gated === 1'b1 && ref_open === 1'b1) || (ref_gated === 1'b1 && pll_open === 1'b1);

  longint lines;
  longint both_count;
  longint both_since;
  longint overlap_count;
  longint overlap_since;
  longint short_count;
  longint shortest_ps;
  longint root_edge_ps;
  longint pll_fall_ps;
  longint ref_fall_ps;

  initial begin
    lines = 0;
    both_count = 0;
    both_since = -1;
    overlap_count = 0;
    overlap_since = -1;
    short_count = 0;
    shortest_ps = -1;
    root_edge_ps = -1;
    pll_fall_ps = -1;
    ref_fall_ps = -1;
  end

  function automatic void report(string kind, longint start_ps, longint length_ps);
    lines++;
    if (lines <= MAX_LINES) begin
      $display("CLOCKROOT %s at %0d ps for %0d ps", kind, start_ps, length_ps);
    end
  endfunction

  // Episodes
  always @(both_enabled) begin
    if (both_enabled) begin
      both_since = $time;
    end else if (both_since >= 0) begin
      both_count++;
      report("both-enabled", both_since, $time - both_since);
      both_since = -1;
    end
  end

  always @(overlap) begin
    if (overlap) begin
      overlap_since = $time;
    end else if (overlap_since >= 0) begin
      overlap_count++;
      report("pulse-overlap", overlap_since, $time - overlap_since);
      overlap_since = -1;
    end
  end

  // Phases of the muxed clock, from the first edge after time zero
  always @(root_clk) begin
    longint width_ps;
    if (root_edge_ps > 0) begin
      width_ps = $time - root_edge_ps;
      if (shortest_ps < 0 || width_ps < shortest_ps) begin
        shortest_ps = width_ps;
      end
      if (width_ps < LIMIT_PS) begin
        short_count++;
        report(root_clk ? "short-low" : "short-high", root_edge_ps, width_ps);
      end
    end
    root_edge_ps = $time;
  end

  // Each select change with the age of the last fall of each enable
  always @(negedge pll_enable) begin
    pll_fall_ps = $time;
  end

  always @(negedge ref_enable) begin
    ref_fall_ps = $time;
  end

  always @(select) begin
    if ($time > 0) begin
      $display("SELECT %0d at %0d ps pll-fall %0d ps ref-fall %0d ps enables %0d%0d", select, $time,
               pll_fall_ps, ref_fall_ps, pll_enable, ref_enable);
    end
  end

  final begin
    $display("CLOCKROOT totals both-enabled %0d pulse-overlap %0d short %0d shortest %0d ps lines %0d",
             both_count + (both_since >= 0 ? 1 : 0), overlap_count + (overlap_since >= 0 ? 1 : 0),
             short_count, shortest_ps, lines);
  end

endmodule
