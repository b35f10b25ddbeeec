// ------------------------------------------------------------------
// symbol_path.v : symbol input, lanes F and B, and output
// ------------------------------------------------------------------
module symbol_path (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  // symbol streams
  input  wire         sym_in_valid,
  input  wire         sym_in_first,
  input  wire [1:0]   sym_in_slot,
  input  wire [63:0]  sym_in_data,
  output wire         sym_in_accept_ready,
  input  wire         sym_in_port_ready,
  output wire         sym_out_valid_int,
  output wire         sym_out_first,
  output wire [63:0]  sym_out_data,
  input  wire         sym_out_ready,

  // configuration and status
  input  wire [9:0]   cfg_tones,
  input  wire [3:0]   cfg_symbols,
  input  wire [4:0]   cfg_out_shift,
  input  wire         cfg_sym_enable,
  output wire         sym_frame_error,
  output wire         slot_discard,

  // factor sets
  input  wire         set_valid,
  input  wire         set_pair,
  input  wire [1:0]   set_slot,
  input  wire [5:0]   set_anchors,
  output wire         set_accept,
  output wire         set_drop,
  output reg          release_valid,
  output reg          release_pair,

  // factor bank reads
  input  wire         phase,
  output wire         f_rd_en,
  output wire         f_rd_pair,
  output wire [7:0]   f_rd_addr_even,
  output wire [7:0]   f_rd_addr_odd,
  input  wire [127:0] f_rd_even,
  input  wire [127:0] f_rd_odd,
  output wire         b_rd_en,
  output wire         b_rd_pair,
  output wire [7:0]   b_rd_addr_even,
  output wire [7:0]   b_rd_addr_odd,
  input  wire [127:0] b_rd_even,
  input  wire [127:0] b_rd_odd
);

  localparam TAG_W    = 35;
  localparam T_VALID  = 0;
  localparam T_MARKER = 1;
  localparam T_THREAD = 2;
  localparam T_SLOT   = 3;
  localparam T_PAIR   = 4;
  localparam T_LAST   = 6;

  // ------------------------------------------------------------------
  // Schedule timing
  // ------------------------------------------------------------------
  // A tone-symbol is admitted every 32 cycles and follows a fixed
  // schedule of 127 cycles. offset counts within the 32-cycle period and
  // instance j holds the tone admitted j periods ago, so its schedule
  // cycle is 32 j + offset.
  localparam [4:0] ADMIT_OFFSET   = 5'd31;
  localparam [4:0] RELEASE_OFFSET = 5'd29;
  localparam [4:0] CHECK_OFFSET   = 5'd16;

  reg  [4:0]         offset;
  reg                holding;
  reg                run;
  reg  [4*TAG_W-1:0] instances;
  wire               aligned;
  wire [1:0]         busy;

  wire [TAG_W-1:0] newest = instances[0 +: TAG_W];
  wire [TAG_W-1:0] checked = instances[2*TAG_W +: TAG_W];
  wire [TAG_W-1:0] oldest = instances[3*TAG_W +: TAG_W];

  // Lane F reads on phase 0 at odd offsets and lane B on phase 1. run is
  // the registered form of (aligned and not holding), taken one cycle ahead
  // because phase toggles every cycle. It enables most of the lane
  // registers, so it leaves a flop.
  assign aligned = (offset[0] != phase);

  // The lanes stop before cycle 81 of a tone-symbol, two cycles before
  // lane B first writes the thread's result file, until that file has
  // drained. At this point only one read of lane F is in flight, and
  // interp_lane keeps the chunk it overwrites. The stop lasts an even number of cycles so the
  // read phases stay in step.
  wire hold_condition = checked[T_VALID] & busy[checked[T_THREAD]];

  reg       holding_next;
  wire [4:0] offset_next = run ? offset + 5'd1 : offset;

  always @(*) begin
    if (holding) begin
      holding_next = aligned || hold_condition;
    end else begin
      holding_next = run && (offset == CHECK_OFFSET) && hold_condition;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      holding <= 1'b0;
      run <= 1'b0;
    end else begin
      holding <= holding_next;
      run <= (offset_next[0] == phase) && !holding_next;
    end
  end

  // ------------------------------------------------------------------
  // Admission and instances
  // ------------------------------------------------------------------
  wire             head_valid;
  wire [TAG_W-1:0] head_tag;
  wire             admit = run & (offset == ADMIT_OFFSET) & head_valid;
  wire             new_thread = ~newest[T_THREAD];
  wire [TAG_W-1:0] admitted = head_valid ? head_tag : {TAG_W{1'b0}};

  always @(posedge clk) begin
    if (rst) begin
      offset <= 5'd0;
      instances <= {4*TAG_W{1'b0}};
    end else if (run) begin
      offset <= offset_next;
      if (offset == ADMIT_OFFSET) begin
        instances <= {instances[0 +: 3*TAG_W], admitted[TAG_W-1:T_THREAD+1], new_thread, admitted[T_THREAD-1:0]};
      end
    end
  end

  // ------------------------------------------------------------------
  // Release of a factor pair after the slot's last tone-symbol
  // ------------------------------------------------------------------
  always @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
      release_pair <= 1'b0;
    end else begin
      release_valid <= run && (offset == RELEASE_OFFSET) && (oldest[T_MARKER] || (oldest[T_VALID] && oldest[T_LAST]));
      release_pair <= oldest[T_PAIR];
    end
  end

  // ------------------------------------------------------------------
  // Symbol input
  // ------------------------------------------------------------------
  wire         slot_free = run & (offset == 5'd29) & newest[T_VALID];
  wire [511:0] slot_data;
  wire [255:0] load_data = newest[T_SLOT] ? slot_data[511:256] : slot_data[255:0];

  symbol_input input_stage (
    .clk                 (clk),
    .rst                 (rst),
    .sym_in_valid        (sym_in_valid),
    .sym_in_first        (sym_in_first),
    .sym_in_slot         (sym_in_slot),
    .sym_in_data         (sym_in_data),
    .sym_in_accept_ready (sym_in_accept_ready),
    .sym_in_port_ready   (sym_in_port_ready),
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
    .head_valid          (head_valid),
    .head_tag            (head_tag),
    .admit               (admit),
    .slot_free           (slot_free),
    .slot_free_index     (newest[T_SLOT]),
    .slot_data           (slot_data)
  );

  // ------------------------------------------------------------------
  // Lane F
  // ------------------------------------------------------------------
  wire        f_entry_valid;
  wire        f_entry_thread;
  wire [31:0] f_entry_data;
  wire        f_recip_valid;
  wire        f_recip_thread;
  wire [1:0]  f_recip_pair;
  wire [31:0] f_recip_data;
  wire        forward_thread;
  wire [2:0]  forward_index;
  wire [31:0] forward_data;
  wire [63:0] forward_last;

  interp_lane #(
    .BACK (0)
  ) lane_f (
    .clk          (clk),
    .rst          (rst),
    .run          (run),
    .offset       (offset),
    .instances    (instances),
    .rd_en        (f_rd_en),
    .rd_pair      (f_rd_pair),
    .rd_addr_even (f_rd_addr_even),
    .rd_addr_odd  (f_rd_addr_odd),
    .rd_even      (f_rd_even),
    .rd_odd       (f_rd_odd),
    .entry_valid  (f_entry_valid),
    .entry_thread (f_entry_thread),
    .entry_data   (f_entry_data),
    .recip_valid  (f_recip_valid),
    .recip_thread (f_recip_thread),
    .recip_pair   (f_recip_pair),
    .recip_data   (f_recip_data),
    .out_left     (),
    .out_amount   ()
  );

  solve_forward forward (
    .clk          (clk),
    .rst          (rst),
    .run          (run),
    .offset       (offset),
    .instances    (instances),
    .entry_valid  (f_entry_valid),
    .entry_thread (f_entry_thread),
    .entry_data   (f_entry_data),
    .recip_valid  (f_recip_valid),
    .recip_thread (f_recip_thread),
    .recip_pair   (f_recip_pair),
    .recip_data   (f_recip_data),
    .load_data    (load_data),
    .back_thread  (forward_thread),
    .back_index   (forward_index),
    .back_data    (forward_data),
    .last_data    (forward_last)
  );

  // ------------------------------------------------------------------
  // Lane B
  // ------------------------------------------------------------------
  wire        b_entry_valid;
  wire        b_entry_thread;
  wire [31:0] b_entry_data;
  wire        b_recip_valid;
  wire        b_recip_thread;
  wire [1:0]  b_recip_pair;
  wire [31:0] b_recip_data;
  wire [1:0]  b_out_left;
  wire [9:0]  b_out_amount;
  wire        complete;
  wire        complete_thread;
  wire        complete_first;
  wire        read_thread;
  wire [1:0]  read_beat;
  wire [63:0] read_data;

  interp_lane #(
    .BACK (1)
  ) lane_b (
    .clk          (clk),
    .rst          (rst),
    .run          (run),
    .offset       (offset),
    .instances    (instances),
    .rd_en        (b_rd_en),
    .rd_pair      (b_rd_pair),
    .rd_addr_even (b_rd_addr_even),
    .rd_addr_odd  (b_rd_addr_odd),
    .rd_even      (b_rd_even),
    .rd_odd       (b_rd_odd),
    .entry_valid  (b_entry_valid),
    .entry_thread (b_entry_thread),
    .entry_data   (b_entry_data),
    .recip_valid  (b_recip_valid),
    .recip_thread (b_recip_thread),
    .recip_pair   (b_recip_pair),
    .recip_data   (b_recip_data),
    .out_left     (b_out_left),
    .out_amount   (b_out_amount)
  );

  solve_back back (
    .clk             (clk),
    .rst             (rst),
    .run             (run),
    .offset          (offset),
    .instances       (instances),
    .entry_valid     (b_entry_valid),
    .entry_thread    (b_entry_thread),
    .entry_data      (b_entry_data),
    .recip_valid     (b_recip_valid),
    .recip_thread    (b_recip_thread),
    .recip_pair      (b_recip_pair),
    .recip_data      (b_recip_data),
    .out_left        (b_out_left),
    .out_amount      (b_out_amount),
    .forward_thread  (forward_thread),
    .forward_index   (forward_index),
    .forward_data    (forward_data),
    .forward_last    (forward_last),
    .complete        (complete),
    .complete_thread (complete_thread),
    .complete_first  (complete_first),
    .read_thread     (read_thread),
    .read_beat       (read_beat),
    .read_data       (read_data)
  );

  // ------------------------------------------------------------------
  // Output
  // ------------------------------------------------------------------
  symbol_output output_stage (
    .clk               (clk),
    .rst               (rst),
    .complete          (complete),
    .complete_thread   (complete_thread),
    .complete_first    (complete_first),
    .read_thread       (read_thread),
    .read_beat         (read_beat),
    .read_data         (read_data),
    .busy              (busy),
    .sym_out_valid_int (sym_out_valid_int),
    .sym_out_first     (sym_out_first),
    .sym_out_data      (sym_out_data),
    .sym_out_ready     (sym_out_ready)
  );

endmodule
