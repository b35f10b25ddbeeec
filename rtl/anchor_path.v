// ------------------------------------------------------------------
// anchor_path.v : channel stream to factor bank writes
// ------------------------------------------------------------------
module anchor_path #(
  parameter GRAM_ELEMENTS = 2
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  // channel stream
  input  wire         chan_valid,
  input  wire         chan_first,
  input  wire [1:0]   chan_slot,
  input  wire [95:0]  chan_data,
  output wire         chan_accept_ready,
  input  wire         chan_port_ready,
  input  wire [23:0]  cfg_regularization,
  input  wire [5:0]   cfg_anchors,
  input  wire         cfg_chan_enable,
  output wire         chan_frame_error,
  // factor pair ownership
  input  wire         write_grant,
  input  wire         write_pair,
  output wire         write_take,
  output wire         write_done,
  output wire [1:0]   write_slot,
  output wire [5:0]   write_anchors,
  // factor bank writes
  output wire         wr_en,
  output wire [1:0]   wr_bank,
  output wire [7:0]   wr_addr,
  output wire [127:0] wr_data
);

  // ==================================================================
  // Channel ingest
  // ==================================================================

  wire        pair_ready;
  wire        pair_index;
  wire        pair_two;
  wire [23:0] pair_regularization;
  wire [5:0]  pair_anchors;
  wire [1:0]  pair_slot;
  wire [5:0]  pair_base;
  wire        pair_release;
  wire        read_enable;
  wire [1:0]  read_bank;
  wire [7:0]  read_address;
  wire [3:0]  bank_enable;
  wire [3:0]  bank_write;
  wire [31:0] bank_address;
  wire [63:0] bank_wdata;
  wire [255:0] bank_data;

  channel_ingest ingest (
    .clk                 (clk),
    .rst                 (rst),
    .chan_valid          (chan_valid),
    .chan_first          (chan_first),
    .chan_slot           (chan_slot),
    .chan_data           (chan_data),
    .chan_accept_ready   (chan_accept_ready),
    .chan_port_ready     (chan_port_ready),
    .cfg_regularization  (cfg_regularization),
    .cfg_anchors         (cfg_anchors),
    .cfg_chan_enable     (cfg_chan_enable),
    .chan_frame_error    (chan_frame_error),
    .pair_ready          (pair_ready),
    .pair_index          (pair_index),
    .pair_two            (pair_two),
    .pair_regularization (pair_regularization),
    .pair_anchors        (pair_anchors),
    .pair_slot           (pair_slot),
    .pair_base           (pair_base),
    .pair_release        (pair_release),
    .read_enable         (read_enable),
    .read_bank           (read_bank),
    .read_address        (read_address),
    .bank_enable         (bank_enable),
    .bank_write          (bank_write),
    .bank_address        (bank_address),
    .bank_wdata          (bank_wdata)
  );

  // ==================================================================
  // Channel banks
  // ==================================================================

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : channel_bank
      sram_256x64 bank (
        .clk    (clk),
        .enable (bank_enable[b]),
        .write  (bank_write[b]),
        .addr   (bank_address[8*b+7:8*b]),
        .wdata  (bank_wdata),
        .rdata  (bank_data[64*b+63:64*b])
      );
    end
  endgenerate

  // ==================================================================
  // Gram array
  // ==================================================================

  wire                        factor_ready;
  wire                        extract_start;
  wire                        extract_valid;
  wire [4:0]                  extract_entry;
  wire [64*GRAM_ELEMENTS-1:0] extract_data;
  wire [3:0]                  result_exponent;
  wire [1:0]                  result_slot;
  wire [5:0]                  result_anchors;
  wire [5:0]                  result_index;

  gram_array #(
    .GRAM_ELEMENTS (GRAM_ELEMENTS)
  ) gram (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .pair_ready          (pair_ready),
    .pair_index          (pair_index),
    .pair_two            (pair_two),
    .pair_regularization (pair_regularization),
    .pair_anchors        (pair_anchors),
    .pair_slot           (pair_slot),
    .pair_base           (pair_base),
    .pair_release        (pair_release),
    .read_enable         (read_enable),
    .read_bank           (read_bank),
    .read_address        (read_address),
    .bank_data           (bank_data),
    .factor_ready        (factor_ready),
    .extract_start       (extract_start),
    .extract_valid       (extract_valid),
    .extract_entry       (extract_entry),
    .extract_data        (extract_data),
    .result_exponent     (result_exponent),
    .result_slot         (result_slot),
    .result_anchors      (result_anchors),
    .result_index        (result_index)
  );

  // ==================================================================
  // Factor pipeline
  // ==================================================================

  factor_pipeline #(
    .GRAM_ELEMENTS (GRAM_ELEMENTS)
  ) factor (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .extract_start   (extract_start),
    .extract_valid   (extract_valid),
    .extract_entry   (extract_entry),
    .extract_data    (extract_data),
    .result_exponent (result_exponent),
    .result_slot     (result_slot),
    .result_anchors  (result_anchors),
    .result_index    (result_index),
    .factor_ready    (factor_ready),
    .write_grant     (write_grant),
    .write_pair      (write_pair),
    .write_take      (write_take),
    .write_done      (write_done),
    .write_slot      (write_slot),
    .write_anchors   (write_anchors),
    .wr_en           (wr_en),
    .wr_bank         (wr_bank),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data)
  );

endmodule
