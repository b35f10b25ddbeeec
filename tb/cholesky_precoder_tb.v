// ------------------------------------------------------------------
// cholesky_precoder_tb.v : self-checking testbench of the precoder
// ------------------------------------------------------------------
`timescale 1ns/1ps

module cholesky_precoder_tb;

  // ------------------------------------------------------------------
  // Sizes, addresses and limits
  // ------------------------------------------------------------------
  localparam integer MAX_SLOTS    = 16;
  localparam integer MAX_CHAN     = 16384;
  localparam integer MAX_SYM      = 131072;
  localparam integer MAX_PLAY     = 64;
  localparam integer MAX_SEGMENTS = 128;

  localparam integer CHAN = 0;
  localparam integer SYM  = 1;

  localparam [5:0]  ADDR_CONTROL        = 6'h00;
  localparam [5:0]  ADDR_REGULARIZATION = 6'h01;
  localparam [5:0]  ADDR_ANCHORS        = 6'h02;
  localparam [5:0]  ADDR_TONES          = 6'h03;
  localparam [5:0]  ADDR_SYMBOLS        = 6'h04;
  localparam [5:0]  ADDR_OUTPUT_SHIFT   = 6'h05;
  localparam [5:0]  ADDR_STATUS         = 6'h08;
  localparam [5:0]  ADDR_ID             = 6'h0F;
  localparam [31:0] ID_VALUE            = 32'h43500001;

  // A write must reach the core before the slot that uses it starts. One
  // bundle transfer takes about ten cfg cycles, so 40 leaves a wide margin.
  localparam integer PARAM_SETTLE = 40;

  localparam integer STALL_LIMIT  = 100000;
  localparam integer DRAIN_CYCLES = 3000;
  localparam integer TAIL_HOLD    = 200;
  localparam integer FACTOR_WAIT  = 6000;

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
  real core_period;
  real core_drive;
  real cfg_period;
  real cfg_drive;

  // Inputs change a tenth of a period after the edge. Verilator lets a
  // non-blocking write made by a process resumed at an edge reach the
  // design's flops at that same edge, so the bench never drives at the edge.
  initial begin : core_clock
    core_clk    = 1'b0;
    core_period = 1.0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    core_drive  = 0.1 * core_period;
    forever begin
      #(core_period / 2.0) core_clk = 1'b1;
      #(core_period / 2.0) core_clk = 1'b0;
    end
  end

  // cfg_clk first rises at 1.37 ns, off the core_clk grid. A stretch set
  // in the high phase lengthens the low phase that follows once, which
  // moves cfg_clk against core_clk.
  real cfg_stretch;

  initial begin : cfg_clock
    cfg_clk     = 1'b0;
    cfg_period  = 4.0;
    cfg_drive   = 0.1 * cfg_period;
    cfg_stretch = 0.0;
    #1.37;
    forever begin
      cfg_clk = 1'b1;
      #(cfg_period / 2.0) cfg_clk = 1'b0;
      #(cfg_period / 2.0 + cfg_stretch);
      cfg_stretch = 0.0;
    end
  end

  task automatic cfg_clock_shift(input real delay);
    @(posedge cfg_clk);
    cfg_stretch = delay;
    @(posedge cfg_clk);
  endtask

  // A new core_clk period takes effect from the next low phase
  task automatic core_clock_period(input real period);
    @(posedge core_clk);
    core_period = period;
    core_drive  = 0.1 * period;
  endtask

  // ------------------------------------------------------------------
  // Failure, notes and random numbers
  // ------------------------------------------------------------------
  integer core_cycle;
  integer cfg_cycle;
  reg     bench_failed;
  string  check_notes [$];

  task automatic fail(input string reason);
    if (!bench_failed) begin
      bench_failed = 1'b1;
      $display("BENCH FAIL %s (core cycle %0d, %0t)", reason, core_cycle, $realtime);
    end
    // $finish lets the time step run on, so the failing process stops here
    $finish;
    #1.0;
  endtask

  task automatic note(input string text);
    check_notes.push_back(text);
  endtask

  // xorshift32, seeded from +seed, so runs repeat on every simulator
  reg [31:0] random_state;

  function integer random_below(input integer limit);
    begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      if (limit > 0) random_below = random_state % limit;
      else random_below = 0;
    end
  endfunction

  function [31:0] random_word(input integer unused);
    begin
      random_word = random_below(65536);
      random_word = (random_word << 16) | random_below(65536);
    end
  endfunction

  // ------------------------------------------------------------------
  // Vector set
  // ------------------------------------------------------------------
  reg [99:0] chan_words    [0:MAX_CHAN-1];
  reg [67:0] sym_in_words  [0:MAX_SYM-1];
  reg [67:0] sym_out_words [0:MAX_SYM-1];
  reg [31:0] slot_words    [0:6*MAX_SLOTS-1];
  reg [31:0] count_words   [0:3];

  integer slot_count;
  integer slot_anchors        [0:MAX_SLOTS-1];
  integer slot_regularization [0:MAX_SLOTS-1];
  integer slot_tones          [0:MAX_SLOTS-1];
  integer slot_symbols        [0:MAX_SLOTS-1];
  integer slot_shift          [0:MAX_SLOTS-1];
  integer slot_number         [0:MAX_SLOTS-1];
  integer chan_base           [0:MAX_SLOTS-1];
  integer chan_beats          [0:MAX_SLOTS-1];
  integer sym_base            [0:MAX_SLOTS-1];
  integer sym_beats           [0:MAX_SLOTS-1];

  string  case_root;

  task automatic load_case(input string name);
    string  directory;
    integer handle;
    integer slot;
    integer chan_total;
    integer sym_total;

    directory = {case_root, "/", name};
    handle = $fopen({directory, "/counts.hex"}, "r");
    if (handle == 0) fail({"vector set not found: ", directory});
    $fclose(handle);

    $readmemh({directory, "/counts.hex"}, count_words);
    slot_count = count_words[0];
    if (slot_count < 1 || slot_count > MAX_SLOTS)
      fail($sformatf("vector set %s: %0d slots", name, slot_count));
    if (count_words[1] > MAX_CHAN || count_words[2] > MAX_SYM || count_words[3] != count_words[2])
      fail($sformatf("vector set %s: beat counts %0d %0d %0d out of range", name,
                     count_words[1], count_words[2], count_words[3]));

    $readmemh({directory, "/slots.hex"}, slot_words);
    $readmemh({directory, "/chan.hex"}, chan_words);
    $readmemh({directory, "/sym_in.hex"}, sym_in_words);
    $readmemh({directory, "/sym_out.hex"}, sym_out_words);

    chan_total = 0;
    sym_total  = 0;
    for (slot = 0; slot < slot_count; slot = slot + 1) begin
      slot_anchors[slot]        = slot_words[6 * slot];
      slot_regularization[slot] = slot_words[6 * slot + 1];
      slot_tones[slot]          = slot_words[6 * slot + 2];
      slot_symbols[slot]        = slot_words[6 * slot + 3];
      slot_shift[slot]          = slot_words[6 * slot + 4];
      slot_number[slot]         = slot_words[6 * slot + 5];
      chan_base[slot]           = chan_total;
      chan_beats[slot]          = 128 * slot_anchors[slot];
      sym_base[slot]            = sym_total;
      sym_beats[slot]           = 4 * slot_tones[slot] * slot_symbols[slot];
      chan_total                = chan_total + chan_beats[slot];
      sym_total                 = sym_total + sym_beats[slot];
      if (chan_total > count_words[1] || sym_total > count_words[2])
        fail($sformatf("vector set %s: slot %0d runs past the beat counts", name, slot));
      if (chan_words[chan_base[slot]][98] !== 1'b1 || chan_words[chan_base[slot]][97:96] != slot_number[slot] ||
          sym_in_words[sym_base[slot]][67] !== 1'b1 || sym_in_words[sym_base[slot]][65:64] != slot_number[slot] ||
          sym_out_words[sym_base[slot]][67] !== 1'b1)
        fail($sformatf("vector set %s: slot %0d does not start with a first beat", name, slot));
    end
    if (chan_total != count_words[1] || sym_total != count_words[2])
      fail($sformatf("vector set %s: slots.hex gives %0d and %0d beats, counts.hex %0d and %0d",
                     name, chan_total, sym_total, count_words[1], count_words[2]));
    $display("vector set %s: %0d slots, %0d channel beats, %0d symbol beats", name, slot_count,
             chan_total, sym_total);
  endtask

  // ------------------------------------------------------------------
  // Play lists of the two sources
  // ------------------------------------------------------------------
  // An item is a vector slot (possibly cut short) or a run of junk beats.
  // play_param names the slot whose registers a slot start uses, and is -1
  // for an item that starts no slot.
  integer play_count       [0:1];
  integer play_slot        [0:1][0:MAX_PLAY-1];
  integer play_length      [0:1][0:MAX_PLAY-1];
  integer play_param       [0:1][0:MAX_PLAY-1];
  integer play_number      [0:1][0:MAX_PLAY-1];
  reg     play_marked      [0:1][0:MAX_PLAY-1];
  reg     play_ready       [0:1][0:MAX_PLAY-1];
  reg     play_started     [0:1][0:MAX_PLAY-1];
  reg     play_done        [0:1][0:MAX_PLAY-1];
  integer play_start_cycle [0:1][0:MAX_PLAY-1];
  integer play_done_cycle  [0:1][0:MAX_PLAY-1];

  integer source_position  [0:1];
  integer source_offset    [0:1];
  integer source_gap       [0:1];
  integer source_release   [0:1];
  reg     source_presented [0:1];
  reg     source_restart   [0:1];
  reg     source_hold      [0:1];
  real    transfer_time    [0:1];
  integer restart_position [0:1];
  integer gap_chance       [0:1];
  integer gap_longest      [0:1];
  integer transfers        [0:1];

  task automatic play_add(input integer stream, input integer slot, input integer length,
                          input integer param, input marked, input integer number,
                          output integer position);
    position = play_count[stream];
    if (position >= MAX_PLAY) fail("play list full");
    play_slot[stream][position]        = slot;
    play_length[stream][position]      = length;
    play_param[stream][position]       = param;
    play_marked[stream][position]      = marked;
    play_number[stream][position]      = number;
    play_ready[stream][position]       = 1'b0;
    play_started[stream][position]     = 1'b0;
    play_done[stream][position]        = 1'b0;
    play_start_cycle[stream][position] = 0;
    play_done_cycle[stream][position]  = 0;
    play_count[stream]                 = position + 1;
  endtask

  task automatic play_whole_slot(input integer stream, input integer slot);
    integer position;
    play_add(stream, slot, (stream == CHAN) ? chan_beats[slot] : sym_beats[slot], slot, 1'b1,
             slot_number[slot], position);
  endtask

  function full_item(input integer stream, input integer position);
    integer slot;
    begin
      slot = play_slot[stream][position];
      if (slot < 0) full_item = 1'b0;
      else full_item = play_length[stream][position] == ((stream == CHAN) ? chan_beats[slot] : sym_beats[slot]);
    end
  endfunction

  // ------------------------------------------------------------------
  // Expected output
  // ------------------------------------------------------------------
  integer segment_count;
  integer segment_slot   [0:MAX_SEGMENTS-1];
  integer segment_length [0:MAX_SEGMENTS-1];
  integer monitor_segment;
  integer monitor_offset;
  integer output_beats;

  task automatic expect_slot(input integer slot, input integer beats);
    if (segment_count >= MAX_SEGMENTS) fail("expected-output list full");
    segment_slot[segment_count]   = slot;
    segment_length[segment_count] = beats;
    segment_count                 = segment_count + 1;
    monitor_skip_empty();
  endtask

  task automatic monitor_skip_empty;
    while (monitor_segment < segment_count && monitor_offset >= segment_length[monitor_segment]) begin
      monitor_segment = monitor_segment + 1;
      monitor_offset  = 0;
    end
  endtask

  // A core reset loses every tone-symbol in flight: the slot being
  // received ends where it stands and later expectations are dropped.
  task automatic expect_cut;
    if (monitor_segment < segment_count) begin
      segment_length[monitor_segment] = monitor_offset;
      segment_count = monitor_segment + 1;
    end
    monitor_skip_empty();
  endtask

  // Slot matching of the symbol side against the factor sets, from the
  // given positions on. Gives the number of slots solved, whether a slot
  // was discarded and whether every symbol slot found a factor set, and
  // with commit set adds the solved slots to the expected output.
  task automatic predict_matching(input integer chan_from, input integer sym_from, input commit,
                                  output integer solved, output reg discarded, output reg complete);
    integer chan_position;
    integer sym_position;
    integer difference;
    reg     placed;

    chan_position = chan_from;
    solved        = 0;
    discarded     = 1'b0;
    complete      = 1'b1;
    for (sym_position = sym_from; sym_position < play_count[SYM] && complete; sym_position = sym_position + 1) begin
      if (play_slot[SYM][sym_position] >= 0 && play_length[SYM][sym_position] >= 4) begin
        placed = 1'b0;
        while (!placed && complete) begin
          while (chan_position < play_count[CHAN] && !full_item(CHAN, chan_position))
            chan_position = chan_position + 1;
          if (chan_position >= play_count[CHAN]) begin
            complete = 1'b0;
          end else begin
            difference = (slot_number[play_slot[CHAN][chan_position]] -
                          slot_number[play_slot[SYM][sym_position]]) & 3;
            if (difference == 3) begin
              discarded     = 1'b1;
              chan_position = chan_position + 1;
            end else begin
              placed = 1'b1;
              if (difference == 0) begin
                solved = solved + 1;
                if (commit) expect_slot(play_slot[SYM][sym_position], (play_length[SYM][sym_position] / 4) * 4);
                chan_position = chan_position + 1;
              end else begin
                discarded = 1'b1;
              end
            end
          end
        end
      end
    end
    if (commit && !complete) fail("bench plan: a symbol slot has no factor set");
  endtask

  // ------------------------------------------------------------------
  // Core side: sources, output monitor and port checks
  // ------------------------------------------------------------------
  reg        core_checks_on;
  reg        monitor_on;
  reg        output_stall;
  integer    output_ready_chance;
  reg        output_hold;
  reg [64:0] output_held;
  reg        expect_not_ready [0:1];
  integer    core_release_edges;
  integer    last_chan_transfer;
  integer    last_progress;
  integer    tone_symbols;
  localparam integer WARMUP_TONE_SYMBOLS = 16;
  integer    first_tone_symbol_cycle;
  integer    last_tone_symbol_cycle;

  // The core's flags as the bench expects them, and the time of the last
  // event that STATUS must follow: a flag set, or a reset released
  reg        flags_model_on;
  reg [2:0]  flags_model;
  real       flags_event;

  task automatic stream_edge(input integer stream, input fire);
    integer position;
    integer slot;

    position = source_position[stream];
    if (fire) begin
      if (position >= play_count[stream]) fail("bench: transfer with nothing presented");
      if (stream == CHAN) begin
        if (last_chan_transfer == core_cycle - 1) fail("channel beats accepted in two consecutive cycles");
        last_chan_transfer = core_cycle;
      end
      if (source_offset[stream] == 0) begin
        play_started[stream][position]     = 1'b1;
        play_start_cycle[stream][position] = core_cycle;
      end
      slot = play_slot[stream][position];
      if (stream == SYM && slot >= 0 && source_offset[stream] % 4 == 3) begin
        if (tone_symbols == WARMUP_TONE_SYMBOLS) first_tone_symbol_cycle = core_cycle;
        last_tone_symbol_cycle = core_cycle;
        tone_symbols = tone_symbols + 1;
      end
      transfers[stream]        = transfers[stream] + 1;
      transfer_time[stream]    = $realtime;
      last_progress            = core_cycle;
      if (stream == CHAN && flags_model_on && !flags_model[0]) begin
        flags_model[0] = 1'b1;
        flags_event    = $realtime;
      end
      source_presented[stream] = 1'b0;
      source_offset[stream]    = source_offset[stream] + 1;
      if (source_offset[stream] >= play_length[stream][position]) begin
        play_done[stream][position]       = 1'b1;
        play_done_cycle[stream][position] = core_cycle;
        source_position[stream]           = position + 1;
        source_offset[stream]             = 0;
      end
      if (gap_chance[stream] > 0 && random_below(256) < gap_chance[stream])
        source_gap[stream] = 1 + random_below(gap_longest[stream]);
    end

    // A source that restarts at a slot start after a core reset
    if (source_restart[stream]) begin
      source_position[stream]  = restart_position[stream];
      source_offset[stream]    = 0;
      source_gap[stream]       = 0;
      source_presented[stream] = 1'b0;
      source_restart[stream]   = 1'b0;
      play_started[stream][restart_position[stream]] = 1'b0;
      play_done[stream][restart_position[stream]]    = 1'b0;
    end
  endtask

  task automatic stream_drive(input integer stream);
    integer    position;
    integer    slot;
    reg        present;
    reg [99:0] chan_word;
    reg [67:0] sym_word;

    if (source_presented[stream]) return;
    position = source_position[stream];
    present  = 1'b0;
    if (source_hold[stream]) begin
      present = 1'b0;
    end else if (source_gap[stream] > 0) begin
      source_gap[stream] = source_gap[stream] - 1;
    end else if (position < play_count[stream]) begin
      if (source_offset[stream] > 0) present = 1'b1;
      else if (position <= source_release[stream] &&
               (play_param[stream][position] < 0 || play_ready[stream][position])) present = 1'b1;
    end

    if (!present) begin
      if (stream == CHAN) chan_valid = 1'b0;
      else sym_in_valid = 1'b0;
      return;
    end

    slot = play_slot[stream][position];
    if (stream == CHAN) begin
      if (slot >= 0) begin
        chan_word  = chan_words[chan_base[slot] + source_offset[stream]];
        chan_first = chan_word[98];
        chan_slot  = chan_word[97:96];
        chan_data  = chan_word[95:0];
      end else begin
        chan_first = play_marked[stream][position] && source_offset[stream] == 0;
        chan_slot  = play_number[stream][position];
        chan_data  = {random_word(0), random_word(0), random_word(0)};
      end
      chan_valid = 1'b1;
    end else begin
      if (slot >= 0) begin
        sym_word     = sym_in_words[sym_base[slot] + source_offset[stream]];
        sym_in_first = sym_word[67];
        sym_in_slot  = sym_word[65:64];
        sym_in_data  = sym_word[63:0];
      end else begin
        sym_in_first = play_marked[stream][position] && source_offset[stream] == 0;
        sym_in_slot  = play_number[stream][position];
        sym_in_data  = {random_word(0), random_word(0)};
      end
      sym_in_valid = 1'b1;
    end
    source_presented[stream] = 1'b1;
  endtask

  task automatic output_edge;
    integer    slot;
    integer    beat;
    reg [67:0] expected;

    if (monitor_segment >= segment_count)
      fail($sformatf("output beat %0d beyond the expected ones (first=%0d data=%016h)", output_beats,
                     sym_out_first, sym_out_data));
    slot     = segment_slot[monitor_segment];
    beat     = monitor_offset;
    expected = sym_out_words[sym_base[slot] + beat];
    if (sym_out_first !== expected[67] || sym_out_data !== expected[63:0])
      fail($sformatf("output mismatch in slot %0d beat %0d (tone-symbol %0d): expected first=%0d data=%016h, got first=%0d data=%016h",
                     slot, beat, beat / 4, expected[67], expected[63:0], sym_out_first, sym_out_data));
    output_beats   = output_beats + 1;
    monitor_offset = monitor_offset + 1;
    last_progress  = core_cycle;
    monitor_skip_empty();
  endtask

  initial begin : core_side
    reg chan_fire;
    reg sym_fire;
    reg out_fire;

    #0.001;
    forever begin
      @(posedge core_clk);
      core_cycle = core_cycle + 1;
      if (core_cycle == 2) core_checks_on = 1'b1;

      chan_fire = chan_valid && chan_ready === 1'b1 && core_checks_on;
      sym_fire  = sym_in_valid && sym_in_ready === 1'b1 && core_checks_on;
      out_fire  = sym_out_valid === 1'b1 && sym_out_ready && monitor_on;

      // Port checks
      if (core_checks_on) begin
        if (!core_rst_n && (chan_ready !== 1'b0 || sym_in_ready !== 1'b0 || sym_out_valid !== 1'b0))
          fail("chan_ready, sym_in_ready or sym_out_valid high in core reset");
        if (core_rst_n && core_release_edges < 2 && (chan_ready !== 1'b0 || sym_in_ready !== 1'b0 || sym_out_valid !== 1'b0))
          fail("a stream port active before the core left reset");
        if (expect_not_ready[CHAN] && chan_ready !== 1'b0)
          fail("chan_ready high where no channel slot may start");
        if (expect_not_ready[SYM] && sym_in_ready !== 1'b0)
          fail("sym_in_ready high where no symbol slot may start");
        if (output_hold && core_rst_n && (sym_out_valid !== 1'b1 || {sym_out_first, sym_out_data} !== output_held))
          fail("output beat withdrawn or changed before it was taken");
      end
      if (!core_rst_n) core_release_edges = 0;
      else if (core_release_edges < 1000000) core_release_edges = core_release_edges + 1;

      // Transfers
      stream_edge(CHAN, chan_fire);
      stream_edge(SYM, sym_fire);
      if (out_fire) output_edge();
      output_hold = monitor_on && core_rst_n && sym_out_valid === 1'b1 && !sym_out_ready;
      output_held = {sym_out_first, sym_out_data};
      if (core_checks_on && core_cycle - last_progress > STALL_LIMIT)
        fail($sformatf("no transfer on any port for %0d cycles", STALL_LIMIT));

      // Next beats
      #(core_drive);
      stream_drive(CHAN);
      stream_drive(SYM);
      if (!monitor_on || output_stall) sym_out_ready = 1'b0;
      else if (output_ready_chance >= 256) sym_out_ready = 1'b1;
      else sym_out_ready = random_below(256) < output_ready_chance;
    end
  end

  // ------------------------------------------------------------------
  // Register port
  // ------------------------------------------------------------------
  reg [31:0] shadow [0:63];
  reg        register_lock;
  reg        cfg_checks_on;
  integer    cfg_reset_epoch;
  integer    cfg_release_edges;
  reg        previous_req;
  reg        previous_ack;
  integer    register_reads;
  integer    register_writes;

  function [31:0] stored_value(input [5:0] address, input [31:0] data);
    begin
      case (address)
        ADDR_CONTROL:        stored_value = data & 32'h7;
        ADDR_REGULARIZATION: stored_value = data & 32'hFFFFFF;
        ADDR_ANCHORS:        stored_value = (data[5:0] < 2) ? 2 : (data[5:0] > 36) ? 36 : data[5:0];
        ADDR_TONES:          stored_value = (data[9:0] < 1) ? 1 : (data[9:0] > 864) ? 864 : data[9:0];
        ADDR_SYMBOLS:        stored_value = (data[3:0] < 1) ? 1 : data[3:0];
        ADDR_OUTPUT_SHIFT:   stored_value = data & 32'h1F;
        default:             stored_value = 32'd0;
      endcase
    end
  endfunction

  task automatic shadow_write(input [5:0] address, input [31:0] data);
    if (address <= ADDR_OUTPUT_SHIFT) shadow[address] = stored_value(address, data);
  endtask

  task automatic shadow_reset;
    integer address;
    for (address = 0; address < 64; address = address + 1) shadow[address] = 32'd0;
    shadow[ADDR_ANCHORS] = 35;
    shadow[ADDR_TONES]   = 819;
    shadow[ADDR_SYMBOLS] = 14;
    shadow[ADDR_ID]      = ID_VALUE;
  endtask

  always @(posedge cfg_clk) begin
    if (cfg_checks_on) begin
      if (!cfg_rst_n && reg_ack !== 1'b0) fail("reg_ack high in register port reset");
      if (reg_ack === 1'b1 && !(previous_req && previous_ack === 1'b0))
        fail("reg_ack without a request taken in the cycle before");
    end
    previous_req <= reg_req;
    previous_ack <= reg_ack;
    if (!cfg_rst_n) cfg_release_edges <= 0;
    else if (cfg_release_edges < 1000000) cfg_release_edges <= cfg_release_edges + 1;
  end

  real last_cfg_edge;

  initial begin : cfg_side
    #0.001;
    forever begin
      @(posedge cfg_clk);
      last_cfg_edge = $realtime;
      cfg_cycle = cfg_cycle + 1;
      if (cfg_cycle == 2) cfg_checks_on = 1'b1;
    end
  end

  // Register accesses run in one server process, so that the protocol code
  // exists once however many places ask for an access.
  reg        request_pending;
  reg        request_write;
  reg [5:0]  request_address;
  reg [31:0] request_data;
  reg        request_immediate;
  reg        request_done;
  reg [31:0] request_result;

  task automatic register_access(input write, input [5:0] address, input [31:0] data,
                                 input immediate, output [31:0] read_data, output reg done);
    while (register_lock) @(posedge cfg_clk);
    register_lock     = 1'b1;
    request_write     = write;
    request_address   = address;
    request_data      = data;
    request_immediate = immediate;
    request_pending   = 1'b1;
    wait (!request_pending);
    read_data     = request_result;
    done          = request_done;
    register_lock = 1'b0;
  endtask

  // The port takes a request at the first edge with reg_req high and
  // reg_ack low, once it is out of reset, and reg_ack must then be high in
  // the next cycle. A register port reset loses the request.
  initial begin : register_server
    integer epoch;
    integer waited;
    reg     due;
    reg     lost;

    #0.001;
    forever begin
      wait (request_pending);
      epoch = cfg_reset_epoch;
      if (!request_immediate) begin
        @(posedge cfg_clk);
        #(cfg_drive);
      end
      reg_req        = 1'b1;
      reg_write      = request_write;
      reg_addr       = request_address;
      reg_wdata      = request_data;
      request_done   = 1'b0;
      request_result = 32'd0;
      lost           = 1'b0;
      due            = 1'b0;
      waited         = 0;
      while (!request_done && !lost) begin
        @(posedge cfg_clk);
        if (epoch != cfg_reset_epoch || !cfg_rst_n) begin
          lost = 1'b1;
        end else if (reg_ack === 1'b1) begin
          request_done   = 1'b1;
          request_result = reg_rdata;
        end else begin
          if (due) fail($sformatf("reg_ack missing in the cycle after the request to 0x%02h", request_address));
          due    = cfg_release_edges >= 2;
          waited = waited + 1;
          if (waited > 64) fail($sformatf("register request to 0x%02h not taken in 64 cycles", request_address));
        end
      end
      if (request_done && request_write && request_result !== 32'd0)
        fail($sformatf("reg_rdata 0x%08h after a write, expected zero", request_result));
      if (request_done && request_write) begin
        shadow_write(request_address, request_data);
        register_writes = register_writes + 1;
      end
      if (request_done && !request_write) register_reads = register_reads + 1;
      last_progress = core_cycle;
      #(cfg_drive);
      reg_req         = 1'b0;
      request_pending = 1'b0;
    end
  end

  task automatic register_write(input [5:0] address, input [31:0] data);
    reg [31:0] unused;
    reg        done;
    register_access(1'b1, address, data, 1'b0, unused, done);
    if (!done) fail($sformatf("write to 0x%02h lost outside a register port reset", address));
  endtask

  task automatic register_read(input [5:0] address, output [31:0] data);
    reg done;
    register_access(1'b0, address, 32'd0, 1'b0, data, done);
    if (!done) fail($sformatf("read of 0x%02h lost outside a register port reset", address));
  endtask

  task automatic register_expect(input [5:0] address, input [31:0] expected, input string label);
    reg [31:0] value;
    register_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", label, address, value, expected));
  endtask

  task automatic registers_expect_shadow(input string label);
    integer   index;
    reg [5:0] address;
    for (index = 0; index < 7; index = index + 1) begin
      address = (index < 6) ? index : ADDR_ID;
      register_expect(address, shadow[address], label);
    end
  endtask

  // STATUS trails its events by a few cycles of each clock
  task automatic status_poll(input [31:0] expected, input integer attempts, input string label);
    reg [31:0] value;
    integer    attempt;
    value = 32'hFFFFFFFF;
    for (attempt = 0; attempt < attempts && value !== expected; attempt = attempt + 1)
      register_read(ADDR_STATUS, value);
    if (value !== expected)
      fail($sformatf("%s: STATUS reads 0x%08h, expected 0x%08h", label, value, expected));
  endtask

  // Slot registers of one stream: REGULARIZATION and ANCHORS for the
  // channel, TONES, SYMBOLS and OUTPUT_SHIFT for the symbols. A double
  // write puts a wrong value first, and the core must take the last one.
  task automatic write_stream_registers(input integer stream, input integer slot, input twice);
    reg [5:0]  addresses [0:7];
    reg [31:0] values    [0:7];
    integer    count;
    integer    index;
    count = 0;
    if (stream == CHAN) begin
      if (twice) begin addresses[count] = ADDR_REGULARIZATION; values[count] = slot_regularization[slot] ^ 32'h5A5A5; count = count + 1; end
      addresses[count] = ADDR_REGULARIZATION; values[count] = slot_regularization[slot]; count = count + 1;
      if (twice) begin addresses[count] = ADDR_ANCHORS; values[count] = (slot_anchors[slot] == 36) ? 35 : slot_anchors[slot] + 1; count = count + 1; end
      addresses[count] = ADDR_ANCHORS; values[count] = slot_anchors[slot]; count = count + 1;
    end else begin
      if (twice) begin addresses[count] = ADDR_TONES; values[count] = (slot_tones[slot] == 864) ? 863 : slot_tones[slot] + 1; count = count + 1; end
      addresses[count] = ADDR_TONES; values[count] = slot_tones[slot]; count = count + 1;
      addresses[count] = ADDR_SYMBOLS; values[count] = slot_symbols[slot]; count = count + 1;
      if (twice) begin addresses[count] = ADDR_OUTPUT_SHIFT; values[count] = slot_shift[slot] ^ 1; count = count + 1; end
      addresses[count] = ADDR_OUTPUT_SHIFT; values[count] = slot_shift[slot]; count = count + 1;
    end
    for (index = 0; index < count; index = index + 1) register_write(addresses[index], values[index]);
  endtask

  task automatic write_slot_registers(input integer chan_slot_index, input integer sym_slot_index);
    integer stream;
    for (stream = 0; stream < 2; stream = stream + 1)
      write_stream_registers(stream, (stream == CHAN) ? chan_slot_index : sym_slot_index, 1'b0);
  endtask

  // ------------------------------------------------------------------
  // Slot register writer
  // ------------------------------------------------------------------
  // The registers of a slot are written after the previous slot's first
  // beat was accepted on that stream, and the source presents the slot's
  // first beat only PARAM_SETTLE cfg cycles after the last write.
  reg     writer_on;
  reg     writer_double;
  integer writer_next     [0:1];
  integer writer_previous [0:1];
  integer writer_limit    [0:1];

  task automatic writer_serve(input integer stream);
    integer position;
    position = writer_next[stream];
    while (position < play_count[stream] && position <= writer_limit[stream] && play_param[stream][position] < 0)
      position = position + 1;
    writer_next[stream] = position;
    if (position < play_count[stream] && position <= writer_limit[stream] && !play_ready[stream][position] &&
        (writer_previous[stream] < 0 || play_started[stream][writer_previous[stream]])) begin
      write_stream_registers(stream, play_param[stream][position], writer_double);
      repeat (PARAM_SETTLE) @(posedge cfg_clk);
      play_ready[stream][position] = 1'b1;
      writer_previous[stream]      = position;
      writer_next[stream]          = position + 1;
    end
  endtask

  initial begin : slot_register_writer
    #0.001;
    forever begin
      @(posedge cfg_clk);
      if (writer_on) begin
        writer_serve(CHAN);
        writer_serve(SYM);
      end
    end
  end

  // Reads in the background, to show that the port works through a core reset
  reg     background_reads;
  integer background_count;

  initial begin : background_reader
    reg [31:0] value;
    integer    address;
    #0.001;
    address = 0;
    forever begin
      @(posedge cfg_clk);
      if (background_reads) begin
        register_read(address[5:0], value);
        if (value !== shadow[address])
          fail($sformatf("register 0x%02h reads 0x%08h during traffic, expected 0x%08h", address, value,
                         shadow[address]));
        background_count = background_count + 1;
        address = (address + 1) % 6;
      end
    end
  end

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------
  integer core_resets;
  integer cfg_resets;

  // Every reset is held for exactly four rising edges of its own clock,
  // the specified minimum.
  task automatic core_reset_assert;
    core_rst_n  = 1'b0;
    output_hold = 1'b0;
    core_resets = core_resets + 1;
    flags_model = 3'd0;
    #(0.05 * core_period);
    if (chan_ready !== 1'b0 || sym_in_ready !== 1'b0 || sym_out_valid !== 1'b0)
      fail("chan_ready, sym_in_ready or sym_out_valid did not fall at once with core_rst_n");
  endtask

  task automatic core_reset_release;
    repeat (4) @(posedge core_clk);
    #(0.3 * core_period);
    core_rst_n  = 1'b1;
    // the core leaves reset at the second edge after the release
    flags_event = $realtime + 1.7 * core_period;
  endtask

  task automatic cfg_reset_assert;
    cfg_rst_n       = 1'b0;
    cfg_reset_epoch = cfg_reset_epoch + 1;
    cfg_resets      = cfg_resets + 1;
    shadow_reset();
    #(0.05 * core_period);
    if (reg_ack !== 1'b0) fail("reg_ack did not fall at once with cfg_rst_n");
  endtask

  task automatic cfg_reset_release;
    repeat (4) @(posedge cfg_clk);
    #(0.3 * cfg_period);
    cfg_rst_n   = 1'b1;
    flags_event = $realtime + 1.7 * cfg_period;
  endtask

  // Core reset asserted 0.2 of a period before the next core_clk edge
  task automatic core_reset_pulse;
    @(posedge core_clk);
    #(0.8 * core_period);
    core_reset_assert();
    core_reset_release();
  endtask

  // Register port reset asserted 0.5 ns before the next cfg_clk edge
  task automatic cfg_reset_pulse;
    @(posedge cfg_clk);
    #(cfg_period - 0.5);
    cfg_reset_assert();
    cfg_reset_release();
  endtask

  // ------------------------------------------------------------------
  // Common steps
  // ------------------------------------------------------------------
  task automatic release_initial_resets;
    fork
      begin
        repeat (4) @(posedge core_clk);
        #(0.3 * core_period);
        core_rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge cfg_clk);
        #(0.3 * cfg_period);
        cfg_rst_n = 1'b1;
      end
    join
    monitor_on = 1'b1;
    repeat (3) @(posedge cfg_clk);
  endtask

  task automatic wait_cycles(input integer cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_started(input integer stream, input integer position, input integer limit,
                              input string label);
    integer start;
    start = core_cycle;
    while (!play_started[stream][position]) begin
      @(posedge core_clk);
      if (core_cycle - start > limit) fail({"timeout waiting for ", label});
    end
  endtask

  task automatic wait_done(input integer stream, input integer position, input integer limit,
                           input string label);
    integer start;
    start = core_cycle;
    while (!play_done[stream][position]) begin
      @(posedge core_clk);
      if (core_cycle - start > limit) fail({"timeout waiting for ", label});
    end
  endtask

  task automatic wait_outputs(input integer segment, input integer limit, input string label);
    integer start;
    start = core_cycle;
    while (monitor_segment < segment) begin
      @(posedge core_clk);
      if (core_cycle - start > limit) fail({"timeout waiting for ", label});
    end
  endtask

  // Every source empty and every expected beat out, then a quiet drain
  task automatic wait_traffic_done(input integer limit);
    integer start;
    start = core_cycle;
    while (source_position[CHAN] < play_count[CHAN] || source_position[SYM] < play_count[SYM] ||
           monitor_segment < segment_count) begin
      @(posedge core_clk);
      if (core_cycle - start > limit)
        fail($sformatf("traffic not done after %0d cycles: channel item %0d of %0d, symbol item %0d of %0d, output segment %0d of %0d at beat %0d",
                       limit, source_position[CHAN], play_count[CHAN], source_position[SYM], play_count[SYM],
                       monitor_segment, segment_count, monitor_offset));
    end
    wait_cycles(DRAIN_CYCLES);
    if (sym_out_valid !== 1'b0) fail("sym_out_valid high after the last expected beat");
    note($sformatf("%0d output beats in %0d segments bit-exact, nothing extra in %0d cycles after",
                   output_beats, segment_count, DRAIN_CYCLES));
  endtask

  task automatic play_all_slots;
    integer slot;
    integer solved;
    reg     discarded;
    reg     complete;
    for (slot = 0; slot < slot_count; slot = slot + 1) begin
      play_whole_slot(CHAN, slot);
      play_whole_slot(SYM, slot);
    end
    predict_matching(0, 0, 1'b1, solved, discarded, complete);
  endtask

  task automatic start_traffic;
    register_write(ADDR_CONTROL, 32'h3);
    writer_on = 1'b1;
  endtask

  // Symbol-side stall at each slot switch. Returns the shortest.
  task automatic report_switches(output integer shortest);
    integer position;
    integer stall;
    shortest = 1000000000;
    for (position = 1; position < play_count[SYM]; position = position + 1) begin
      if (play_done[SYM][position - 1] && play_started[SYM][position]) begin
        stall = play_start_cycle[SYM][position] - play_done_cycle[SYM][position - 1];
        $display("slot switch %0d -> %0d: %0d cycles from last to first symbol beat", play_slot[SYM][position - 1],
                 play_slot[SYM][position], stall);
        if (stall < shortest) shortest = stall;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Run workload: full-rate slots and the tone_symbol_cycles figure
  // ------------------------------------------------------------------
  // R1 and R2: two carrier slots (N = 35, tones 816 to 818 on anchor 34
  // alone) with the second slot's factors ready at the switch.
  task automatic test_workload;
    real    figure;
    integer shortest;
    start_traffic();
    wait_traffic_done(1500000);
    status_poll(32'h0, 1, "after the workload");

    report_switches(shortest);
    if (shortest > 64) fail("the slot switch waited for factors, so the back-lane hazard was not reached");
    note("slot switch with the next slot's factors ready");

    // Steady state starts after the pipeline's first few tone-symbols, and
    // four decimals keep a mean just above 32 from printing as 32
    figure = (last_tone_symbol_cycle - first_tone_symbol_cycle) * 1.0 / (tone_symbols - 1 - WARMUP_TONE_SYMBOLS);
    $display("FIGURE tone_symbol_cycles %0.4f", figure);
    $display("%0d tone-symbols accepted from cycle %0d to %0d", tone_symbols, first_tone_symbol_cycle,
             last_tone_symbol_cycle);
    if (figure > 32.0) fail($sformatf("%0.4f cycles per tone-symbol, above 32", figure));
    note($sformatf("%0d tone-symbols at %0.4f cycles each after the first slot's factors", tone_symbols, figure));
  endtask

  // ------------------------------------------------------------------
  // Run slots: back-to-back short slots, writes during traffic
  // ------------------------------------------------------------------
  // R1: every slot's factors differ and the next slot's channel is in
  // before the switch. R2: N of 5, 4, 3 and 5 with tones past anchor N - 1.
  // Slot 2 (N = 3) follows slots of 5 and 4 anchors, so either factor pair
  // it takes holds stale words of a later anchor.
  task automatic test_slots;
    integer shortest;
    writer_double = 1'b1;
    start_traffic();
    wait_traffic_done(400000);
    status_poll(32'h0, 1, "after back-to-back slots");
    report_switches(shortest);
    if (shortest > 64) fail("every slot switch waited for factors, so the back-lane hazard was not reached");
    note("registers of each slot written twice during the previous slot, last value taken");
    note("slot switch with the next slot's factors ready");
  endtask

  // ------------------------------------------------------------------
  // Run stalls: long and random gaps on both inputs, back-pressure on
  // the output
  // ------------------------------------------------------------------
  task automatic test_stalls(input integer seed);
    integer last_position;
    integer total_beats;
    integer segment;
    integer waited;

    if (seed % 2 == 1) begin
      gap_chance[CHAN]    = 80;
      gap_longest[CHAN]   = 3;
      gap_chance[SYM]     = 80;
      gap_longest[SYM]    = 5;
      output_ready_chance = 192;
    end else begin
      gap_chance[CHAN]    = 24;
      gap_longest[CHAN]   = 60;
      gap_chance[SYM]     = 24;
      gap_longest[SYM]    = 40;
      output_ready_chance = 128;
    end

    // Symbols held back at first, and the channel paused after slot 2's
    // second anchor. Both factor pairs then hold slots that no symbol has
    // used, so the factor pipeline waits for a pair with slot 2's first
    // anchor while the Gram array keeps the sums of the second with no
    // row to load. The pause is longer than three anchors of the array
    // (3 x 1152 cycles), so the array reaches that state inside it.
    if (slot_count < 3 || slot_anchors[2] < 3) fail("bench plan: the stalls case needs a third slot of 3 anchors");
    source_hold[SYM] = 1'b1;
    start_traffic();
    while (source_position[CHAN] < 2 || (source_position[CHAN] == 2 && source_offset[CHAN] < 2 * 128))
      @(posedge core_clk);
    source_hold[CHAN] = 1'b1;
    wait_cycles(FACTOR_WAIT);
    source_hold[CHAN] = 1'b0;
    source_hold[SYM]  = 1'b0;
    note($sformatf("channel paused for %0d cycles after slot 2's second anchor, with no symbol slot started",
                   FACTOR_WAIT));

    // Hold the output long enough for the lanes to fill
    wait_started(SYM, 1, 200000, "the second symbol slot");
    while (source_position[SYM] == 1 && source_offset[SYM] < 40) @(posedge core_clk);
    output_stall = 1'b1;
    wait_cycles(2000);
    expect_not_ready[SYM] = 1'b1;
    wait_cycles(1000);
    expect_not_ready[SYM] = 1'b0;
    output_stall = 1'b0;
    note("sym_in_ready low while the output was held for 3000 cycles");

    // Hold the output from the second-to-last tone-symbol on, so the last
    // one finishes while the one before still waits to leave. Nothing
    // follows it that would stop the lanes first, and the symbol gaps end
    // early so that the two run back to back.
    last_position = play_count[SYM] - 1;
    while (source_position[SYM] < last_position ||
           (source_position[SYM] == last_position && source_offset[SYM] < play_length[SYM][last_position] - 32))
      @(posedge core_clk);
    gap_chance[SYM] = 0;

    total_beats = 0;
    for (segment = 0; segment < segment_count; segment = segment + 1)
      total_beats = total_beats + segment_length[segment];
    waited = core_cycle;
    while (output_beats < total_beats - 8) begin
      @(posedge core_clk);
      if (core_cycle - waited > 100000) fail("timeout waiting for the second-to-last tone-symbol");
    end
    if (source_position[SYM] != play_count[SYM]) fail("bench plan: symbols still coming at the last two tone-symbols");
    output_stall = 1'b1;
    wait_cycles(TAIL_HOLD);
    output_stall = 1'b0;
    note($sformatf("output held for %0d cycles across the last two tone-symbols, order kept", TAIL_HOLD));

    wait_traffic_done(400000);
    status_poll(32'h0, 1, "after stalls");
    note($sformatf("random gaps on both inputs and output ready %0d/256 of cycles", output_ready_chance));
  endtask

  // ------------------------------------------------------------------
  // Run extremes: degenerate channels, bit-exact
  // ------------------------------------------------------------------
  // R4: two equal layers at full scale, a zero channel with zero
  // regularization. R5: exponent steps of 0, 1, 6 and 8 with reciprocals
  // in the upper half.
  task automatic test_extremes;
    start_traffic();
    wait_traffic_done(400000);
    status_poll(32'h0, 1, "after the extreme channels");
  endtask

  // ------------------------------------------------------------------
  // Run core_reset: core reset in mid-traffic
  // ------------------------------------------------------------------
  // R6: the reset is asserted 0.2 ns before an edge at which a channel beat
  // would transfer. R3 case A: the core must use the configured values
  // after the reset, not its own reset state.
  task automatic test_core_reset;
    integer    limit;
    integer    chan_next;
    integer    sym_next;
    integer    solved;
    reg        discarded;
    reg        complete;
    reg        found;
    reg [31:0] status;

    start_traffic();
    background_reads = 1'b1;

    // A channel beat in transfer with both streams in mid-slot
    found = 1'b0;
    limit = core_cycle + 300000;
    while (!found) begin
      @(posedge core_clk);
      #(0.7 * core_period);
      if (core_cycle > limit) fail("no cycle found for the core reset");
      if (chan_valid && chan_ready === 1'b1 && source_offset[CHAN] > 0 && source_offset[SYM] >= 8 &&
          output_beats > 0 && reg_req) begin
        chan_next = source_position[CHAN] + 1;
        sym_next  = source_position[SYM] + 1;
        predict_matching(chan_next, sym_next, 1'b0, solved, discarded, complete);
        found = complete && solved > 0;
      end
    end

    #(0.1 * core_period);
    core_reset_assert();
    note("chan_ready, sym_in_ready and sym_out_valid fell 0.2 ns before the edge of a channel transfer");
    expect_cut();
    predict_matching(chan_next, sym_next, 1'b1, solved, discarded, complete);
    status = {29'd0, discarded, 1'b1, 1'b1};
    $display("core reset in channel slot %0d beat %0d and symbol slot %0d beat %0d: %0d later slots expected",
             play_slot[CHAN][chan_next - 1], source_offset[CHAN], play_slot[SYM][sym_next - 1],
             source_offset[SYM], solved);
    core_reset_release();

    // First cycle after the reset: both sources hold a beat, which the
    // edge checks keep from transferring until the core has left reset
    if (!chan_valid || !sym_in_valid) fail("a source was not waiting when the core reset ended");
    wait_cycles(4);
    while (background_count < 8) @(posedge cfg_clk);
    background_reads = 1'b0;
    registers_expect_shadow("after the core reset");
    note("register port kept working and kept its values through the core reset");

    wait_traffic_done(400000);
    status_poll(status, 1, "after the core reset");
    note($sformatf("after the reset both streams resumed in mid-slot and %0d later slots matched their channel", solved));
  endtask

  // ------------------------------------------------------------------
  // Run cfg_reset: register port reset in mid-traffic
  // ------------------------------------------------------------------
  // R3: the core keeps its bundle and keeps working, then takes the reset
  // values (both enables 0) at its next slot start.
  task automatic test_cfg_reset;
    integer slot;
    integer solved;
    integer position;
    reg     discarded;
    reg     complete;

    // The symbol source leaves out slot 2, so slot 3 meets an older factor set
    for (slot = 0; slot < slot_count; slot = slot + 1) begin
      play_whole_slot(CHAN, slot);
      if (slot != 2) play_whole_slot(SYM, slot);
    end
    predict_matching(0, 0, 1'b1, solved, discarded, complete);
    source_release[CHAN] = 1;
    source_release[SYM]  = 1;
    writer_limit[CHAN]   = 1;
    writer_limit[SYM]    = 1;
    start_traffic();

    // Symbols of slot 1 under way, channel waiting at slot 2
    wait_done(CHAN, 1, 200000, "the channel of slot 1");
    wait_started(SYM, 1, 200000, "the symbols of slot 1");
    while (source_position[SYM] == 1 && source_offset[SYM] < sym_beats[1] / 4) @(posedge core_clk);
    if (source_position[SYM] != 1) fail("bench plan: symbol slot 1 ended before the register port reset");
    writer_on = 1'b0;

    // Reset in the acknowledge cycle of a write
    while (register_lock) @(posedge cfg_clk);
    register_lock = 1'b1;
    @(posedge cfg_clk);
    #(cfg_drive);
    reg_req   = 1'b1;
    reg_write = 1'b1;
    reg_addr  = ADDR_REGULARIZATION;
    reg_wdata = 32'h00777777;
    @(posedge cfg_clk);
    if (reg_ack !== 1'b0) fail("reg_ack high before the request was taken");
    #(0.5 * cfg_period);
    if (reg_ack !== 1'b1) fail("reg_ack not high in the cycle after the request");
    cfg_reset_assert();
    reg_req = 1'b0;
    register_lock = 1'b0;
    note("reg_ack fell at once when cfg_rst_n was asserted in its cycle");
    cfg_reset_release();

    // An access in the first cycle after the reset, then the reset values
    begin : first_access
      reg [31:0] unused;
      reg        done;
      register_access(1'b1, ADDR_REGULARIZATION, 32'h000ABCDE, 1'b1, unused, done);
      if (!done) fail("write in the first cycle after the register port reset was lost");
    end
    registers_expect_shadow("after the register port reset");
    status_poll(32'h0, 1, "after the register port reset");
    note("write in the first cycle after cfg_rst_n rose kept, other registers at their reset values");

    // The core finishes slot 1 on its old bundle
    wait_done(SYM, 1, 200000, "the symbols of slot 1");
    wait_outputs(2, 200000, "the output of slot 1");
    repeat (PARAM_SETTLE) @(posedge cfg_clk);
    note("slot 1 went on bit-exact through the register port reset");

    // With both enables 0 no slot may start
    play_ready[CHAN][2]   = 1'b1;
    play_ready[SYM][2]    = 1'b1;
    source_release[CHAN]  = 2;
    source_release[SYM]   = 2;
    expect_not_ready[CHAN] = 1'b1;
    expect_not_ready[SYM]  = 1'b1;
    wait_cycles(400);
    if (!chan_valid || !sym_in_valid) fail("bench plan: a source was not waiting at its slot start");
    expect_not_ready[CHAN] = 1'b0;
    expect_not_ready[SYM]  = 1'b0;
    note("no slot started in 400 cycles after the core took the reset values");

    // Configuration written again
    write_slot_registers(2, 3);
    register_write(ADDR_CONTROL, 32'h3);
    for (position = 3; position < play_count[CHAN]; position = position + 1) play_ready[CHAN][position] = 1'b0;
    for (position = 3; position < play_count[SYM]; position = position + 1) play_ready[SYM][position] = 1'b0;
    writer_previous[CHAN] = 2;
    writer_previous[SYM]  = 2;
    writer_next[CHAN]     = 3;
    writer_next[SYM]      = 3;
    writer_limit[CHAN]    = MAX_PLAY;
    writer_limit[SYM]     = MAX_PLAY;
    writer_on             = 1'b1;
    source_release[CHAN]  = MAX_PLAY;
    source_release[SYM]   = MAX_PLAY;

    wait_traffic_done(400000);
    status_poll(32'h4, 1, "after the skipped symbol slot");
    registers_expect_shadow("at the end");
    note("symbol slot 3 released the older factor set of slot 2 and matched its own");
  endtask

  // ------------------------------------------------------------------
  // Run reset_phases: minimum-length resets across a bundle transfer
  // ------------------------------------------------------------------
  // R3 cases A, B and C, and R6. Each reset follows the write of one key
  // register by 0 to 11 cfg cycles. A four-phase transfer through two-stage
  // synchronizers on both sides takes about eight, so every phase is hit.
  // The key register held a wrong value before, so a lost or mixed bundle
  // shows in the next slot's output.
  localparam integer PHASE_OFFSETS = 12;

  // Reset of the given kind at a time measured from the cfg_clk edge of
  // the key write's reg_ack (ack_time). Kind 0 is the core alone, 1 the
  // register port alone, 2 both with the core first and 3 both with the
  // register port first, each overlap crossing the other's release.
  task automatic phase_reset(input integer kind, input integer offset, input integer sub_cycle,
                             input real ack_time);
    real core_time;
    real cfg_time;

    // Core reset 0.2 ns before a core_clk edge, register port reset 0.5 ns
    // before the cfg_clk edge that ends cycle 'offset'
    core_time = ack_time + offset * cfg_period + sub_cycle * core_period;
    cfg_time  = ack_time + (offset + 1) * cfg_period - 0.5;
    case (kind)
      0: begin
        if (core_time > $realtime) #(core_time - $realtime);
        core_reset_pulse();
      end
      1: begin
        #(cfg_time - $realtime);
        cfg_reset_assert();
        cfg_reset_release();
      end
      2: begin
        if (core_time > $realtime) #(core_time - $realtime);
        fork
          core_reset_pulse();
          begin
            #2.0;
            cfg_reset_assert();
            cfg_reset_release();
          end
        join
      end
      default: begin
        #(cfg_time - $realtime);
        fork
          begin
            cfg_reset_assert();
            cfg_reset_release();
          end
          begin
            #11.0;
            core_reset_pulse();
          end
        join
      end
    endcase
  endtask

  function [31:0] random_legal(input [5:0] address);
    begin
      case (address)
        ADDR_REGULARIZATION: random_legal = random_word(0) & 32'hFFFFFF;
        ADDR_ANCHORS:        random_legal = 2 + random_below(35);
        ADDR_TONES:          random_legal = 1 + random_below(864);
        ADDR_SYMBOLS:        random_legal = 1 + random_below(15);
        default:             random_legal = random_below(32);
      endcase
    end
  endfunction

  task automatic phase_iteration(input integer iteration, input integer kind, input integer offset);
    integer    a_position;
    integer    b_position;
    integer    b_slot;
    integer    key;
    integer    index;
    integer    waited;
    reg [5:0]  key_address;
    reg [31:0] key_value;
    reg [31:0] wrong_value;
    reg [31:0] read_value;
    reg        done;
    reg        core_hit;
    reg        cfg_hit;
    real       ack_time;

    core_hit = kind != 1;
    cfg_hit  = kind != 0;
    a_position = play_count[CHAN] - 1;
    b_slot     = (play_slot[CHAN][a_position] + 1) % slot_count;
    play_whole_slot(CHAN, b_slot);
    play_whole_slot(SYM, b_slot);
    b_position = play_count[CHAN] - 1;

    // Random traffic and register writes, after slot A sampled its registers
    wait_started(SYM, a_position, 200000, "the symbols of the slot before a reset");
    wait_cycles(random_below(sym_beats[play_slot[SYM][a_position]] * 8 + 1000));
    for (index = 0; index < 4; index = index + 1) begin
      key_address = ADDR_REGULARIZATION + random_below(5);
      register_write(key_address, random_legal(key_address));
    end

    key = iteration % 4;
    case (key)
      0: begin key_address = ADDR_ANCHORS;        key_value = slot_anchors[b_slot];        wrong_value = (key_value == 36) ? 35 : key_value + 1; end
      1: begin key_address = ADDR_TONES;          key_value = slot_tones[b_slot];          wrong_value = (key_value == 864) ? 863 : key_value + 1; end
      2: begin key_address = ADDR_REGULARIZATION; key_value = slot_regularization[b_slot]; wrong_value = key_value ^ 32'h5555; end
      default: begin key_address = ADDR_OUTPUT_SHIFT; key_value = slot_shift[b_slot];      wrong_value = key_value ^ 1; end
    endcase
    write_slot_registers(b_slot, b_slot);
    register_write(key_address, wrong_value);
    repeat (30) @(posedge cfg_clk);
    register_write(key_address, key_value);
    ack_time = $realtime - cfg_drive;

    // The reset, while slot B waits and slot A may still run
    fork
      phase_reset(kind, offset, (iteration / 2 + offset) % 4, ack_time);
      begin
        // Sources restart at slot B, and slot A's output ends where it stands.
        // With the core alone reset, slot B is offered at once.
        if (core_hit) begin
          wait (core_rst_n == 1'b0);
          expect_cut();
          restart_position[CHAN] = b_position;
          restart_position[SYM]  = b_position;
          source_restart[CHAN]   = 1'b1;
          source_restart[SYM]    = 1'b1;
          if (!cfg_hit) begin
            play_ready[CHAN][b_position] = 1'b1;
            play_ready[SYM][b_position]  = 1'b1;
            source_release[CHAN]         = b_position;
            source_release[SYM]          = b_position;
          end
        end
      end
    join

    // First access after the reset: the key register written or reset
    if (cfg_hit) begin
      register_access(1'b0, key_address, 32'd0, 1'b1, read_value, done);
      if (!done) fail("read in the first cycle after a register port reset was lost");
      if (read_value !== shadow[key_address])
        fail($sformatf("reset kind %0d offset %0d: register 0x%02h reads 0x%08h after the reset, expected 0x%08h",
                       kind, offset, key_address, read_value, shadow[key_address]));
    end else begin
      register_expect(key_address, key_value, "key register after a core reset");
    end

    if (cfg_hit) begin
      // Slot A finishes on the old bundle when only the register port was
      // reset. Then no slot may start until the registers are written again.
      if (!core_hit) begin
        wait_done(CHAN, a_position, 200000, "the channel of the slot before a reset");
        wait_done(SYM, a_position, 200000, "the symbols of the slot before a reset");
      end
      wait_outputs(segment_count, 200000, "the output of the slot before a reset");
      repeat (PARAM_SETTLE) @(posedge cfg_clk);
      play_ready[CHAN][b_position] = 1'b1;
      play_ready[SYM][b_position]  = 1'b1;
      source_release[CHAN]         = b_position;
      source_release[SYM]          = b_position;
      expect_not_ready[CHAN]       = 1'b1;
      expect_not_ready[SYM]        = 1'b1;
      wait_cycles(300);
      expect_not_ready[CHAN]       = 1'b0;
      expect_not_ready[SYM]        = 1'b0;
      if (!chan_valid) fail("bench plan: the channel source was not waiting at its slot start");
      write_slot_registers(b_slot, b_slot);
      register_write(ADDR_CONTROL, 32'h3);
    end
    expect_slot(b_slot, sym_beats[b_slot]);
    registers_expect_shadow("after a reset");

    waited = core_cycle;
    wait_started(SYM, b_position, 60000, "the symbols of the slot after a reset");
    $display("reset %0d: kind %0d, %0d cfg cycles after the write of 0x%02h, slot %0d started %0d cycles later",
             iteration, kind, offset, key_address, b_slot, core_cycle - waited);
  endtask

  task automatic test_reset_phases;
    integer iteration;
    integer kinds   [0:2*PHASE_OFFSETS+3];
    integer offsets [0:2*PHASE_OFFSETS+3];

    gap_chance[CHAN]    = 32;
    gap_longest[CHAN]   = 8;
    gap_chance[SYM]     = 32;
    gap_longest[SYM]    = 8;
    output_ready_chance = 200;

    // First slot
    play_whole_slot(CHAN, 0);
    play_whole_slot(SYM, 0);
    expect_slot(0, sym_beats[0]);
    write_slot_registers(0, 0);
    register_write(ADDR_CONTROL, 32'h3);
    repeat (PARAM_SETTLE) @(posedge cfg_clk);
    play_ready[CHAN][0] = 1'b1;
    play_ready[SYM][0]  = 1'b1;
    source_release[CHAN] = 0;
    source_release[SYM]  = 0;

    // Core alone and register port alone at every offset, then both
    // together in either order
    for (iteration = 0; iteration < 2 * PHASE_OFFSETS; iteration = iteration + 1) begin
      kinds[iteration]   = iteration % 2;
      offsets[iteration] = iteration / 2;
    end
    kinds[2 * PHASE_OFFSETS]     = 2; offsets[2 * PHASE_OFFSETS]     = 1;
    kinds[2 * PHASE_OFFSETS + 1] = 3; offsets[2 * PHASE_OFFSETS + 1] = 2;
    kinds[2 * PHASE_OFFSETS + 2] = 2; offsets[2 * PHASE_OFFSETS + 2] = 5;
    kinds[2 * PHASE_OFFSETS + 3] = 3; offsets[2 * PHASE_OFFSETS + 3] = 7;
    for (iteration = 0; iteration < 2 * PHASE_OFFSETS + 4; iteration = iteration + 1)
      phase_iteration(iteration, kinds[iteration], offsets[iteration]);

    wait_traffic_done(400000);
    status_poll(32'h0, 1, "after the reset phases");
    note($sformatf("%0d core and %0d register port resets of minimum length, each in its own phase of a bundle transfer",
                   core_resets, cfg_resets));
    note("after each reset the key register read back as specified and the next slot was bit-exact");
  endtask

  // ------------------------------------------------------------------
  // Run framing: framing errors, STATUS and CLEAR_ERRORS
  // ------------------------------------------------------------------
  task automatic test_framing;
    integer position;
    integer solved;
    integer cut_one;
    integer cut_two;
    reg     discarded;
    reg     complete;

    cut_one = (sym_beats[1] / 8) * 4;
    cut_two = (sym_beats[2] / 12) * 4 + 2;

    // Channel: a beat without chan_first at the first slot start, and a
    // partial slot that the next chan_first abandons
    play_add(CHAN, -1, 1, -1, 1'b0, 0, position);
    play_whole_slot(CHAN, 0);
    play_add(CHAN, -1, 165, 1, 1'b1, slot_number[1], position);
    play_whole_slot(CHAN, 1);
    play_whole_slot(CHAN, 2);
    play_whole_slot(CHAN, 3);

    // Symbols: a beat without sym_in_first, slot 1 ended at a tone-symbol
    // boundary and slot 2 inside a tone-symbol by the next sym_in_first
    play_add(SYM, -1, 1, -1, 1'b0, 0, position);
    play_whole_slot(SYM, 0);
    play_add(SYM, 1, cut_one, 1, 1'b1, slot_number[1], position);
    play_add(SYM, 2, cut_two, 2, 1'b1, slot_number[2], position);
    play_whole_slot(SYM, 3);

    predict_matching(0, 0, 1'b1, solved, discarded, complete);
    start_traffic();

    wait_started(CHAN, 3, 200000, "the channel slot after the partial one");
    wait_started(SYM, 4, 200000, "the symbol slot after the cut one");
    status_poll(32'h3, 100, "after the framing errors");
    note("CHAN_FRAME_ERROR and SYM_FRAME_ERROR set, SLOT_DISCARD clear");

    register_write(ADDR_CONTROL, 32'h7);
    status_poll(32'h0, 100, "with CLEAR_ERRORS set");
    register_write(ADDR_CONTROL, 32'h3);
    status_poll(32'h0, 1, "after CLEAR_ERRORS");
    note("CLEAR_ERRORS cleared STATUS");

    wait_traffic_done(400000);
    status_poll(32'h0, 1, "at the end");
    note($sformatf("slot 1 cut after %0d beats and slot 2 after %0d beats gave exactly their complete tone-symbols",
                   cut_one, cut_two));
  endtask

  // ------------------------------------------------------------------
  // Run framing_disabled: first beats in mid-slot with an enable at 0
  // ------------------------------------------------------------------
  // A first beat in mid-slot ends the slot and is dropped while its
  // enable is 0. The beats of its slot that follow stand where a slot
  // must start, so they are dropped too: the dropped channel slot leaves
  // no factor set, and the dropped symbol slot gives no output. Each
  // source starts its next slot only where the slot distance of
  // specification 5.2 stays from -1 to 2.
  task automatic test_framing_disabled;
    integer position;
    integer slot;
    integer cut_channel;
    integer cut_first;
    integer cut_second;
    integer start;

    for (slot = 1; slot < slot_count; slot = slot + 1)
      if (slot_anchors[slot] != slot_anchors[0] || slot_regularization[slot] != slot_regularization[0] ||
          slot_tones[slot] != slot_tones[0] || slot_symbols[slot] != slot_symbols[0] ||
          slot_shift[slot] != slot_shift[0] || slot_number[slot] != slot)
        fail("bench plan: the framing vector set needs equal slot registers and slot numbers 0 to 3");
    cut_channel = chan_beats[1] - 64;
    cut_first   = (sym_beats[0] / 8) * 4;
    cut_second  = (sym_beats[3] / 8) * 4 + 3;

    // Channel: slot 1 cut short by the first beat of slot 2, then slots
    // 3, 0 and 1 whole
    play_add(CHAN, 0, chan_beats[0], -1, 1'b1, 0, position);
    play_add(CHAN, 1, cut_channel, -1, 1'b1, 1, position);
    play_add(CHAN, 2, chan_beats[2], -1, 1'b1, 2, position);
    play_add(CHAN, 3, chan_beats[3], -1, 1'b1, 3, position);
    play_add(CHAN, 0, chan_beats[0], -1, 1'b1, 0, position);
    play_add(CHAN, 1, chan_beats[1], -1, 1'b1, 1, position);

    // Symbols: slot 0 cut short by slot 1, slots 1 and 2 meet the factors
    // of slot 3 and are dropped, slot 3 is cut at beat 3 of a tone-symbol
    // by the first beat of slot 0, and slot 1 meets the older factors of
    // slot 0 and then its own
    play_add(SYM, 0, cut_first, -1, 1'b1, 0, position);
    play_add(SYM, 1, sym_beats[1], -1, 1'b1, 1, position);
    play_add(SYM, 2, sym_beats[2], -1, 1'b1, 2, position);
    play_add(SYM, 3, cut_second, -1, 1'b1, 3, position);
    play_add(SYM, 0, sym_beats[0], -1, 1'b1, 0, position);
    play_add(SYM, 1, sym_beats[1], -1, 1'b1, 1, position);
    expect_slot(0, cut_first);
    expect_slot(3, (cut_second / 4) * 4);
    expect_slot(1, sym_beats[1]);

    write_slot_registers(0, 0);
    register_write(ADDR_CONTROL, 32'h3);
    repeat (PARAM_SETTLE) @(posedge cfg_clk);
    source_release[CHAN] = 1;
    source_release[SYM]  = 0;

    // Channel: CHAN_ENABLE cleared in slot 1, then the first beat of slot 2
    wait_started(CHAN, 1, 100000, "channel slot 1");
    register_write(ADDR_CONTROL, 32'h2);
    repeat (PARAM_SETTLE) @(posedge cfg_clk);
    source_release[CHAN] = 2;
    wait_started(CHAN, 2, 20000, "the first beat of channel slot 2");
    expect_not_ready[CHAN] = 1'b1;
    status_poll(32'h1, 100, "after a mid-slot chan_first with CHAN_ENABLE 0");
    register_write(ADDR_CONTROL, 32'h6);
    status_poll(32'h0, 100, "with CLEAR_ERRORS set");
    register_write(ADDR_CONTROL, 32'h2);
    wait_cycles(300);
    expect_not_ready[CHAN] = 1'b0;
    note("mid-slot chan_first with CHAN_ENABLE 0 dropped with CHAN_FRAME_ERROR, chan_ready low until CHAN_ENABLE was set");

    // The rest of channel slot 2 is dropped once CHAN_ENABLE is set
    register_write(ADDR_CONTROL, 32'h3);
    wait_done(CHAN, 2, 20000, "the rest of channel slot 2");
    status_poll(32'h1, 100, "after the rest of channel slot 2");
    register_write(ADDR_CONTROL, 32'h7);
    status_poll(32'h0, 100, "with CLEAR_ERRORS set");
    register_write(ADDR_CONTROL, 32'h3);
    note($sformatf("%0d beats without chan_first after CHAN_ENABLE was set dropped with CHAN_FRAME_ERROR",
                   chan_beats[2] - 1));

    // Symbol slots 1 and 2 find the factors of slot 3, none of slot 2
    wait_done(SYM, 0, 100000, "the symbols of slot 0");
    source_release[SYM] = 2;
    wait_started(SYM, 1, 20000, "symbol slot 1");
    source_release[CHAN] = 3;
    wait_started(SYM, 2, 100000, "symbol slot 2");
    source_release[CHAN] = 4;
    source_release[SYM]  = 3;
    wait_started(SYM, 3, 100000, "symbol slot 3");
    status_poll(32'h6, 100, "after symbol slots 1 and 2 met the factors of slot 3");
    note("symbol slots 1 and 2 met the factors of slot 3 and were dropped with SLOT_DISCARD, so channel slot 2 left none");
    register_write(ADDR_CONTROL, 32'h7);
    status_poll(32'h0, 100, "with CLEAR_ERRORS set");

    // Symbols: SYM_ENABLE cleared in slot 3, then the first beat of slot 0
    register_write(ADDR_CONTROL, 32'h1);
    repeat (PARAM_SETTLE) @(posedge cfg_clk);
    source_release[SYM] = 4;
    wait_started(SYM, 4, 20000, "the first beat of symbol slot 0");
    expect_not_ready[SYM] = 1'b1;
    status_poll(32'h2, 100, "after a mid-slot sym_in_first with SYM_ENABLE 0");
    wait_outputs(2, 20000, "the output of symbol slot 3");
    register_write(ADDR_CONTROL, 32'h5);
    status_poll(32'h0, 100, "with CLEAR_ERRORS set");
    register_write(ADDR_CONTROL, 32'h1);
    wait_cycles(300);
    expect_not_ready[SYM] = 1'b0;
    note($sformatf("mid-slot sym_in_first at beat 3 of tone-symbol %0d with SYM_ENABLE 0 dropped with SYM_FRAME_ERROR, sym_in_ready low until SYM_ENABLE was set",
                   cut_second / 4));

    // The rest of symbol slot 0 is dropped once SYM_ENABLE is set, with
    // no output before the next sym_in_first
    register_write(ADDR_CONTROL, 32'h3);
    start = core_cycle;
    while (!play_done[SYM][4]) begin
      @(posedge core_clk);
      if (sym_out_valid === 1'b1) fail("output from symbol beats without sym_in_first at a slot start");
      if (core_cycle - start > 40000) fail("timeout waiting for the rest of symbol slot 0");
    end
    status_poll(32'h2, 100, "after the rest of symbol slot 0");
    wait_cycles(200);
    if (sym_out_valid !== 1'b0) fail("output from symbol beats without sym_in_first at a slot start");
    note($sformatf("%0d beats without sym_in_first after SYM_ENABLE was set dropped with SYM_FRAME_ERROR, no output",
                   sym_beats[0] - 1));

    // A proper slot start after that is solved
    source_release[CHAN] = MAX_PLAY;
    source_release[SYM]  = MAX_PLAY;
    wait_traffic_done(200000);
    status_poll(32'h6, 100, "at the end");
    note("symbol slot 1 released the older factors of slot 0 with SLOT_DISCARD and was solved bit-exact");
  endtask

  // ------------------------------------------------------------------
  // Run status_resets: STATUS across minimum-length resets
  // ------------------------------------------------------------------
  // Every channel beat is junk without chan_first, so each one taken is
  // dropped with CHAN_FRAME_ERROR. The first dropped beat starts a status
  // transfer, and a reset follows it by each core cycle of that transfer,
  // with the beat at each core edge of a cfg_clk cycle. STATUS must then
  // follow the core's flags within the bound of interface 3.2.
  localparam integer STATUS_OFFSETS = 31;
  localparam integer RATIO_OFFSETS  = 18;
  localparam integer CLEAR_OFFSETS  = 80;
  localparam integer SECOND_OFFSETS = 40;
  localparam integer ERROR_OFFSETS  = 40;
  localparam integer SECOND_PHASES  = 2;
  localparam integer RATIO_SECONDS  = 16;
  localparam real    STATUS_HOLD    = 200.0;

  real    status_worst_lag;
  real    resume_worst;
  integer status_checks;
  reg     phases_seen [0:3];
  integer error_earliest;
  integer error_latest;

  // STATUS is read back to back until 'hold' past the bound. A read
  // performed later than the bound after the last event must return the
  // flags that the bench expects.
  task automatic status_follow(input string label, input real hold);
    reg [31:0] value;
    real       bound;
    real       performed;
    real       settled;
    real       event_time;

    bound      = 9.0 * core_period + 12.0 * cfg_period;
    event_time = flags_event;
    settled    = -1.0;
    while ($realtime < flags_event + bound + hold) begin
      register_read(ADDR_STATUS, value);
      // the request was taken one cfg_clk period before reg_ack
      performed = $realtime - cfg_drive - cfg_period;
      if (flags_event != event_time) begin
        event_time = flags_event;
        settled    = -1.0;
      end
      if (value !== {29'd0, flags_model}) begin
        if (performed > flags_event + bound)
          fail($sformatf("%s: STATUS reads 0x%08h %0.3f ns after the last event, the core's flags are 0x%0h",
                         label, value, performed - flags_event, flags_model));
        settled = -1.0;
      end else if (settled < 0.0) begin
        settled = performed;
      end
    end
    if (settled - flags_event > status_worst_lag) status_worst_lag = settled - flags_event;
    status_checks = status_checks + 1;
  endtask

  // Flags cleared with the source held, then STATUS 0 and the crossing idle
  task automatic status_quiet(input [31:0] control);
    integer start;
    source_hold[CHAN] = 1'b1;
    register_write(ADDR_CONTROL, control);
    start = core_cycle;
    while (control[0] && source_presented[CHAN]) begin
      @(posedge core_clk);
      if (core_cycle - start > 1000) fail("channel beat not taken with CHAN_ENABLE 1");
    end
    register_write(ADDR_CONTROL, control | 32'h4);
    status_poll(32'h0, 100, "with CLEAR_ERRORS set");
    register_write(ADDR_CONTROL, control);
    flags_model = 3'd0;
    repeat (12) @(posedge cfg_clk);
    status_poll(32'h0, 1, "before a reset");
  endtask

  task automatic wait_chan_transfer(input integer count, input string label);
    integer start;
    start = core_cycle;
    while (transfers[CHAN] == count) begin
      @(posedge core_clk);
      #(0.05 * core_period);
      if (core_cycle - start > 200) fail({"no channel beat taken ", label});
    end
  endtask

  // Kind 0 is a core reset, 1 a register port reset and 2 both at once,
  // each 'offset' core cycles after the first dropped beat. Kind 3 is a
  // register port reset with STATUS at CHAN_FRAME_ERROR, then a core reset
  // 'offset' core cycles after cfg_rst_n rises. Kind 4 is a core reset
  // 'offset' core cycles after the reg_ack of a CLEAR_ERRORS write with
  // STATUS at CHAN_FRAME_ERROR, so that it can hit the transfer of the
  // cleared flags. With 'second' at 0 or more, a second core reset
  // follows the beats' return by that many core cycles.
  task automatic status_iteration(input integer kind, input integer offset, input integer phase,
                                  input integer second);
    integer earlier;
    integer taken;
    real    position;
    real    reset_time;
    real    resume;
    real    leave;
    string  label;

    label = $sformatf("reset kind %0d offset %0d phase %0d second %0d", kind, offset, phase, second);
    status_quiet(32'h1);

    // First dropped beat on a different core edge of the cfg_clk cycle
    // for each phase
    @(posedge cfg_clk);
    repeat (phase + 1) @(posedge core_clk);
    #(0.5 * core_period);
    earlier = transfers[CHAN];
    source_hold[CHAN] = 1'b0;
    wait_chan_transfer(earlier, "with CHAN_ENABLE 1");
    position = transfer_time[CHAN] - last_cfg_edge;
    if (position < 0.0) position = position + cfg_period;
    phases_seen[$rtoi(position / core_period) % 4] = 1'b1;

    // Resets
    taken = -1;
    if (kind == 4) begin
      status_poll(32'h1, 100, {label, ", before the clear"});
      source_hold[CHAN] = 1'b1;
      while (source_presented[CHAN]) @(posedge core_clk);
      register_write(ADDR_CONTROL, 32'h5);
      reset_time = $realtime - cfg_drive + (offset + 0.8) * core_period;
      #(reset_time - $realtime);
      core_reset_assert();
      core_reset_release();
    end else if (kind == 3) begin
      status_poll(32'h1, 100, {label, ", before the resets"});
      cfg_reset_assert();
      cfg_reset_release();
      #((offset + 0.25 * phase) * core_period);
      core_reset_assert();
      taken = transfers[CHAN];
      core_reset_release();
    end else begin
      reset_time = transfer_time[CHAN] + (offset + 0.8) * core_period;
      #(reset_time - $realtime);
      case (kind)
        0: begin
          core_reset_assert();
          core_reset_release();
        end
        1: begin
          cfg_reset_assert();
          cfg_reset_release();
        end
        default: begin
          taken = transfers[CHAN];
          fork
            begin
              core_reset_assert();
              core_reset_release();
            end
            begin
              cfg_reset_assert();
              cfg_reset_release();
            end
          join
        end
      endcase
    end

    // Beats return once the core holds a bundle (interface 4.1), and an
    // optional second core reset follows them
    if (kind == 0) begin
      leave   = flags_event;
      earlier = transfers[CHAN];
      wait_chan_transfer(earlier, {"after the core reset, ", label});
      resume = transfer_time[CHAN] - leave;
      if (resume > resume_worst) resume_worst = resume;
      if (resume > 10.0 * core_period + 8.0 * cfg_period)
        fail($sformatf("%s: first beat taken %0.3f ns after the core left reset", label, resume));
      if (second >= 0) begin
        reset_time = transfer_time[CHAN] + (second + 0.8) * core_period;
        #(reset_time - $realtime);
        core_reset_assert();
        core_reset_release();
        earlier = transfers[CHAN];
        wait_chan_transfer(earlier, {"after the second core reset, ", label});
      end
    end

    status_follow(label, STATUS_HOLD);

    // Both enables at 0 after a register port reset
    if (kind >= 1 && kind <= 3) begin
      if (taken >= 0 && transfers[CHAN] != taken)
        fail($sformatf("%s: channel beats taken after the core reset with CHAN_ENABLE at its reset value 0", label));
      if (!chan_valid) fail("bench plan: the channel source was not presenting a beat");
      expect_not_ready[CHAN] = 1'b1;
      wait_cycles(40);
      expect_not_ready[CHAN] = 1'b0;
      registers_expect_shadow({label, ", after the register port reset"});
    end
  endtask

  // Register port reset 'offset' cfg_clk cycles after the reg_ack of a
  // write that sets CHAN_ENABLE, with both clocks at the same period. At
  // offset -1 the reset comes in the request's cycle and loses the write.
  task automatic ratio_iteration(input integer offset, output reg written);
    reg [31:0] unused;
    reg        done;
    real       request_time;
    string     label;

    label = $sformatf("1:1 register port reset %0d cycles after reg_ack", offset);
    status_quiet(32'h0);
    source_hold[CHAN] = 1'b0;
    wait_cycles(2);
    fork
      register_access(1'b1, ADDR_CONTROL, 32'h1, 1'b0, unused, done);
      begin
        wait (reg_req === 1'b1);
        @(posedge cfg_clk);
        request_time = $realtime;
        #(request_time + (offset + 2) * cfg_period - 0.5 - $realtime);
        cfg_reset_assert();
        cfg_reset_release();
      end
    join
    if (offset >= 0 && !done) fail({label, ": the write was lost"});
    status_follow(label, STATUS_HOLD);
    if (!chan_valid) fail("bench plan: the channel source was not presenting a beat");
    expect_not_ready[CHAN] = 1'b1;
    wait_cycles(40);
    expect_not_ready[CHAN] = 1'b0;
    registers_expect_shadow({label, ", after the register port reset"});
    written = flags_model[0];
  endtask

  // Two core resets with STATUS at CHAN_FRAME_ERROR. The second follows
  // the beat dropped after the first by 'second' core cycles, and the
  // next beat is taken 'error' core cycles after chan_ready returns.
  // STATUS must then hold the flag for one more status round.
  task automatic second_reset_iteration(input integer second, input integer error, input integer phase);
    integer earlier;
    integer start;
    integer delay;
    real    leave;
    real    resume;
    real    reset_time;
    string  label;

    label = $sformatf("two core resets, second %0d, error %0d, phase %0d", second, error, phase);

    // First reset, with a beat waiting in it
    @(posedge core_clk);
    #(0.8 * core_period);
    core_reset_assert();
    source_hold[CHAN] = 1'b0;
    core_reset_release();
    leave   = flags_event;
    earlier = transfers[CHAN];
    wait_chan_transfer(earlier, {"after the first core reset, ", label});
    source_hold[CHAN] = 1'b1;
    resume = transfer_time[CHAN] - leave;
    if (resume > resume_worst) resume_worst = resume;
    if (resume > 10.0 * core_period + 8.0 * cfg_period)
      fail($sformatf("%s: first beat taken %0.3f ns after the core left reset", label, resume));

    // Second reset
    reset_time = transfer_time[CHAN] + (second + 0.8) * core_period;
    #(reset_time - $realtime);
    core_reset_assert();
    core_reset_release();
    leave = flags_event;

    // Next beat, counted from the first edge that can take it
    start = core_cycle;
    @(posedge core_clk);
    #(0.05 * core_period);
    while (chan_ready !== 1'b1) begin
      @(posedge core_clk);
      #(0.05 * core_period);
      if (core_cycle - start > 200) fail({"chan_ready low after the second core reset, ", label});
    end
    repeat (error) begin
      @(posedge core_clk);
      #(0.05 * core_period);
    end
    earlier = transfers[CHAN];
    source_hold[CHAN] = 1'b0;
    wait_chan_transfer(earlier, {"after the second core reset, ", label});
    source_hold[CHAN] = 1'b1;
    delay = $rtoi((transfer_time[CHAN] - leave) / core_period + 0.5);
    if (delay < error_earliest) error_earliest = delay;
    if (delay > error_latest) error_latest = delay;

    status_follow(label, 8.0 * core_period + 8.0 * cfg_period);
  endtask

  // Phase p runs with cfg_clk p/phases of a core_clk period later. A last
  // shift completes the period, so the sections after the sweep keep their
  // phase of cfg_clk against core_clk.
  task automatic second_reset_sweep(input integer seconds, input integer errors, input integer phases);
    integer second;
    integer error;
    integer phase;

    status_quiet(32'h3);
    source_hold[CHAN] = 1'b0;
    status_poll(32'h1, 100, "before the core reset pairs");
    source_hold[CHAN] = 1'b1;
    error_earliest = 1000000;
    error_latest   = -1;
    for (phase = 0; phase < phases; phase = phase + 1) begin
      if (phase > 0) cfg_clock_shift(core_period / phases);
      for (second = 0; second < seconds; second = second + 1)
        for (error = 0; error < errors; error = error + 1)
          second_reset_iteration(second, error, phase);
    end
    if (phases > 1) cfg_clock_shift(core_period / phases);
  endtask

  task automatic test_status_resets;
    integer position;
    integer kind;
    integer offset;
    integer phase;
    integer second;
    integer written;
    integer phase_count;
    reg     taken;
    real    rated_lag;

    status_worst_lag = 0.0;
    resume_worst     = 0.0;
    status_checks    = 0;
    for (phase = 0; phase < 4; phase = phase + 1) phases_seen[phase] = 1'b0;
    flags_model      = 3'd0;
    flags_model_on   = 1'b1;
    play_add(CHAN, -1, 1000000000, -1, 1'b0, 0, position);

    // Each reset alone and both at once, in each cycle of a status transfer
    for (kind = 0; kind < 3; kind = kind + 1)
      for (offset = 0; offset < STATUS_OFFSETS; offset = offset + 1)
        for (phase = 0; phase < 4; phase = phase + 1)
          status_iteration(kind, offset, phase, -1);
    phase_count = 0;
    for (phase = 0; phase < 4; phase = phase + 1) phase_count = phase_count + phases_seen[phase];
    if (phase_count != 4) fail($sformatf("bench plan: the first dropped beat fell on %0d of 4 core edges of a cfg cycle", phase_count));
    note($sformatf("core reset, register port reset and both, 0 to %0d core cycles after the first dropped beat, at each core edge of a cfg cycle",
                   STATUS_OFFSETS - 1));

    // Two core resets, the second after the beats return
    for (offset = 2; offset <= 4; offset = offset + 1)
      for (second = 15; second <= 21; second = second + 1)
        for (phase = 0; phase < 4; phase = phase + 1)
          status_iteration(0, offset, phase, second);
    note("two core resets, the second 15 to 21 core cycles after the dropped beats returned");

    // Register port reset with STATUS set, then a core reset
    for (offset = 0; offset <= 12; offset = offset + 1)
      for (phase = 0; phase < 2; phase = phase + 1)
        status_iteration(3, offset, phase, -1);
    note("register port reset with STATUS set, then a core reset 0 to 12 core cycles after cfg_rst_n rose");

    // Core reset in the transfer of flags cleared by CLEAR_ERRORS
    for (offset = 0; offset < CLEAR_OFFSETS; offset = offset + 1)
      for (phase = 0; phase < 2; phase = phase + 1)
        status_iteration(4, offset, phase, -1);
    note($sformatf("core reset 0 to %0d core cycles after a CLEAR_ERRORS write with STATUS set", CLEAR_OFFSETS - 1));

    // Second core reset in each core cycle of the status rounds after a first
    second_reset_sweep(SECOND_OFFSETS, ERROR_OFFSETS, SECOND_PHASES);
    note($sformatf("two core resets at %0d phases, the second 0 to %0d core cycles after the beat dropped after the first, the next beat %0d to %0d core cycles after the core left the second",
                   SECOND_PHASES, SECOND_OFFSETS - 1, error_earliest, error_latest));
    note($sformatf("after every core reset the dropped beats returned within %0.3f ns of the core leaving reset",
                   resume_worst));
    rated_lag = status_worst_lag;
    $display("FIGURE status_lag_ns %0.3f", rated_lag);
    note($sformatf("%0d STATUS checks at 1.0 GHz and 250 MHz, worst lag %0.3f ns, bound %0.1f ns", status_checks,
                   rated_lag, 9.0 * core_period + 12.0 * cfg_period));

    // Bundle crossing at a 1:1 ratio, the register port reset in each cfg
    // cycle of a transfer, at four phases of cfg_clk against core_clk
    core_clock_period(cfg_period);
    status_worst_lag = 0.0;
    status_checks    = 0;
    written          = 0;
    for (phase = 0; phase < 4; phase = phase + 1) begin
      cfg_clock_shift(0.25 * cfg_period);
      for (offset = -1; offset < RATIO_OFFSETS; offset = offset + 1) begin
        ratio_iteration(offset, taken);
        written = written + taken;
      end
    end
    note($sformatf("1:1 clocks: %0d register port resets -1 to %0d cycles after reg_ack, the core took the write before the reset values in %0d, CHAN_ENABLE 0 after every one",
                   4 * (RATIO_OFFSETS + 1), RATIO_OFFSETS - 1, written));

    // Two core resets at 1:1, over one status round of each offset
    second_reset_sweep(RATIO_SECONDS, RATIO_SECONDS, 1);
    note($sformatf("1:1 clocks: two core resets, the second 0 to %0d cycles after the beat dropped after the first, the next beat %0d to %0d cycles after the core left the second",
                   RATIO_SECONDS - 1, error_earliest, error_latest));
    note($sformatf("1:1 clocks: STATUS worst lag %0.3f ns, bound %0.1f ns", status_worst_lag,
                   9.0 * core_period + 12.0 * cfg_period));
  endtask

  // ------------------------------------------------------------------
  // Run config: register map and enables
  // ------------------------------------------------------------------
  task automatic test_config;
    integer    address;
    integer    index;
    integer    position;
    integer    solved;
    reg        discarded;
    reg [31:0] value;
    reg [5:0]  burst_address [0:9];
    reg        burst_write   [0:9];
    reg [31:0] burst_data    [0:9];
    reg [5:0]  table_address  [0:31];
    reg [31:0] table_data     [0:31];
    reg [31:0] table_expected [0:31];


    // Reset values
    for (address = 0; address < 64; address = address + 1)
      register_expect(address[5:0], (address == ADDR_STATUS) ? 32'd0 : shadow[address], "reset value");
    note("reset values, ID 0x43500001 and zero at every unlisted address");

    // Read and write, with clamps
    table_address[0]  = ADDR_CONTROL;        table_data[0]  = 32'hFFFFFFFF; table_expected[0]  = 32'h7;
    table_address[1]  = ADDR_CONTROL;        table_data[1]  = 32'h5;        table_expected[1]  = 32'h5;
    table_address[2]  = ADDR_CONTROL;        table_data[2]  = 32'h0;        table_expected[2]  = 32'h0;
    table_address[3]  = ADDR_REGULARIZATION; table_data[3]  = 32'hFFFFFFFF; table_expected[3]  = 32'hFFFFFF;
    table_address[4]  = ADDR_REGULARIZATION; table_data[4]  = 32'h123456;   table_expected[4]  = 32'h123456;
    table_address[5]  = ADDR_REGULARIZATION; table_data[5]  = 32'h0;        table_expected[5]  = 32'h0;
    table_address[6]  = ADDR_ANCHORS;        table_data[6]  = 0;            table_expected[6]  = 2;
    table_address[7]  = ADDR_ANCHORS;        table_data[7]  = 1;            table_expected[7]  = 2;
    table_address[8]  = ADDR_ANCHORS;        table_data[8]  = 2;            table_expected[8]  = 2;
    table_address[9]  = ADDR_ANCHORS;        table_data[9]  = 17;           table_expected[9]  = 17;
    table_address[10] = ADDR_ANCHORS;        table_data[10] = 36;           table_expected[10] = 36;
    table_address[11] = ADDR_ANCHORS;        table_data[11] = 37;           table_expected[11] = 36;
    table_address[12] = ADDR_ANCHORS;        table_data[12] = 40;           table_expected[12] = 36;
    table_address[13] = ADDR_ANCHORS;        table_data[13] = 63;           table_expected[13] = 36;
    table_address[14] = ADDR_ANCHORS;        table_data[14] = 35;           table_expected[14] = 35;
    table_address[15] = ADDR_TONES;          table_data[15] = 0;            table_expected[15] = 1;
    table_address[16] = ADDR_TONES;          table_data[16] = 1;            table_expected[16] = 1;
    table_address[17] = ADDR_TONES;          table_data[17] = 500;          table_expected[17] = 500;
    table_address[18] = ADDR_TONES;          table_data[18] = 864;          table_expected[18] = 864;
    table_address[19] = ADDR_TONES;          table_data[19] = 865;          table_expected[19] = 864;
    table_address[20] = ADDR_TONES;          table_data[20] = 1000;         table_expected[20] = 864;
    table_address[21] = ADDR_TONES;          table_data[21] = 1023;         table_expected[21] = 864;
    table_address[22] = ADDR_TONES;          table_data[22] = 819;          table_expected[22] = 819;
    table_address[23] = ADDR_SYMBOLS;        table_data[23] = 0;            table_expected[23] = 1;
    table_address[24] = ADDR_SYMBOLS;        table_data[24] = 1;            table_expected[24] = 1;
    table_address[25] = ADDR_SYMBOLS;        table_data[25] = 7;            table_expected[25] = 7;
    table_address[26] = ADDR_SYMBOLS;        table_data[26] = 15;           table_expected[26] = 15;
    table_address[27] = ADDR_SYMBOLS;        table_data[27] = 14;           table_expected[27] = 14;
    table_address[28] = ADDR_OUTPUT_SHIFT;   table_data[28] = 32'hFFFFFFFF; table_expected[28] = 32'h1F;
    table_address[29] = ADDR_OUTPUT_SHIFT;   table_data[29] = 17;           table_expected[29] = 17;
    table_address[30] = ADDR_OUTPUT_SHIFT;   table_data[30] = 0;            table_expected[30] = 0;
    for (index = 0; index < 31; index = index + 1) begin
      register_write(table_address[index], table_data[index]);
      register_expect(table_address[index], table_expected[index], "read after write");
    end
    note("every register written and read back, ANCHORS, TONES and SYMBOLS clamped");

    // Read-only and unlisted addresses ignore writes
    table_address[0] = ADDR_STATUS;
    table_address[1] = ADDR_ID;
    table_address[2] = 6'h06;
    table_address[3] = 6'h07;
    table_address[4] = 6'h09;
    table_address[5] = 6'h0E;
    table_address[6] = 6'h10;
    table_address[7] = 6'h3F;
    for (index = 0; index < 8; index = index + 1) begin
      register_write(table_address[index], (table_address[index] == ADDR_ID) ? 32'h0 : 32'hFFFFFFFF);
      register_expect(table_address[index], shadow[table_address[index]], "read-only or unlisted address after a write");
    end
    registers_expect_shadow("after writes to read-only and unlisted addresses");
    note("writes to STATUS, ID and unlisted addresses ignored");

    // Back-to-back accesses: the next request in the cycle after reg_ack
    burst_write[0] = 1'b1; burst_address[0] = ADDR_REGULARIZATION; burst_data[0] = 32'h00ABCDEF;
    burst_write[1] = 1'b0; burst_address[1] = ADDR_REGULARIZATION; burst_data[1] = 32'h0;
    burst_write[2] = 1'b1; burst_address[2] = ADDR_TONES;          burst_data[2] = 32'd123;
    burst_write[3] = 1'b0; burst_address[3] = ADDR_TONES;          burst_data[3] = 32'h0;
    burst_write[4] = 1'b0; burst_address[4] = ADDR_ID;             burst_data[4] = 32'h0;
    burst_write[5] = 1'b1; burst_address[5] = ADDR_REGULARIZATION; burst_data[5] = 32'h000F0F0F;
    burst_write[6] = 1'b1; burst_address[6] = ADDR_ANCHORS;        burst_data[6] = 32'd9;
    burst_write[7] = 1'b0; burst_address[7] = ADDR_REGULARIZATION; burst_data[7] = 32'h0;
    burst_write[8] = 1'b0; burst_address[8] = ADDR_ANCHORS;        burst_data[8] = 32'h0;
    burst_write[9] = 1'b0; burst_address[9] = ADDR_STATUS;         burst_data[9] = 32'h0;
    while (register_lock) @(posedge cfg_clk);
    register_lock = 1'b1;
    @(posedge cfg_clk);
    #(cfg_drive);
    for (index = 0; index < 10; index = index + 1) begin
      reg_req   = 1'b1;
      reg_write = burst_write[index];
      reg_addr  = burst_address[index];
      reg_wdata = burst_data[index];
      @(posedge cfg_clk);
      if (reg_ack !== 1'b0) fail("reg_ack high when a back-to-back request was presented");
      @(posedge cfg_clk);
      if (reg_ack !== 1'b1) fail($sformatf("back-to-back access %0d not acknowledged in the next cycle", index));
      if (burst_write[index]) begin
        if (reg_rdata !== 32'd0) fail("reg_rdata not zero after a back-to-back write");
        shadow_write(burst_address[index], burst_data[index]);
      end else begin
        value = (burst_address[index] == ADDR_STATUS) ? 32'd0 : shadow[burst_address[index]];
        if (reg_rdata !== value)
          fail($sformatf("back-to-back read %0d of 0x%02h gives 0x%08h, expected 0x%08h", index,
                         burst_address[index], reg_rdata, value));
      end
      #(cfg_drive);
    end
    reg_req = 1'b0;
    register_lock = 1'b0;
    registers_expect_shadow("after back-to-back accesses");
    note("ten back-to-back accesses at one every two cycles, each read returning the last write");

    // Enables: slot 0 waits at its start with both enables 0
    write_slot_registers(0, 0);
    register_write(ADDR_CONTROL, 32'h0);
    play_whole_slot(CHAN, 0);
    play_whole_slot(CHAN, 1);
    play_whole_slot(SYM, 0);
    expect_slot(0, sym_beats[0]);
    repeat (PARAM_SETTLE) @(posedge cfg_clk);
    play_ready[CHAN][0] = 1'b1;
    play_ready[CHAN][1] = 1'b1;
    play_ready[SYM][0]  = 1'b1;
    source_release[CHAN] = 0;
    source_release[SYM]  = 0;
    expect_not_ready[CHAN] = 1'b1;
    expect_not_ready[SYM]  = 1'b1;
    wait_cycles(300);
    if (!chan_valid || !sym_in_valid) fail("bench plan: a source was not waiting at its slot start");
    expect_not_ready[CHAN] = 1'b0;
    expect_not_ready[SYM]  = 1'b0;
    note("chan_ready and sym_in_ready low at a slot start with both enables 0");

    // CHAN_ENABLE alone, cleared again in mid-slot: the slot completes
    register_write(ADDR_CONTROL, 32'h1);
    wait_started(CHAN, 0, 20000, "the channel slot after CHAN_ENABLE");
    while (source_position[CHAN] == 0 && source_offset[CHAN] < 64) @(posedge core_clk);
    register_write(ADDR_CONTROL, 32'h0);
    wait_done(CHAN, 0, 100000, "the channel slot after CHAN_ENABLE was cleared");
    note("channel slot completed after CHAN_ENABLE was cleared in mid-slot");

    // SYM_ENABLE 0 keeps the symbols out once the factors are complete
    expect_not_ready[SYM] = 1'b1;
    wait_cycles(12000);
    expect_not_ready[SYM] = 1'b0;
    note("sym_in_ready low for 12000 cycles after the channel slot with SYM_ENABLE 0");

    // SYM_ENABLE alone: the symbol slot runs, the next channel slot waits
    register_write(ADDR_CONTROL, 32'h2);
    wait_done(SYM, 0, 100000, "the symbol slot after SYM_ENABLE");
    wait_outputs(1, 100000, "the output of slot 0");
    source_release[CHAN] = 1;
    expect_not_ready[CHAN] = 1'b1;
    wait_cycles(300);
    if (!chan_valid) fail("bench plan: the channel source was not waiting at its slot start");
    expect_not_ready[CHAN] = 1'b0;
    if (play_started[CHAN][1]) fail("a channel slot started with CHAN_ENABLE 0");
    note("symbol slot bit-exact with SYM_ENABLE alone, next channel slot held with CHAN_ENABLE 0");

    wait_cycles(DRAIN_CYCLES);
    if (sym_out_valid !== 1'b0) fail("sym_out_valid high after the last expected beat");
    if (monitor_segment < segment_count) fail("output of slot 0 incomplete");
    status_poll(32'h0, 1, "at the end");
    note($sformatf("%0d output beats bit-exact", output_beats));
  endtask

  // ------------------------------------------------------------------
  // Bench start and run selection
  // ------------------------------------------------------------------
  string  test_name;
  string  case_name;
  integer seed;
  integer watchdog_ns;

  initial begin : bench_init
    integer stream;
    integer position;

    $timeformat(-9, 3, " ns", 0);
    core_rst_n    = 1'b0;
    cfg_rst_n     = 1'b0;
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

    bench_failed        = 1'b0;
    core_checks_on      = 1'b0;
    cfg_checks_on       = 1'b0;
    monitor_on          = 1'b0;
    output_stall        = 1'b0;
    output_ready_chance = 256;
    output_hold         = 1'b0;
    output_held         = 65'd0;
    core_release_edges  = 0;
    last_chan_transfer  = -10;
    last_progress       = 0;
    tone_symbols        = 0;
    first_tone_symbol_cycle = 0;
    last_tone_symbol_cycle  = 0;
    segment_count       = 0;
    monitor_segment     = 0;
    monitor_offset      = 0;
    output_beats        = 0;
    register_lock       = 1'b0;
    cfg_reset_epoch     = 0;
    cfg_release_edges   = 0;
    previous_req        = 1'b0;
    previous_ack        = 1'b0;
    register_reads      = 0;
    register_writes     = 0;
    writer_on           = 1'b0;
    writer_double       = 1'b0;
    background_reads    = 1'b0;
    background_count    = 0;
    request_pending     = 1'b0;
    request_done        = 1'b0;
    request_result      = 32'd0;
    core_resets         = 0;
    cfg_resets          = 0;
    flags_model_on      = 1'b0;
    flags_model         = 3'd0;
    flags_event         = 0.0;
    last_cfg_edge       = 0.0;
    slot_count          = 0;
    shadow_reset();
    for (stream = 0; stream < 2; stream = stream + 1) begin
      play_count[stream]       = 0;
      source_position[stream]  = 0;
      source_offset[stream]    = 0;
      source_gap[stream]       = 0;
      source_release[stream]   = MAX_PLAY;
      source_presented[stream] = 1'b0;
      source_restart[stream]   = 1'b0;
      source_hold[stream]      = 1'b0;
      transfer_time[stream]    = 0.0;
      restart_position[stream] = 0;
      gap_chance[stream]       = 0;
      gap_longest[stream]      = 1;
      transfers[stream]        = 0;
      expect_not_ready[stream] = 1'b0;
      writer_next[stream]      = 0;
      writer_previous[stream]  = -1;
      writer_limit[stream]     = MAX_PLAY;
      for (position = 0; position < MAX_PLAY; position = position + 1) begin
        play_ready[stream][position]   = 1'b0;
        play_started[stream][position] = 1'b0;
        play_done[stream][position]    = 1'b0;
      end
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    random_state = 32'h9E3779B9 ^ (seed * 32'h01000193);
    if (random_state == 32'd0) random_state = 32'h1;
    core_cycle = 0;
    cfg_cycle  = 0;
  end

  initial begin : watchdog
    wait (test_name.len() > 0);
    watchdog_ns = (test_name == "workload" || test_name == "status_resets") ? 1500000 : 1000000;
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog: %s still running after %0d ns", test_name, watchdog_ns));
  end

  initial begin : run
    integer index;
    #0.01;
    $display("run %s, seed %0d, core_clk %0.3f ns, cfg_clk %0.3f ns", test_name, seed, core_period, cfg_period);
    case (test_name)
      "config":                                    case_name = "slots";
      "core_reset", "cfg_reset", "reset_phases":   case_name = "resets";
      "framing_disabled", "status_resets":         case_name = "framing";
      default:                                     case_name = test_name;
    endcase
    load_case(case_name);
    release_initial_resets();
    if (test_name == "workload" || test_name == "slots" || test_name == "stalls" || test_name == "extremes" ||
        test_name == "core_reset")
      play_all_slots();
    case (test_name)
      "workload":         test_workload();
      "slots":            test_slots();
      "stalls":           test_stalls(seed);
      "extremes":         test_extremes();
      "core_reset":       test_core_reset();
      "cfg_reset":        test_cfg_reset();
      "reset_phases":     test_reset_phases();
      "framing":          test_framing();
      "framing_disabled": test_framing_disabled();
      "status_resets":    test_status_resets();
      "config":           test_config();
      default:            fail({"unknown test ", test_name});
    endcase
    if (bench_failed) begin
      #1.0;
    end
    for (index = 0; index < check_notes.size(); index = index + 1)
      $display("CHECK %s", check_notes[index]);
    $display("CHECK %0d register reads and %0d writes, %0d channel and %0d symbol beats in, %0d out, %0d cycles",
             register_reads, register_writes, transfers[CHAN], transfers[SYM], output_beats, core_cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
