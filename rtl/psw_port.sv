// ============================================================================
// psw_port.sv
// Port partition of the switching core
// ============================================================================

module psw_port
  import psw_pkg::*;
(
  // South edge, PCLK
  input  logic         pclk,
  input  logic         rst_n,
  input  logic [31:0]  rx_data,
  input  logic         rx_valid,
  input  logic         rx_sop,
  input  logic         rx_eop,
  output logic         rx_ready,
  output logic         rx_fc_valid,
  output logic         rx_fc_vc,
  output logic [1:0]   rx_fc_type,
  output logic [7:0]   rx_fc_hdr,
  output logic [11:0]  rx_fc_data,
  output logic [31:0]  tx_data,
  output logic         tx_valid,
  output logic         tx_sop,
  output logic         tx_eop,
  output logic         tx_abort,
  input  logic         tx_ready,
  input  logic         tx_fc_valid,
  input  logic         tx_fc_vc,
  input  logic [1:0]   tx_fc_type,
  input  logic [7:0]   tx_fc_hdr,
  input  logic [11:0]  tx_fc_data,

  // North edge, core clock
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  output logic         bus_out_valid,
  output logic         bus_out_sop,
  output logic         bus_out_eop,
  output logic [1:0]   bus_out_last,
  output logic [3:0]   bus_out_dest,
  output logic         bus_out_cfg,
  output logic         bus_out_type0,
  output logic         bus_out_vc,
  output logic [127:0] bus_out_data,

  input  logic         bus_in_valid,
  input  logic         bus_in_sop,
  input  logic         bus_in_eop,
  input  logic [1:0]   bus_in_last,
  input  logic         bus_in_type0,
  input  logic         bus_in_vc,
  input  logic [127:0] bus_in_data,

  output logic [5:0]   head_valid,
  output logic [11:0]  head_kind,
  output logic [23:0]  head_dest,
  output logic [5:0]   head_vc,
  output logic [23:0]  head_lines,
  output logic [23:0]  head_data,
  output logic [5:0]   head_np,

  output logic         credit_valid,
  output logic [2:0]   credit_class,
  output logic [7:0]   credit_hdr,
  output logic [11:0]  credit_data,
  output logic [1:0]   credit_room,

  input  logic         grant_valid,
  input  logic         grant_first,
  input  logic [2:0]   grant_queue,
  input  logic [1:0]   grant_kind,
  input  logic [3:0]   grant_dest,
  input  logic         grant_idle,

  output logic         route_req_valid,
  output logic [7:0]   route_req_fmt_type,
  output logic [2:0]   route_req_tc,
  output logic [63:0]  route_req_addr,
  output logic [15:0]  route_req_id,
  output logic [15:0]  route_req_requester,
  input  logic         route_rsp_valid,
  input  logic [1:0]   route_rsp_kind,
  input  logic [3:0]   route_rsp_dest,
  input  logic         route_rsp_vc,
  input  logic         route_rsp_type0,

  input  logic [7:0]   cfg_tcvc_map,
  input  logic [15:0]  cfg_completer_id,

  output logic         stat_up,
  output logic         stat_malformed,
  output logic         stat_drop,
  output logic         stat_ur
);

  // Clocks and resets
  logic         port_clk;
  logic         core_reset_n;
  logic         port_reset_n;
  logic         core_crossing_reset_n;
  logic         port_crossing_reset_n;
  logic         core_live;
  logic         core_flush;
  logic         port_live;
  logic         port_clearing;
  logic         port_clear_done;
  logic         ingress_clear_done;
  logic         abort_done;
  logic         grant_idle_q;
  logic         route_busy;
  logic         snapshot_loaded;

  // Configuration on PCLK
  logic [7:0]   tcvc_map;
  logic [15:0]  completer_id;
  logic         downstream;

  // Ingress beats
  logic         accept;
  logic         cut;
  logic         beat_valid;
  logic [31:0]  beat_data;
  logic [5:0]   beat_index;
  logic         beat_first;
  logic         beat_last;
  logic         beat_store;
  logic         beat_bad;
  logic [2:0]   tlp_class;
  logic [3:0]   tlp_lines;
  logic [1:0]   tlp_last;
  logic [3:0]   tlp_data;
  logic [8:0]   tlp_release_data;
  logic         tlp_header_bad;
  logic [3:0]   malformed_gray;

  // Buffer
  logic [3:0]   write_enable;
  logic [31:0]  write_addr;
  logic [127:0] write_data;
  logic         read_enable;
  logic [7:0]   read_addr;

  // Descriptors and releases
  logic         desc_push;
  descriptor_t  desc_entry;
  logic [2:0]   desc_free;
  logic         release_push;
  release_t     release_entry;
  logic         release_empty;
  release_t     release_head;
  logic         release_pop;
  logic [2:0]   release_free_unused;

  // Queue heads for the reads
  logic         pop_valid;
  logic [2:0]   pop_queue;
  logic [47:0]  queue_first;
  logic [47:0]  queue_start;
  logic [23:0]  queue_lines;
  logic [23:0]  queue_data;
  logic [11:0]  queue_last;
  logic [5:0]   queue_vc;
  logic [5:0]   queue_type0;

  // Egress
  logic [4:0]   egress_read_pointer;
  logic         consumed_valid;
  logic [2:0]   consumed_class;
  logic [8:0]   consumed_data;

  logic         scan_unused;

  // --------------------------------------------------------------------------
  // Clocks, resets and handshakes
  // --------------------------------------------------------------------------

  // PCLK passes the scan clock mux at the south edge
  psw_clock_mux u_pclk_mux (
    .functional_clk (pclk),
    .test_clk       (core_clk),
    .select_test    (scan_mode),
    .clk_out        (port_clk)
  );

  assign port_clear_done = ingress_clear_done && abort_done;

  port_reset u_reset (
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .port_clk              (port_clk),
    .rst_n                 (rst_n),
    .scan_mode             (scan_mode),
    .grant_idle            (grant_idle_q),
    .route_busy            (route_busy),
    .snapshot_loaded       (snapshot_loaded),
    .port_clear_done       (port_clear_done),
    .core_reset_n          (core_reset_n),
    .port_reset_n          (port_reset_n),
    .core_crossing_reset_n (core_crossing_reset_n),
    .port_crossing_reset_n (port_crossing_reset_n),
    .core_live             (core_live),
    .core_flush            (core_flush),
    .port_live             (port_live),
    .port_clearing         (port_clearing),
    .stat_up               (stat_up)
  );

  port_config u_config (
    .core_clk            (core_clk),
    .core_rst_n          (core_reset_n),
    .core_crossing_rst_n (core_crossing_reset_n),
    .cfg_tcvc_map        (cfg_tcvc_map),
    .cfg_completer_id    (cfg_completer_id),
    .port_clk            (port_clk),
    .port_crossing_rst_n (port_crossing_reset_n),
    .tcvc_map            (tcvc_map),
    .completer_id        (completer_id),
    .downstream          (downstream),
    .test_enable         (scan_en)
  );

  // --------------------------------------------------------------------------
  // Ingress
  // --------------------------------------------------------------------------

  port_rx_check u_rx_check (
    .clk              (port_clk),
    .rst_n            (port_reset_n),
    .rx_data          (rx_data),
    .rx_valid         (rx_valid),
    .rx_sop           (rx_sop),
    .rx_eop           (rx_eop),
    .rx_ready         (rx_ready),
    .accept           (accept),
    .cut              (cut),
    .tcvc_map         (tcvc_map),
    .downstream       (downstream),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_index       (beat_index),
    .beat_first       (beat_first),
    .beat_last        (beat_last),
    .beat_store       (beat_store),
    .beat_bad         (beat_bad),
    .tlp_class        (tlp_class),
    .tlp_lines        (tlp_lines),
    .tlp_last         (tlp_last),
    .tlp_data         (tlp_data),
    .tlp_release_data (tlp_release_data),
    .tlp_header_bad   (tlp_header_bad)
  );

  port_ingress_write u_ingress_write (
    .clk              (port_clk),
    .rst_n            (port_reset_n),
    .crossing_rst_n   (port_crossing_reset_n),
    .live             (port_live),
    .clearing         (port_clearing),
    .clear_done       (ingress_clear_done),
    .completer_id     (completer_id),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_index       (beat_index),
    .beat_first       (beat_first),
    .beat_last        (beat_last),
    .beat_store       (beat_store),
    .beat_bad         (beat_bad),
    .tlp_class        (tlp_class),
    .tlp_lines        (tlp_lines),
    .tlp_last         (tlp_last),
    .tlp_data         (tlp_data),
    .tlp_release_data (tlp_release_data),
    .tlp_header_bad   (tlp_header_bad),
    .accept           (accept),
    .cut              (cut),
    .desc_push        (desc_push),
    .desc_entry       (desc_entry),
    .desc_free        (desc_free),
    .release_empty    (release_empty),
    .release_entry    (release_head),
    .release_pop      (release_pop),
    .write_enable     (write_enable),
    .write_addr       (write_addr),
    .write_data       (write_data),
    .rx_fc_valid      (rx_fc_valid),
    .rx_fc_vc         (rx_fc_vc),
    .rx_fc_type       (rx_fc_type),
    .rx_fc_hdr        (rx_fc_hdr),
    .rx_fc_data       (rx_fc_data),
    .malformed_gray   (malformed_gray)
  );

  port_buffer u_buffer (
    .write_clk    (port_clk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .read_clk     (core_clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (bus_out_data)
  );

  // --------------------------------------------------------------------------
  // Queues, reads and line release
  // --------------------------------------------------------------------------

  port_desc_queue u_desc_queue (
    .port_clk            (port_clk),
    .port_crossing_rst_n (port_crossing_reset_n),
    .desc_push           (desc_push),
    .desc_entry          (desc_entry),
    .desc_free           (desc_free),
    .core_clk            (core_clk),
    .core_rst_n          (core_reset_n),
    .core_crossing_rst_n (core_crossing_reset_n),
    .live                (core_live),
    .flush               (core_flush),
    .route_busy          (route_busy),
    .route_req_valid     (route_req_valid),
    .route_req_fmt_type  (route_req_fmt_type),
    .route_req_tc        (route_req_tc),
    .route_req_addr      (route_req_addr),
    .route_req_id        (route_req_id),
    .route_req_requester (route_req_requester),
    .route_rsp_valid     (route_rsp_valid),
    .route_rsp_kind      (route_rsp_kind),
    .route_rsp_dest      (route_rsp_dest),
    .route_rsp_vc        (route_rsp_vc),
    .route_rsp_type0     (route_rsp_type0),
    .pop_valid           (pop_valid),
    .pop_queue           (pop_queue),
    .head_valid          (head_valid),
    .head_kind           (head_kind),
    .head_dest           (head_dest),
    .head_vc             (head_vc),
    .head_lines          (head_lines),
    .head_data           (head_data),
    .head_np             (head_np),
    .queue_first         (queue_first),
    .queue_start         (queue_start),
    .queue_lines         (queue_lines),
    .queue_data          (queue_data),
    .queue_last          (queue_last),
    .queue_vc            (queue_vc),
    .queue_type0         (queue_type0),
    .test_enable         (scan_en)
  );

  port_read u_read (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .crossing_rst_n   (core_crossing_reset_n),
    .live             (core_live),
    .grant_valid      (grant_valid),
    .grant_first      (grant_first),
    .grant_queue      (grant_queue),
    .grant_kind       (grant_kind),
    .grant_dest       (grant_dest),
    .grant_idle       (grant_idle),
    .idle             (grant_idle_q),
    .queue_first      (queue_first),
    .queue_start      (queue_start),
    .queue_lines      (queue_lines),
    .queue_data       (queue_data),
    .queue_last       (queue_last),
    .queue_vc         (queue_vc),
    .queue_type0      (queue_type0),
    .pop_valid        (pop_valid),
    .pop_queue        (pop_queue),
    .read_enable      (read_enable),
    .read_addr        (read_addr),
    .bus_out_valid    (bus_out_valid),
    .bus_out_sop      (bus_out_sop),
    .bus_out_eop      (bus_out_eop),
    .bus_out_last     (bus_out_last),
    .bus_out_dest     (bus_out_dest),
    .bus_out_cfg      (bus_out_cfg),
    .bus_out_type0    (bus_out_type0),
    .bus_out_vc       (bus_out_vc),
    .release_push     (release_push),
    .release_entry    (release_entry),
    .malformed_gray   (malformed_gray),
    .stat_malformed   (stat_malformed),
    .stat_drop        (stat_drop),
    .stat_ur          (stat_ur)
  );

  port_async_fifo #(
    .WIDTH     ($bits(release_t)),
    .ADDR_BITS (2)
  ) u_release_fifo (
    .write_clk   (core_clk),
    .write_rst_n (core_crossing_reset_n),
    .write_push  (release_push),
    .write_data  (release_entry),
    .write_free  (release_free_unused),
    .read_clk    (port_clk),
    .read_rst_n  (port_crossing_reset_n),
    .read_pop    (release_pop),
    .read_data   (release_head),
    .read_empty  (release_empty),
    .test_enable (scan_en)
  );

  // --------------------------------------------------------------------------
  // Credits and egress
  // --------------------------------------------------------------------------

  port_credit u_credit (
    .port_clk            (port_clk),
    .port_rst_n          (port_reset_n),
    .port_crossing_rst_n (port_crossing_reset_n),
    .tx_fc_valid         (tx_fc_valid),
    .tx_fc_vc            (tx_fc_vc),
    .tx_fc_type          (tx_fc_type),
    .tx_fc_hdr           (tx_fc_hdr),
    .tx_fc_data          (tx_fc_data),
    .consumed_valid      (consumed_valid),
    .consumed_class      (consumed_class),
    .consumed_data       (consumed_data),
    .core_clk            (core_clk),
    .core_crossing_rst_n (core_crossing_reset_n),
    .live                (core_live),
    .stat_up             (stat_up),
    .egress_read_pointer (egress_read_pointer),
    .snapshot_loaded     (snapshot_loaded),
    .credit_valid        (credit_valid),
    .credit_class        (credit_class),
    .credit_hdr          (credit_hdr),
    .credit_data         (credit_data),
    .credit_room         (credit_room),
    .test_enable         (scan_en)
  );

  port_egress u_egress (
    .core_clk            (core_clk),
    .core_rst_n          (core_reset_n),
    .core_crossing_rst_n (core_crossing_reset_n),
    .up                  (stat_up),
    .bus_in_valid        (bus_in_valid),
    .bus_in_sop          (bus_in_sop),
    .bus_in_eop          (bus_in_eop),
    .bus_in_last         (bus_in_last),
    .bus_in_type0        (bus_in_type0),
    .bus_in_vc           (bus_in_vc),
    .bus_in_data         (bus_in_data),
    .read_pointer        (egress_read_pointer),
    .port_clk            (port_clk),
    .port_rst_n          (port_reset_n),
    .port_crossing_rst_n (port_crossing_reset_n),
    .port_live           (port_live),
    .tx_data             (tx_data),
    .tx_valid            (tx_valid),
    .tx_sop              (tx_sop),
    .tx_eop              (tx_eop),
    .tx_abort            (tx_abort),
    .tx_ready            (tx_ready),
    .consumed_valid      (consumed_valid),
    .consumed_class      (consumed_class),
    .consumed_data       (consumed_data),
    .abort_done          (abort_done),
    .test_enable         (scan_en)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains are stitched in layout. The register gates take scan_en as their
  // test enable, so every flop shifts.
  assign scan_unused = scan_in[0] ^ scan_in[1];
  assign scan_out    = 2'b00;

endmodule
