// ------------------------------------------------------------------
// channel_ingest.v : channel stream framing and channel bank ports
// ------------------------------------------------------------------
module channel_ingest (
  input  wire        clk,
  input  wire        rst,
  // channel stream
  input  wire        chan_valid,
  input  wire        chan_first,
  input  wire [1:0]  chan_slot,
  input  wire [95:0] chan_data,
  output wire        chan_accept_ready,
  input  wire        chan_port_ready,
  input  wire [23:0] cfg_regularization,
  input  wire [5:0]  cfg_anchors,
  input  wire        cfg_chan_enable,
  output reg         chan_frame_error,
  // full pair offered to the Gram array
  output wire        pair_ready,
  output wire        pair_index,
  output wire        pair_two,
  output wire [23:0] pair_regularization,
  output wire [5:0]  pair_anchors,
  output wire [1:0]  pair_slot,
  output wire [5:0]  pair_base,
  input  wire        pair_release,
  input  wire        read_enable,
  input  wire [1:0]  read_bank,
  input  wire [7:0]  read_address,
  // channel bank inputs
  output wire [3:0]  bank_enable,
  output wire [3:0]  bank_write,
  output wire [31:0] bank_address,
  output wire [63:0] bank_wdata
);

  // ==================================================================
  // Framing
  // ==================================================================

  reg        slot_active;
  reg [23:0] slot_regularization;
  reg [5:0]  slot_anchors;
  reg [1:0]  slot_number;
  reg [5:0]  fill_anchor;
  reg [6:0]  fill_beat;
  reg        fill_pair;
  reg        fill_bank;
  reg        second_pending;
  reg        beat_pause;
  reg [47:0] upper_half;
  reg [1:0]  pair_full;
  reg        read_pointer;

  wire transfer;
  wire slot_start;
  wire first_dropped;
  wire accepted;
  wire frame_error;
  wire anchor_complete;
  wire last_anchor;
  wire handover;

  assign transfer = chan_valid & chan_port_ready;
  assign slot_start = transfer & chan_first & cfg_chan_enable;
  assign first_dropped = transfer & chan_first & ~cfg_chan_enable;
  assign accepted = slot_start | (transfer & ~chan_first & slot_active);
  assign frame_error = transfer & (chan_first ? slot_active : ~slot_active);

  // A dropped beat pauses the stream as well, so beats are taken one
  // every second cycle at most.
  assign chan_accept_ready = ~beat_pause & ~pair_full[fill_pair] & (slot_active | cfg_chan_enable);

  assign anchor_complete = second_pending & (fill_beat == 7'd127);
  assign last_anchor = (fill_anchor == slot_anchors - 6'd1);
  assign handover = anchor_complete & (last_anchor | fill_bank);

  // A chan_first in mid-slot restarts the fill at the first bank of the
  // same pair, so the pair never holds anchors of two slots. With
  // CHAN_ENABLE at 0 it only ends the slot, and the pair is refilled
  // from its first bank by the next slot start.
  always @(posedge clk) begin
    if (rst) begin
      slot_active <= 1'b0;
      fill_anchor <= 6'd0;
      fill_beat <= 7'd0;
      fill_pair <= 1'b0;
      fill_bank <= 1'b0;
      second_pending <= 1'b0;
      beat_pause <= 1'b0;
      chan_frame_error <= 1'b0;
    end else begin
      second_pending <= accepted;
      beat_pause <= transfer;
      chan_frame_error <= frame_error;

      if (slot_start) begin
        slot_active <= 1'b1;
        fill_anchor <= 6'd0;
        fill_beat <= 7'd0;
        fill_bank <= 1'b0;
      end else if (first_dropped) begin
        slot_active <= 1'b0;
      end else if (second_pending) begin
        fill_beat <= fill_beat + 7'd1;
        if (anchor_complete) begin
          fill_anchor <= fill_anchor + 6'd1;
          if (handover) begin
            fill_pair <= ~fill_pair;
            fill_bank <= 1'b0;
          end else begin
            fill_bank <= 1'b1;
          end
          if (last_anchor) begin
            slot_active <= 1'b0;
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (slot_start) begin
      slot_regularization <= cfg_regularization;
      slot_anchors <= cfg_anchors;
      slot_number <= chan_slot;
    end
  end

  always @(posedge clk) begin
    if (accepted) begin
      upper_half <= chan_data[95:48];
    end
  end

  // ==================================================================
  // Pair ownership
  // ==================================================================

  reg [23:0] meta_regularization [0:1];
  reg [5:0]  meta_anchors [0:1];
  reg [1:0]  meta_slot [0:1];
  reg [5:0]  meta_base [0:1];
  reg [1:0]  meta_two;

  always @(posedge clk) begin
    if (rst) begin
      pair_full <= 2'b00;
      read_pointer <= 1'b0;
    end else begin
      if (handover) begin
        pair_full[fill_pair] <= 1'b1;
      end
      if (pair_release) begin
        pair_full[read_pointer] <= 1'b0;
        read_pointer <= ~read_pointer;
      end
    end
  end

  // Each pair's fields are written by pair index, not by a computed
  // part-select, which one synthesis front end reads differently.
  always @(posedge clk) begin
    if (handover & ~fill_pair) begin
      meta_regularization[0] <= slot_regularization;
      meta_anchors[0] <= slot_anchors;
      meta_slot[0] <= slot_number;
      meta_base[0] <= fill_anchor - {5'd0, fill_bank};
      meta_two[0] <= fill_bank;
    end
    if (handover & fill_pair) begin
      meta_regularization[1] <= slot_regularization;
      meta_anchors[1] <= slot_anchors;
      meta_slot[1] <= slot_number;
      meta_base[1] <= fill_anchor - {5'd0, fill_bank};
      meta_two[1] <= fill_bank;
    end
  end

  assign pair_ready = pair_full[read_pointer];
  assign pair_index = read_pointer;
  assign pair_two = meta_two[read_pointer];
  assign pair_regularization = read_pointer ? meta_regularization[1] : meta_regularization[0];
  assign pair_anchors = read_pointer ? meta_anchors[1] : meta_anchors[0];
  assign pair_slot = read_pointer ? meta_slot[1] : meta_slot[0];
  assign pair_base = read_pointer ? meta_base[1] : meta_base[0];

  // ==================================================================
  // Bank input registers
  // ==================================================================

  // Ingest writes only the filling pair and the Gram array reads only a
  // full pair, so the two never meet on one bank.
  wire       ingest_write;
  wire [1:0] ingest_bank;
  wire [7:0] ingest_address;

  assign ingest_write = accepted | second_pending;
  assign ingest_bank = {fill_pair, fill_bank & ~slot_start};
  assign ingest_address = second_pending ? {fill_beat, 1'b1} : {fill_beat & {7{~slot_start}}, 1'b0};

  reg [3:0]  enable_q;
  reg [1:0]  write_q;
  reg [15:0] address_q;
  reg [47:0] wdata_q;

  integer bank;
  integer pair;

  always @(posedge clk) begin
    if (rst) begin
      enable_q <= 4'd0;
      write_q <= 2'd0;
    end else begin
      for (bank = 0; bank < 4; bank = bank + 1) begin
        enable_q[bank] <= (ingest_write & (ingest_bank == bank)) | (read_enable & (read_bank == bank));
      end
      for (pair = 0; pair < 2; pair = pair + 1) begin
        write_q[pair] <= ingest_write & (fill_pair == pair);
      end
    end
  end

  always @(posedge clk) begin
    for (pair = 0; pair < 2; pair = pair + 1) begin
      address_q[8*pair +: 8] <= (ingest_write & (fill_pair == pair)) ? ingest_address : read_address;
    end
    wdata_q <= second_pending ? upper_half : chan_data[47:0];
  end

  assign bank_enable = enable_q;
  assign bank_write = {write_q[1], write_q[1], write_q[0], write_q[0]};
  assign bank_address = {address_q[15:8], address_q[15:8], address_q[7:0], address_q[7:0]};
  assign bank_wdata = {16'd0, wdata_q};

endmodule
