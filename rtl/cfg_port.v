// ------------------------------------------------------------------
// cfg_port.v : register port and configuration crossing source
// ------------------------------------------------------------------
module cfg_port (
  input  wire        clk,
  input  wire        rst,
  input  wire        reg_req,
  input  wire        reg_write,
  input  wire [5:0]  reg_addr,
  input  wire [31:0] reg_wdata,
  output reg         reg_ack,
  output wire [31:0] reg_rdata,
  output reg  [51:0] bundle,
  output reg         bundle_req,
  input  wire        bundle_ack,
  input  wire        bundle_need,
  input  wire [2:0]  status_word,
  input  wire        status_req,
  output reg         status_ack
);

  localparam [5:0]  ADDR_CONTROL        = 6'h00;
  localparam [5:0]  ADDR_REGULARIZATION = 6'h01;
  localparam [5:0]  ADDR_ANCHORS        = 6'h02;
  localparam [5:0]  ADDR_TONES          = 6'h03;
  localparam [5:0]  ADDR_SYMBOLS        = 6'h04;
  localparam [5:0]  ADDR_OUTPUT_SHIFT   = 6'h05;
  localparam [5:0]  ADDR_STATUS         = 6'h08;
  localparam [5:0]  ADDR_ID             = 6'h0F;
  localparam [31:0] ID_VALUE            = 32'h43500001;

  reg        chan_enable;
  reg        sym_enable;
  reg        clear_errors;
  reg [23:0] regularization;
  reg [5:0]  anchors;
  reg [9:0]  tones;
  reg [3:0]  symbols;
  reg [4:0]  out_shift;
  reg [2:0]  status;

  // ==================================================================
  // Register access
  // ==================================================================

  wire access;
  wire write_access;
  wire read_access;

  assign access = reg_req & ~reg_ack;
  assign write_access = access & reg_write;
  assign read_access = access & ~reg_write;

  // Field bits first, then the clamp (0x40 to ANCHORS gives 2)
  wire [5:0] anchors_clamped;
  wire [9:0] tones_clamped;
  wire [3:0] symbols_clamped;

  assign anchors_clamped = (reg_wdata[5:0] < 6'd2) ? 6'd2 : ((reg_wdata[5:0] > 6'd36) ? 6'd36 : reg_wdata[5:0]);
  assign tones_clamped = (reg_wdata[9:0] == 10'd0) ? 10'd1 : ((reg_wdata[9:0] > 10'd864) ? 10'd864 : reg_wdata[9:0]);
  assign symbols_clamped = (reg_wdata[3:0] == 4'd0) ? 4'd1 : reg_wdata[3:0];

  always @(posedge clk) begin
    if (rst) begin
      chan_enable <= 1'b0;
      sym_enable <= 1'b0;
      clear_errors <= 1'b0;
      regularization <= 24'd0;
      anchors <= 6'd35;
      tones <= 10'd819;
      symbols <= 4'd14;
      out_shift <= 5'd0;
    end else if (write_access) begin
      case (reg_addr)
        ADDR_CONTROL: begin
          chan_enable <= reg_wdata[0];
          sym_enable <= reg_wdata[1];
          clear_errors <= reg_wdata[2];
        end
        ADDR_REGULARIZATION: begin
          regularization <= reg_wdata[23:0];
        end
        ADDR_ANCHORS: begin
          anchors <= anchors_clamped;
        end
        ADDR_TONES: begin
          tones <= tones_clamped;
        end
        ADDR_SYMBOLS: begin
          symbols <= symbols_clamped;
        end
        ADDR_OUTPUT_SHIFT: begin
          out_shift <= reg_wdata[4:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Read data
  reg [31:0] read_value;

  always @(*) begin
    case (reg_addr)
      ADDR_CONTROL:        read_value = {29'd0, clear_errors, sym_enable, chan_enable};
      ADDR_REGULARIZATION: read_value = {8'd0, regularization};
      ADDR_ANCHORS:        read_value = {26'd0, anchors};
      ADDR_TONES:          read_value = {22'd0, tones};
      ADDR_SYMBOLS:        read_value = {28'd0, symbols};
      ADDR_OUTPUT_SHIFT:   read_value = {27'd0, out_shift};
      ADDR_STATUS:         read_value = {29'd0, status};
      ADDR_ID:             read_value = ID_VALUE;
      default:             read_value = 32'd0;
    endcase
  end

  // Only the ID word reaches bits 31 to 24, so a flag of an ID read is
  // registered for them. Registers for the set bits of ID_VALUE would be
  // equal, and synthesis would merge them.
  reg [23:0] rdata_low;
  reg        rdata_id;

  always @(posedge clk) begin
    if (rst) begin
      reg_ack <= 1'b0;
      rdata_low <= 24'd0;
      rdata_id <= 1'b0;
    end else begin
      reg_ack <= access;
      rdata_low <= read_access ? read_value[23:0] : 24'd0;
      rdata_id <= read_access && (reg_addr == ADDR_ID);
    end
  end

  assign reg_rdata = {rdata_id ? ID_VALUE[31:24] : 8'd0, rdata_low};

  // ==================================================================
  // Bundle crossing source
  // ==================================================================

  wire [51:0] settings;

  assign settings = {clear_errors, sym_enable, chan_enable, out_shift, symbols, tones, anchors, regularization};

  wire bundle_ack_sync;
  wire bundle_need_sync;

  sync_2ff bundle_ack_sync_stage (
    .clk (clk),
    .d   (bundle_ack),
    .q   (bundle_ack_sync)
  );

  sync_2ff bundle_need_sync_stage (
    .clk (clk),
    .d   (bundle_need),
    .q   (bundle_need_sync)
  );

  // Send on a change, on the core's request, or after a reset
  reg  bundle_resend;
  wire bundle_idle;
  wire bundle_load;

  assign bundle_idle = ~bundle_req & ~bundle_ack_sync;
  assign bundle_load = ~rst & bundle_idle & (bundle_resend | bundle_need_sync | (settings != bundle));

  always @(posedge clk) begin
    if (rst) begin
      bundle_req <= 1'b0;
      bundle_resend <= 1'b1;
    end else if (bundle_load) begin
      bundle_req <= 1'b1;
      bundle_resend <= 1'b0;
    end else if (bundle_req & bundle_ack_sync) begin
      bundle_req <= 1'b0;
    end
  end

  // The crossing register has no reset, so a cfg reset never changes
  // it while the core may still sample it.
  always @(posedge clk) begin
    if (bundle_load) begin
      bundle <= settings;
    end
  end

  // ==================================================================
  // Status crossing sink
  // ==================================================================

  wire status_req_sync;
  wire status_capture;

  sync_2ff status_req_sync_stage (
    .clk (clk),
    .d   (status_req),
    .q   (status_req_sync)
  );

  assign status_capture = status_req_sync & ~status_ack;

  // The word is taken at every edge at which the request is seen high.
  // A core reset can merge two requests into one that this side sees,
  // and the word of the later one must still arrive.

  always @(posedge clk) begin
    if (rst) begin
      status <= 3'd0;
      status_ack <= 1'b0;
    end else begin
      if (status_req_sync) begin
        status <= status_word;
      end
      if (status_capture) begin
        status_ack <= 1'b1;
      end else if (!status_req_sync) begin
        status_ack <= 1'b0;
      end
    end
  end

endmodule
