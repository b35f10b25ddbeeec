// ------------------------------------------------------------------
// four_state_tb.v : control outputs known after reset from X
// ------------------------------------------------------------------
`timescale 1ns/1ps

module four_state_tb;

  localparam real    CORE_PERIOD  = 1.0;
  localparam real    CFG_PERIOD   = 4.0;
  localparam integer RESET_EDGES  = 4;
  localparam integer CORE_SETTLE  = 40;
  localparam integer CFG_SETTLE   = 10;
  localparam integer CORE_WATCH   = 200;

  // The interface allows a transfer up to about 100 ps after a reset
  // falls, so the gated outputs are first checked then.
  localparam real    GATE_DELAY   = 0.1;

  // ------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------
  reg         core_clk;
  reg         core_rst_n;
  reg         cfg_clk;
  reg         cfg_rst_n;
  reg         chan_valid;
  reg         chan_first;
  reg  [1:0]  chan_slot;
  reg  [95:0] chan_data;
  wire        chan_ready;
  reg         sym_in_valid;
  reg         sym_in_first;
  reg  [1:0]  sym_in_slot;
  reg  [63:0] sym_in_data;
  wire        sym_in_ready;
  wire        sym_out_valid;
  wire        sym_out_first;
  wire [63:0] sym_out_data;
  reg         sym_out_ready;
  reg         reg_req;
  reg         reg_write;
  reg  [5:0]  reg_addr;
  reg  [31:0] reg_wdata;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  reg         scan_en;
  reg  [7:0]  scan_in;
  wire [7:0]  scan_out;

  cholesky_precoder dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .chan_valid    (chan_valid),
    .chan_first    (chan_first),
    .chan_slot     (chan_slot),
    .chan_data     (chan_data),
    .chan_ready    (chan_ready),
    .sym_in_valid  (sym_in_valid),
    .sym_in_first  (sym_in_first),
    .sym_in_slot   (sym_in_slot),
    .sym_in_data   (sym_in_data),
    .sym_in_ready  (sym_in_ready),
    .sym_out_valid (sym_out_valid),
    .sym_out_first (sym_out_first),
    .sym_out_data  (sym_out_data),
    .sym_out_ready (sym_out_ready),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------
  // The cfg clock starts a quarter period late, so its edges never
  // coincide with core edges.
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #(CFG_PERIOD / 4.0);
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------
  // Each signal's first unknown sample is printed, and every one is
  // counted.
  localparam integer CONTROLS = 13;

  wire [CONTROLS-1:0] controls;
  assign controls = {scan_out, reg_ack, sym_out_first, sym_out_valid, sym_in_ready, chan_ready};

  function [8*16-1:0] control_name (input integer index);
    begin
      case (index)
        0:       control_name = "chan_ready";
        1:       control_name = "sym_in_ready";
        2:       control_name = "sym_out_valid";
        3:       control_name = "sym_out_first";
        4:       control_name = "reg_ack";
        default: control_name = "scan_out[ ]";
      endcase
      if (index >= 5) begin
        control_name[15:8] = "0" + index - 5;
      end
    end
  endfunction

  integer failures;
  integer checks;
  reg [CONTROLS-1:0] reported_known;
  reg [CONTROLS-1:0] reported_low;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    failures = 0;
    checks = 0;
    reported_known = 0;
    reported_low = 0;
  end

  task expect_known (input integer index);
    begin
      checks = checks + 1;
      if (controls[index] !== 1'b0 && controls[index] !== 1'b1) begin
        failures = failures + 1;
        if (!reported_known[index]) begin
          $display("FAIL four_state: %0s is %b at %t", control_name(index), controls[index], $realtime);
        end
        reported_known[index] = 1'b1;
      end
    end
  endtask

  task expect_low (input integer index);
    begin
      checks = checks + 1;
      if (controls[index] !== 1'b0) begin
        failures = failures + 1;
        if (!reported_low[index]) begin
          $display("FAIL four_state: %0s is %b in reset at %t", control_name(index), controls[index], $realtime);
        end
        reported_low[index] = 1'b1;
      end
    end
  endtask

  task check_controls;
    integer index;
    begin
      for (index = 0; index < CONTROLS; index = index + 1) begin
        expect_known(index);
      end
    end
  endtask

  // Outputs gated by a reset must be low from the moment it falls
  // until its synchronizer lets go.
  reg core_in_reset;
  reg cfg_in_reset;

  initial begin
    core_in_reset = 1'b0;
    cfg_in_reset = 1'b0;
  end

  always @(negedge core_clk) begin
    if (core_in_reset) begin
      expect_low(0);
      expect_low(1);
      expect_low(2);
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_in_reset) begin
      expect_low(4);
    end
  end

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------
  // Each reset falls between edges after the design has run unreset,
  // stays low for exactly RESET_EDGES rising edges of its own clock
  // and rises before the next one. The two resets overlap.
  task pulse_core_reset;
    begin
      #0.3 core_rst_n = 1'b0;
      core_in_reset = 1'b1;
      #(GATE_DELAY);
      expect_low(0);
      expect_low(1);
      expect_low(2);
      repeat (RESET_EDGES) @(posedge core_clk);
      #0.3 core_rst_n = 1'b1;
      repeat (2) @(posedge core_clk);
      #0.01 core_in_reset = 1'b0;
    end
  endtask

  task pulse_cfg_reset;
    begin
      #0.7 cfg_rst_n = 1'b0;
      cfg_in_reset = 1'b1;
      #(GATE_DELAY);
      expect_low(4);
      repeat (RESET_EDGES) @(posedge cfg_clk);
      #1.1 cfg_rst_n = 1'b1;
      repeat (2) @(posedge cfg_clk);
      #0.01 cfg_in_reset = 1'b0;
    end
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------
  integer cycle;

  initial begin
    core_rst_n    = 1'b1;
    cfg_rst_n     = 1'b1;
    chan_valid    = 1'b0;
    chan_first    = 1'b0;
    chan_slot     = 2'd0;
    chan_data     = 96'd0;
    sym_in_valid  = 1'b0;
    sym_in_first  = 1'b0;
    sym_in_slot   = 2'd0;
    sym_in_data   = 64'd0;
    sym_out_ready = 1'b0;
    reg_req       = 1'b0;
    reg_write     = 1'b0;
    reg_addr      = 6'd0;
    reg_wdata     = 32'd0;
    scan_en       = 1'b0;
    scan_in       = 8'd0;

    // Unreset run from the all-X state
    repeat (3) @(posedge cfg_clk);
    @(posedge core_clk);

    fork
      pulse_core_reset;
      begin
        @(posedge cfg_clk);
        pulse_cfg_reset;
      end
    join

    // Crossing settles
    fork
      repeat (CORE_SETTLE) @(posedge core_clk);
      repeat (CFG_SETTLE) @(posedge cfg_clk);
    join

    for (cycle = 0; cycle < CORE_WATCH; cycle = cycle + 1) begin
      @(negedge core_clk);
      check_controls;
    end

    $display("SUMMARY %0d of %0d samples unknown or wrong", failures, checks);
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $display("FAIL four_state: watchdog at %t", $realtime);
    $display("SUMMARY watchdog");
    $finish;
  end

endmodule
