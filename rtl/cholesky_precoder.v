// ------------------------------------------------------------------
// cholesky_precoder.v : top level of the Cholesky precoder
// ------------------------------------------------------------------
module cholesky_precoder (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        cfg_clk,
  input  wire        cfg_rst_n,
  input  wire        chan_valid,
  input  wire        chan_first,
  input  wire [1:0]  chan_slot,
  input  wire [95:0] chan_data,
  output wire        chan_ready,
  input  wire        sym_in_valid,
  input  wire        sym_in_first,
  input  wire [1:0]  sym_in_slot,
  input  wire [63:0] sym_in_data,
  output wire        sym_in_ready,
  output wire        sym_out_valid,
  output wire        sym_out_first,
  output wire [63:0] sym_out_data,
  input  wire        sym_out_ready,
  input  wire        reg_req,
  input  wire        reg_write,
  input  wire [5:0]  reg_addr,
  input  wire [31:0] reg_wdata,
  output wire        reg_ack,
  output wire [31:0] reg_rdata,
  input  wire        scan_en,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = 8'd0;

  // ==================================================================
  // Resets
  // ==================================================================

  wire core_rst_n_sync;
  wire cfg_rst_n_sync;
  wire core_rst;
  wire cfg_rst;

  reset_sync core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_n_sync)
  );

  reset_sync cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .rst_n_out (cfg_rst_n_sync)
  );

  assign core_rst = ~core_rst_n_sync;
  assign cfg_rst = ~cfg_rst_n_sync;

  // ==================================================================
  // Configuration
  // ==================================================================

  wire        reg_ack_int;
  wire [51:0] bundle;
  wire        bundle_req;
  wire        bundle_ack;
  wire        bundle_need;
  wire [2:0]  status_word;
  wire        status_req;
  wire        status_ack;

  cfg_port port (
    .clk         (cfg_clk),
    .rst         (cfg_rst),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack_int),
    .reg_rdata   (reg_rdata),
    .bundle      (bundle),
    .bundle_req  (bundle_req),
    .bundle_ack  (bundle_ack),
    .bundle_need (bundle_need),
    .status_word (status_word),
    .status_req  (status_req),
    .status_ack  (status_ack)
  );

  // The reset pin gates reg_ack directly, so that it falls within 100 ps
  // of the pin. reg_ack_int is cleared at the first edge in reset.
  assign reg_ack = reg_ack_int & cfg_rst_n;

  wire [23:0] cfg_regularization;
  wire [5:0]  cfg_anchors;
  wire [9:0]  cfg_tones;
  wire [3:0]  cfg_symbols;
  wire [4:0]  cfg_out_shift;
  wire        cfg_chan_enable;
  wire        cfg_sym_enable;
  wire        cfg_valid;
  wire        chan_frame_error;
  wire        sym_frame_error;
  wire        slot_discard;

  cfg_receiver receiver (
    .clk                (core_clk),
    .rst                (core_rst),
    .bundle             (bundle),
    .bundle_req         (bundle_req),
    .bundle_ack         (bundle_ack),
    .bundle_need        (bundle_need),
    .status_word        (status_word),
    .status_req         (status_req),
    .status_ack         (status_ack),
    .chan_frame_error   (chan_frame_error),
    .sym_frame_error    (sym_frame_error),
    .slot_discard       (slot_discard),
    .cfg_regularization (cfg_regularization),
    .cfg_anchors        (cfg_anchors),
    .cfg_tones          (cfg_tones),
    .cfg_symbols        (cfg_symbols),
    .cfg_out_shift      (cfg_out_shift),
    .cfg_chan_enable    (cfg_chan_enable),
    .cfg_sym_enable     (cfg_sym_enable),
    .cfg_valid          (cfg_valid)
  );

  // ==================================================================
  // Stream handshakes
  // ==================================================================

  wire chan_accept_ready;
  wire sym_in_accept_ready;
  wire sym_out_valid_int;
  wire chan_port_ready;
  wire sym_in_port_ready;

  assign chan_port_ready = chan_accept_ready & cfg_valid & core_rst_n_sync;
  assign sym_in_port_ready = sym_in_accept_ready & cfg_valid & core_rst_n_sync;

  // The reset pin gates the ports directly, so that they fall within
  // 100 ps of it. The synchronizer output would add its clear-to-output
  // and its fanout, and cfg_valid and sym_out_valid_int are cleared at
  // the first edge in reset.
  assign chan_ready = chan_accept_ready & cfg_valid & core_rst_n;
  assign sym_in_ready = sym_in_accept_ready & cfg_valid & core_rst_n;
  assign sym_out_valid = sym_out_valid_int & core_rst_n;

  // ==================================================================
  // Factor pairs
  // ==================================================================

  wire       write_grant;
  wire       write_pair;
  wire       write_take;
  wire       write_done;
  wire [1:0] write_slot;
  wire [5:0] write_anchors;
  wire       set_valid;
  wire       set_pair;
  wire [1:0] set_slot;
  wire [5:0] set_anchors;
  wire       set_accept;
  wire       set_drop;
  wire       release_valid;
  wire       release_pair;

  slot_control slots (
    .clk           (core_clk),
    .rst           (core_rst),
    .write_grant   (write_grant),
    .write_pair    (write_pair),
    .write_take    (write_take),
    .write_done    (write_done),
    .write_slot    (write_slot),
    .write_anchors (write_anchors),
    .set_valid     (set_valid),
    .set_pair      (set_pair),
    .set_slot      (set_slot),
    .set_anchors   (set_anchors),
    .set_accept    (set_accept),
    .set_drop      (set_drop),
    .release_valid (release_valid),
    .release_pair  (release_pair)
  );

  wire         wr_en;
  wire [1:0]   wr_bank;
  wire [7:0]   wr_addr;
  wire [127:0] wr_data;
  wire         phase;
  wire         f_rd_en;
  wire         f_rd_pair;
  wire [7:0]   f_rd_addr_even;
  wire [7:0]   f_rd_addr_odd;
  wire [127:0] f_rd_even;
  wire [127:0] f_rd_odd;
  wire         b_rd_en;
  wire         b_rd_pair;
  wire [7:0]   b_rd_addr_even;
  wire [7:0]   b_rd_addr_odd;
  wire [127:0] b_rd_even;
  wire [127:0] b_rd_odd;

  factor_network factors (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .wr_en          (wr_en),
    .wr_bank        (wr_bank),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .phase          (phase),
    .f_rd_en        (f_rd_en),
    .f_rd_pair      (f_rd_pair),
    .f_rd_addr_even (f_rd_addr_even),
    .f_rd_addr_odd  (f_rd_addr_odd),
    .f_rd_even      (f_rd_even),
    .f_rd_odd       (f_rd_odd),
    .b_rd_en        (b_rd_en),
    .b_rd_pair      (b_rd_pair),
    .b_rd_addr_even (b_rd_addr_even),
    .b_rd_addr_odd  (b_rd_addr_odd),
    .b_rd_even      (b_rd_even),
    .b_rd_odd       (b_rd_odd)
  );

  // ==================================================================
  // Anchor path
  // ==================================================================

  anchor_path anchors (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .chan_valid         (chan_valid),
    .chan_first         (chan_first),
    .chan_slot          (chan_slot),
    .chan_data          (chan_data),
    .chan_accept_ready  (chan_accept_ready),
    .chan_port_ready    (chan_port_ready),
    .cfg_regularization (cfg_regularization),
    .cfg_anchors        (cfg_anchors),
    .cfg_chan_enable    (cfg_chan_enable),
    .chan_frame_error   (chan_frame_error),
    .write_grant        (write_grant),
    .write_pair         (write_pair),
    .write_take         (write_take),
    .write_done         (write_done),
    .write_slot         (write_slot),
    .write_anchors      (write_anchors),
    .wr_en              (wr_en),
    .wr_bank            (wr_bank),
    .wr_addr            (wr_addr),
    .wr_data            (wr_data)
  );

  // ==================================================================
  // Symbol path
  // ==================================================================

  symbol_path symbols (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .sym_in_valid        (sym_in_valid),
    .sym_in_first        (sym_in_first),
    .sym_in_slot         (sym_in_slot),
    .sym_in_data         (sym_in_data),
    .sym_in_accept_ready (sym_in_accept_ready),
    .sym_in_port_ready   (sym_in_port_ready),
    .sym_out_valid_int   (sym_out_valid_int),
    .sym_out_first       (sym_out_first),
    .sym_out_data        (sym_out_data),
    .sym_out_ready       (sym_out_ready),
    .cfg_tones           (cfg_tones),
    .cfg_symbols         (cfg_symbols),
    .cfg_out_shift       (cfg_out_shift),
    .cfg_sym_enable      (cfg_sym_enable),
    .sym_frame_error     (sym_frame_error),
    .slot_discard        (slot_discard),
    .set_valid           (set_valid),
    .set_pair            (set_pair),
    .set_slot            (set_slot),
    .set_anchors         (set_anchors),
    .set_accept          (set_accept),
    .set_drop            (set_drop),
    .release_valid       (release_valid),
    .release_pair        (release_pair),
    .phase               (phase),
    .f_rd_en             (f_rd_en),
    .f_rd_pair           (f_rd_pair),
    .f_rd_addr_even      (f_rd_addr_even),
    .f_rd_addr_odd       (f_rd_addr_odd),
    .f_rd_even           (f_rd_even),
    .f_rd_odd            (f_rd_odd),
    .b_rd_en             (b_rd_en),
    .b_rd_pair           (b_rd_pair),
    .b_rd_addr_even      (b_rd_addr_even),
    .b_rd_addr_odd       (b_rd_addr_odd),
    .b_rd_even           (b_rd_even),
    .b_rd_odd            (b_rd_odd)
  );

endmodule
