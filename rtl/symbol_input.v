// ------------------------------------------------------------------
// symbol_input.v : symbol beats, slot matching and tone buffers
// ------------------------------------------------------------------
module symbol_input (
  input  wire         clk,
  input  wire         rst,

  // symbol stream
  input  wire         sym_in_valid,
  input  wire         sym_in_first,
  input  wire [1:0]   sym_in_slot,
  input  wire [63:0]  sym_in_data,
  output wire         sym_in_accept_ready,
  input  wire         sym_in_port_ready,

  // configuration
  input  wire [9:0]   cfg_tones,
  input  wire [3:0]   cfg_symbols,
  input  wire [4:0]   cfg_out_shift,
  input  wire         cfg_sym_enable,
  output reg          sym_frame_error,
  output reg          slot_discard,

  // factor sets
  input  wire         set_valid,
  input  wire         set_pair,
  input  wire [1:0]   set_slot,
  input  wire [5:0]   set_anchors,
  output reg          set_accept,
  output reg          set_drop,

  // tone-symbols for the lanes
  output wire         head_valid,
  output wire [34:0]  head_tag,
  input  wire         admit,
  input  wire         slot_free,
  input  wire         slot_free_index,
  output wire [511:0] slot_data
);

  localparam TAG_W    = 35;
  localparam T_VALID  = 0;
  localparam T_MARKER = 1;
  localparam T_SLOT   = 3;
  localparam T_PAIR   = 4;
  localparam T_FIRST  = 5;
  localparam T_LAST   = 6;
  localparam T_PARITY = 7;
  localparam T_ALONE  = 8;
  localparam T_K      = 9;
  localparam T_SHIFT  = 14;
  localparam T_EVEN   = 19;
  localparam T_ODD    = 27;

  localparam [1:0] START    = 2'd0;
  localparam [1:0] DECIDE   = 2'd1;
  localparam [1:0] IN_SLOT  = 2'd2;
  localparam [1:0] DISCARD  = 2'd3;

  localparam [1:0] FREE     = 2'd0;
  localparam [1:0] FILLING  = 2'd1;
  localparam [1:0] COMPLETE = 2'd2;
  localparam [1:0] ADMITTED = 2'd3;

  // ------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------
  reg  [1:0]       mode;
  reg  [1:0]       settle;
  reg  [1:0]       buffer_state [0:1];
  reg  [63:0]      beats        [0:7];
  reg              fill;
  reg              head;
  reg  [1:0]       beat;
  reg  [1:0]       kept_slot;
  reg  [9:0]       last_tone;
  reg  [3:0]       last_symbol;
  reg  [4:0]       out_shift;
  reg              pair;
  reg  [5:0]       last_anchor;
  reg  [TAG_W-1:0] tone_tag;
  reg  [9:0]       tone;
  reg  [5:0]       anchor;
  reg  [4:0]       weight_index;
  reg  [3:0]       symbol;
  reg              marker_pending;
  reg              marker_pair;

  // Bits 3 to 0 of a buffered tag are fixed (its buffer, no marker,
  // valid), so only the fields above them are stored. Stored, they would
  // be equal registers that synthesis merges, and the netlist would then
  // lack registers of the RTL.
  reg  [TAG_W-1:T_SLOT+1] buffer_tag [0:1];

  assign slot_data = {beats[7], beats[6], beats[5], beats[4], beats[3], beats[2], beats[1], beats[0]};

  // ------------------------------------------------------------------
  // Ready and transfer
  // ------------------------------------------------------------------
  wire fill_free = (buffer_state[fill] == FREE);
  wire fill_open = fill_free || (buffer_state[fill] == FILLING);
  wire start_ready = set_valid && cfg_sym_enable && fill_free;

  assign sym_in_accept_ready = (mode == IN_SLOT) ? fill_open : ((mode == START || mode == DISCARD) ? start_ready : 1'b0);

  wire transfer = sym_in_valid && sym_in_port_ready;

  // ------------------------------------------------------------------
  // Tag of the tone being filled
  // ------------------------------------------------------------------
  // The counters move when a tone completes and the next completion is at
  // least three cycles later, so the tag is taken from a register.
  wire       alone = (anchor >= last_anchor);
  wire [4:0] half = alone ? last_anchor[5:1] : anchor[5:1];
  wire [7:0] base = {half, 3'b000} + {3'b000, half};
  wire [7:0] base_even = (!alone && anchor[0]) ? base + 8'd9 : base;
  wire       tone_first = (tone == 10'd0) && (symbol == 4'd0);
  wire       tone_end = (tone == last_tone);
  wire       tone_last = tone_end && (symbol == last_symbol);

  wire [TAG_W-1:0] new_tag = {base, base_even, out_shift, weight_index, alone, alone ? last_anchor[0] : anchor[0], tone_last, tone_first, pair, fill, 1'b0, 1'b0, 1'b1};

  // ------------------------------------------------------------------
  // Slot matching: d = (set slot - symbol slot) mod 4
  // ------------------------------------------------------------------
  wire [1:0] distance = set_slot - kept_slot;
  wire       decide = (mode == DECIDE) && (settle == 2'd0) && !marker_pending && set_valid && cfg_sym_enable;

  // A tone admitted in this cycle can no longer take the last flag.
  wire       other = ~fill;
  wire       admitting_other = admit && !marker_pending && (head == other);
  wire       can_mark = (buffer_state[other] == COMPLETE) && (buffer_tag[other][T_PAIR] == pair) && !admitting_other;

  // ------------------------------------------------------------------
  // Control
  // ------------------------------------------------------------------
  always @(posedge clk) begin
    if (rst) begin
      mode <= START;
      settle <= 2'd0;
      buffer_state[0] <= FREE;
      buffer_state[1] <= FREE;
      fill <= 1'b0;
      head <= 1'b0;
      beat <= 2'd0;
      marker_pending <= 1'b0;
      set_accept <= 1'b0;
      set_drop <= 1'b0;
      sym_frame_error <= 1'b0;
      slot_discard <= 1'b0;
    end else begin
      set_accept <= 1'b0;
      set_drop <= 1'b0;
      sym_frame_error <= 1'b0;
      slot_discard <= 1'b0;

      // lanes take the oldest tone or a pending release marker
      if (admit && marker_pending) begin
        marker_pending <= 1'b0;
      end else if (admit) begin
        buffer_state[head] <= ADMITTED;
        head <= ~head;
      end

      if (slot_free) begin
        buffer_state[slot_free_index] <= FREE;
      end

      // matching of a new symbol slot
      if (mode == DECIDE) begin
        if (settle != 2'd0) begin
          settle <= settle - 2'd1;
        end else if (decide && distance == 2'd0) begin
          set_accept <= 1'b1;
          mode <= IN_SLOT;
          beat <= 2'd1;
        end else if (decide && distance == 2'd3) begin
          set_drop <= 1'b1;
          slot_discard <= 1'b1;
          settle <= 2'd3;
        end else if (decide) begin
          slot_discard <= 1'b1;
          buffer_state[fill] <= FREE;
          mode <= DISCARD;
        end
      end

      // beats
      // A first beat in mid-slot ends the slot. With SYM_ENABLE at 0 it
      // is dropped, and the partly filled buffer is freed with it.
      if (transfer && sym_in_first) begin
        if (mode == IN_SLOT) begin
          sym_frame_error <= 1'b1;
        end
        if (mode == IN_SLOT && can_mark) begin
          buffer_tag[other][T_LAST] <= 1'b1;
        end
        if (mode == IN_SLOT && !can_mark) begin
          marker_pending <= 1'b1;
          marker_pair <= pair;
        end
        if (cfg_sym_enable) begin
          buffer_state[fill] <= FILLING;
          mode <= DECIDE;
          settle <= 2'd0;
        end else begin
          buffer_state[fill] <= FREE;
          mode <= START;
        end
      end else if (transfer && mode == START) begin
        sym_frame_error <= 1'b1;
      end else if (transfer && mode == IN_SLOT) begin
        if (beat == 2'd3) begin
          buffer_state[fill] <= COMPLETE;
          buffer_tag[fill] <= tone_tag[TAG_W-1:T_SLOT+1];
          fill <= ~fill;
          if (tone_tag[T_LAST]) begin
            mode <= START;
          end
        end else begin
          buffer_state[fill] <= FILLING;
        end
        beat <= beat + 2'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Data and slot parameters
  // ------------------------------------------------------------------
  always @(posedge clk) begin
    if (transfer && sym_in_first) begin
      if (cfg_sym_enable) begin
        beats[{fill, 2'd0}] <= sym_in_data;
        kept_slot <= sym_in_slot;
        last_tone <= cfg_tones - 10'd1;
        last_symbol <= cfg_symbols - 4'd1;
        out_shift <= cfg_out_shift;
      end
    end else if (transfer && mode == IN_SLOT) begin
      beats[{fill, beat}] <= sym_in_data;
    end
    if (decide && distance == 2'd0) begin
      pair <= set_pair;
      last_anchor <= set_anchors - 6'd1;
      tone <= 10'd0;
      anchor <= 6'd0;
      weight_index <= 5'd0;
      symbol <= 4'd0;
    end else if (transfer && !sym_in_first && mode == IN_SLOT && beat == 2'd3) begin
      if (tone_end) begin
        tone <= 10'd0;
        anchor <= 6'd0;
        weight_index <= 5'd0;
        symbol <= symbol + 4'd1;
      end else if (weight_index == 5'd23) begin
        tone <= tone + 10'd1;
        anchor <= anchor + 6'd1;
        weight_index <= 5'd0;
      end else begin
        tone <= tone + 10'd1;
        weight_index <= weight_index + 5'd1;
      end
    end
  end

  always @(posedge clk) begin
    tone_tag <= new_tag;
  end

  // ------------------------------------------------------------------
  // Head of the queue
  // ------------------------------------------------------------------
  wire [TAG_W-1:0] marker_tag = {28'd0, 1'b0, 1'b0, marker_pair, 1'b0, 1'b0, 1'b1, 1'b0};

  assign head_valid = marker_pending || (buffer_state[head] == COMPLETE);
  assign head_tag = marker_pending ? marker_tag : {buffer_tag[head], head, 3'b001};

endmodule
