// ------------------------------------------------------------------
// cfg_receiver.v : core side of the configuration and status crossing
// ------------------------------------------------------------------
module cfg_receiver (
  input  wire        clk,
  input  wire        rst,
  input  wire [51:0] bundle,
  input  wire        bundle_req,
  output reg         bundle_ack,
  output reg         bundle_need,
  output reg  [2:0]  status_word,
  output reg         status_req,
  input  wire        status_ack,
  input  wire        chan_frame_error,
  input  wire        sym_frame_error,
  input  wire        slot_discard,
  output wire [23:0] cfg_regularization,
  output wire [5:0]  cfg_anchors,
  output wire [9:0]  cfg_tones,
  output wire [3:0]  cfg_symbols,
  output wire [4:0]  cfg_out_shift,
  output wire        cfg_chan_enable,
  output wire        cfg_sym_enable,
  output reg         cfg_valid
);

  // ==================================================================
  // Bundle crossing sink
  // ==================================================================

  wire bundle_req_sync;

  sync_2ff bundle_req_sync_stage (
    .clk (clk),
    .d   (bundle_req),
    .q   (bundle_req_sync)
  );

  // A request that is already high when the core leaves reset may hold
  // a bundle loaded before a write made during the reset. It is
  // acknowledged but not used, and only a request that rises after the
  // core has seen it low makes the copy valid.
  reg  armed;
  wire capture;
  wire take;

  assign capture = bundle_req_sync & ~bundle_ack;
  assign take = capture & armed;

  always @(posedge clk) begin
    if (rst) begin
      bundle_ack <= 1'b0;
      armed <= 1'b0;
    end else begin
      if (capture) begin
        bundle_ack <= 1'b1;
      end else if (!bundle_req_sync) begin
        bundle_ack <= 1'b0;
      end
      if (!bundle_req_sync) begin
        armed <= 1'b1;
      end
    end
  end

  // Core copy
  reg [51:0] settings;

  always @(posedge clk) begin
    if (rst) begin
      settings <= 52'd0;
      cfg_valid <= 1'b0;
      bundle_need <= 1'b1;
    end else if (take) begin
      settings <= bundle;
      cfg_valid <= 1'b1;
      bundle_need <= 1'b0;
    end
  end

  wire cfg_clear_errors;

  assign cfg_regularization = settings[23:0];
  assign cfg_anchors = settings[29:24];
  assign cfg_tones = settings[39:30];
  assign cfg_symbols = settings[43:40];
  assign cfg_out_shift = settings[48:44];
  assign cfg_chan_enable = settings[49];
  assign cfg_sym_enable = settings[50];
  assign cfg_clear_errors = settings[51];

  // ==================================================================
  // Sticky error flags
  // ==================================================================

  reg [2:0] flags;

  always @(posedge clk) begin
    if (rst | cfg_clear_errors) begin
      flags <= 3'd0;
    end else begin
      flags <= flags | {slot_discard, sym_frame_error, chan_frame_error};
    end
  end

  // ==================================================================
  // Status crossing source
  // ==================================================================

  wire status_ack_sync;

  sync_2ff status_ack_sync_stage (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  // A new round starts whenever the handshake is idle, whether or not
  // the flags have changed. A core reset can leave a request of any
  // length in the cfg side's synchronizer, and its acknowledge can then
  // complete a later round before the cfg side has taken that round's
  // word. Each later round sends the flags again, so the cfg side holds
  // them within one more round.
  wire status_idle;
  wire status_load;

  assign status_idle = ~status_req & ~status_ack_sync;
  assign status_load = ~rst & status_idle;

  always @(posedge clk) begin
    if (rst) begin
      status_req <= 1'b0;
    end else if (status_load) begin
      status_req <= 1'b1;
    end else if (status_req & status_ack_sync) begin
      status_req <= 1'b0;
    end
  end

  // No reset, for the same reason as the bundle register
  always @(posedge clk) begin
    if (status_load) begin
      status_word <= flags;
    end
  end

endmodule
