// ------------------------------------------------------------------
// scan_flush_tb.v : pattern shift through every scan chain
// ------------------------------------------------------------------
`timescale 1ns/1ps

module scan_flush_tb;

  localparam real    PERIOD     = 10.0;
  localparam integer CHAINS     = 8;
  localparam integer MAX_CYCLES = 8192;
  localparam integer TAIL       = 96;

  // ------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------
  // In shift mode both clock ports carry the tester's clock.
  reg         shift_clk;
  reg         core_rst_n;
  reg         cfg_rst_n;
  reg         scan_en;
  reg  [7:0]  scan_in;
  wire [7:0]  scan_out;
  wire        chan_ready;
  wire        sym_in_ready;
  wire        sym_out_valid;
  wire        sym_out_first;
  wire [63:0] sym_out_data;
  wire        reg_ack;
  wire [31:0] reg_rdata;

  cholesky_precoder dut (
    .core_clk      (shift_clk),
    .core_rst_n    (core_rst_n),
    .cfg_clk       (shift_clk),
    .cfg_rst_n     (cfg_rst_n),
    .chan_valid    (1'b0),
    .chan_first    (1'b0),
    .chan_slot     (2'd0),
    .chan_data     (96'd0),
    .chan_ready    (chan_ready),
    .sym_in_valid  (1'b0),
    .sym_in_first  (1'b0),
    .sym_in_slot   (2'd0),
    .sym_in_data   (64'd0),
    .sym_in_ready  (sym_in_ready),
    .sym_out_valid (sym_out_valid),
    .sym_out_first (sym_out_first),
    .sym_out_data  (sym_out_data),
    .sym_out_ready (1'b0),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (6'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    shift_clk = 1'b0;
    forever #(PERIOD / 2.0) shift_clk = ~shift_clk;
  end

  // ------------------------------------------------------------------
  // Chains
  // ------------------------------------------------------------------
  // Length and inversion of each chain come from the netlist trace as
  // +length0=N +parity0=P and so on.
  integer chain_length [0:CHAINS-1];
  integer chain_parity [0:CHAINS-1];
  integer longest;
  integer cycles;

  reg [MAX_CYCLES-1:0] pattern  [0:CHAINS-1];
  reg [MAX_CYCLES-1:0] observed [0:CHAINS-1];
  reg [MAX_CYCLES-1:0] unknown  [0:CHAINS-1];

  reg [8*16-1:0] name;
  integer chain;
  integer cycle;
  integer errors;
  integer compared;
  integer chain_errors;
  integer first_bad;
  integer value;
  reg [31:0] lfsr;
  reg expected;
  reg missing;

  initial begin
    missing = 1'b0;
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      value = 0;
      $sformat(name, "length%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        missing = 1'b1;
      end
      chain_length[chain] = value;
      value = 0;
      $sformat(name, "parity%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        missing = 1'b1;
      end
      chain_parity[chain] = value;
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end
    cycles = longest + TAIL;
    if (missing || longest < 1 || cycles > MAX_CYCLES) begin
      $display("FAIL scan_flush: chain lengths missing or out of range");
      $display("SUMMARY error");
      $finish;
    end

    // Patterns
    // Each chain gets its own pseudo-random sequence, so an offset of
    // one or more cycles disagrees with the expected bits about half
    // the time.
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr = (32'hACE1_0000 ^ (chain * 32'h9E37_79B9)) | 32'd1;
      for (cycle = 0; cycle < MAX_CYCLES; cycle = cycle + 1) begin
        pattern[chain][cycle] = lfsr[0];
        lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h8020_0003 : 32'd0);
      end
    end

    // ------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------
    // Inputs change and outputs are sampled at the falling edge, half a
    // period away from the capturing edge.
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    scan_en    = 1'b1;
    scan_in    = 8'd0;
    #(PERIOD / 4.0);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      scan_in[chain] = pattern[chain][0];
    end

    for (cycle = 1; cycle <= cycles; cycle = cycle + 1) begin
      @(negedge shift_clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        observed[chain][cycle] = scan_out[chain];
        unknown[chain][cycle] = (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1);
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    // ------------------------------------------------------------------
    // Compare
    // ------------------------------------------------------------------
    errors = 0;
    compared = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      chain_errors = 0;
      first_bad = -1;
      for (cycle = chain_length[chain]; cycle <= cycles; cycle = cycle + 1) begin
        expected = pattern[chain][cycle - chain_length[chain]] ^ chain_parity[chain][0];
        compared = compared + 1;
        if (unknown[chain][cycle] || observed[chain][cycle] !== expected) begin
          chain_errors = chain_errors + 1;
          if (first_bad < 0) begin
            first_bad = cycle;
          end
        end
      end
      errors = errors + chain_errors;
      if (chain_errors == 0) begin
        $display("chain %0d length %0d parity %0d: %0d bits out as shifted in",
          chain, chain_length[chain], chain_parity[chain], cycles - chain_length[chain] + 1);
      end else begin
        $display("FAIL scan_flush: chain %0d length %0d parity %0d: %0d of %0d bits wrong, first at shift %0d",
          chain, chain_length[chain], chain_parity[chain], chain_errors,
          cycles - chain_length[chain] + 1, first_bad);
      end
    end

    $display("SUMMARY %0d of %0d bits wrong", errors, compared);
    $finish;
  end

endmodule
