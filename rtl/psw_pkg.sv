// ============================================================================
// psw_pkg.sv
// Sizes, class codes and buffer regions
// ============================================================================

package psw_pkg;

  // Sizing
  parameter int DESC_ENTRIES = 8;
  parameter int LINES        = 256;
  parameter int EGRESS_LINES = 16;
  parameter int MAX_TLP_DW   = 37;
  parameter int CLASSES      = 6;

  // Class index is vc * 3 + type
  parameter logic [1:0] TYPE_P   = 2'd0;
  parameter logic [1:0] TYPE_NP  = 2'd1;
  parameter logic [1:0] TYPE_CPL = 2'd2;

  // Grant and route kinds
  parameter logic [1:0] KIND_FWD  = 2'd0;
  parameter logic [1:0] KIND_UR   = 2'd1;
  parameter logic [1:0] KIND_CFG  = 2'd2;
  parameter logic [1:0] KIND_DROP = 2'd3;

  // Header credits of class q
  function automatic int header_credits(int q);
    int np0;
    int vc1;
    np0 = (3 * DESC_ENTRIES) / 16;
    vc1 = DESC_ENTRIES / 8;
    case (q)
      0:       return DESC_ENTRIES - 2 * np0 - 3 * vc1;
      1, 2:    return np0;
      default: return vc1;
    endcase
  endfunction

  // Data credits of class q, one credit per 128-bit line
  function automatic int data_credits(int q);
    int rest;
    rest = LINES - 2 * DESC_ENTRIES - header_credits(1) - header_credits(4);
    case (q)
      1, 4:    return header_credits(q);
      2:       return rest / 4;
      3, 5:    return rest / 8;
      default: return rest - rest / 4 - 2 * (rest / 8);
    endcase
  endfunction

  // Region q holds two lines per header credit and one per data credit
  function automatic int region_lines(int q);
    return 2 * header_credits(q) + data_credits(q);
  endfunction

  function automatic int region_base(int q);
    int base;
    base = 0;
    for (int i = 0; i < q; i++) begin
      base = base + region_lines(i);
    end
    return base;
  endfunction

  // First and last line of region q
  function automatic logic [7:0] region_first(int q);
    return 8'(region_base(q));
  endfunction

  function automatic logic [7:0] region_final(int q);
    return 8'(region_base(q) + region_lines(q) - 1);
  endfunction

  // Line that lies count lines after line in region q, wrapping at the region end
  function automatic logic [7:0] line_advance(logic [2:0] q, logic [7:0] line, logic [3:0] count);
    logic [8:0] sum;
    logic [7:0] result;
    sum    = {1'b0, line} + {5'd0, count};
    result = sum[7:0];

    // A count can pass a small region more than once, so each region
    // compares the sum with every wrap that a 4-bit count can reach
    for (int i = 0; i < CLASSES; i++) begin
      int base;
      int size;
      base = region_base(i);
      size = region_lines(i);
      for (int wraps = 1; wraps <= 15; wraps++) begin
        if (q == 3'(i) && (wraps - 1) * size < 15 && sum > 9'(base + wraps * size - 1)) begin
          result = 8'(sum - 9'(wraps * size));
        end
      end
    end
    return result;
  endfunction

  // Binary value of a 4-bit Gray count
  function automatic logic [3:0] gray_to_binary(logic [3:0] gray);
    logic [3:0] value;
    value[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

  // Credit type of a TLP from fmt[1] and type, as PCIe counts it
  function automatic logic [1:0] credit_type(logic has_data, logic [4:0] kind);
    if (kind[4:1] == 4'b0101) begin
      return TYPE_CPL;
    end
    if (kind[4:3] == 2'b10 || (kind == 5'b00000 && has_data)) begin
      return TYPE_P;
    end
    return TYPE_NP;
  endfunction

  // Descriptor from ingress to the queues
  typedef struct packed {
    logic [2:0]  region;
    logic [7:0]  start;
    logic [3:0]  lines;
    logic [3:0]  data;
    logic [1:0]  last;
    logic [7:0]  fmt_type;
    logic [2:0]  tc;
    logic [63:0] addr;
    logic [15:0] id;
    logic [15:0] requester;
  } descriptor_t;

  // Freed lines and credits of one TLP, core to PCLK
  typedef struct packed {
    logic [2:0] region;
    logic [3:0] lines;
    logic [3:0] data;
  } release_t;

endpackage
