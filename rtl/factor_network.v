// ------------------------------------------------------------------
// factor_network.v : factor banks and their write and read network
// ------------------------------------------------------------------
module factor_network (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         wr_en,
  input  wire [1:0]   wr_bank,
  input  wire [7:0]   wr_addr,
  input  wire [127:0] wr_data,
  output reg          phase,
  input  wire         f_rd_en,
  input  wire         f_rd_pair,
  input  wire [7:0]   f_rd_addr_even,
  input  wire [7:0]   f_rd_addr_odd,
  output wire [127:0] f_rd_even,
  output wire [127:0] f_rd_odd,
  input  wire         b_rd_en,
  input  wire         b_rd_pair,
  input  wire [7:0]   b_rd_addr_even,
  input  wire [7:0]   b_rd_addr_odd,
  output wire [127:0] b_rd_even,
  output wire [127:0] b_rd_odd
);

  // Lane F owns phase 0 and lane B phase 1
  always @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  wire       lane_rd_en;
  wire       lane_rd_pair;
  wire [7:0] lane_addr_even;
  wire [7:0] lane_addr_odd;

  assign lane_rd_en = phase ? b_rd_en : f_rd_en;
  assign lane_rd_pair = phase ? b_rd_pair : f_rd_pair;
  assign lane_addr_even = phase ? b_rd_addr_even : f_rd_addr_even;
  assign lane_addr_odd = phase ? b_rd_addr_odd : f_rd_addr_odd;

  // ==================================================================
  // Banks FB0 to FB3
  // ==================================================================

  wire [511:0] bank_rdata;

  genvar n;
  generate
    for (n = 0; n < 4; n = n + 1) begin : bank
      localparam [1:0] INDEX  = n;
      localparam [0:0] PARITY = INDEX[0];

      wire       write_hit;
      wire       read_hit;
      wire [7:0] read_addr;

      assign write_hit = wr_en & (wr_bank == INDEX);
      assign read_hit = lane_rd_en & (lane_rd_pair == INDEX[1]);
      assign read_addr = PARITY ? lane_addr_odd : lane_addr_even;

      // Input registers beside the macro, writes first
      reg       enable;
      reg       write;
      reg [7:0] addr;

      always @(posedge clk) begin
        if (rst) begin
          enable <= 1'b0;
          write <= 1'b0;
          addr <= 8'd0;
        end else begin
          enable <= write_hit | read_hit;
          write <= write_hit;
          addr <= write_hit ? wr_addr : read_addr;
        end
      end

      // Write data is clocked only for writes
      wire          wdata_clk;
      reg   [127:0] wdata;

      clock_gate wdata_gate (
        .clk         (clk),
        .enable      (write_hit | rst),
        .test_enable (scan_en),
        .gated_clk   (wdata_clk)
      );

      always @(posedge wdata_clk) begin
        if (rst) begin
          wdata <= 128'd0;
        end else begin
          wdata <= wr_data;
        end
      end

      sram_256x128 macro (
        .clk    (clk),
        .enable (enable),
        .write  (write),
        .addr   (addr),
        .wdata  (wdata),
        .rdata  (bank_rdata[128*n+127:128*n])
      );
    end
  endgenerate

  // ==================================================================
  // Read data to the lanes
  // ==================================================================

  // The select is loaded with the request and holds until the lane's
  // next issue slot, two cycles on, when its data is on the bus.
  reg f_select;
  reg b_select;

  always @(posedge clk) begin
    if (rst) begin
      f_select <= 1'b0;
      b_select <= 1'b0;
    end else begin
      if (~phase & f_rd_en) begin
        f_select <= f_rd_pair;
      end
      if (phase & b_rd_en) begin
        b_select <= b_rd_pair;
      end
    end
  end

  assign f_rd_even = f_select ? bank_rdata[383:256] : bank_rdata[127:0];
  assign f_rd_odd = f_select ? bank_rdata[511:384] : bank_rdata[255:128];
  assign b_rd_even = b_select ? bank_rdata[383:256] : bank_rdata[127:0];
  assign b_rd_odd = b_select ? bank_rdata[511:384] : bank_rdata[255:128];

endmodule
