// ------------------------------------------------------------------
// interp_lane.v : bank reads and factor blend for one lane
// ------------------------------------------------------------------
module interp_lane #(
  parameter BACK = 0
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         run,
  input  wire [4:0]   offset,
  input  wire [139:0] instances,

  // factor bank reads
  output reg          rd_en,
  output reg          rd_pair,
  output reg  [7:0]   rd_addr_even,
  output reg  [7:0]   rd_addr_odd,
  input  wire [127:0] rd_even,
  input  wire [127:0] rd_odd,

  // blended entries and reciprocals
  output wire         entry_valid,
  output wire         entry_thread,
  output wire [31:0]  entry_data,
  output wire         recip_valid,
  output wire         recip_thread,
  output wire [1:0]   recip_pair,
  output wire [31:0]  recip_data,

  // output scaling of each thread
  output wire [1:0]   out_left,
  output wire [9:0]   out_amount
);

  // ------------------------------------------------------------------
  // Tag fields
  // ------------------------------------------------------------------
  localparam TAG_W      = 35;
  localparam T_VALID    = 0;
  localparam T_THREAD   = 2;
  localparam T_PAIR     = 4;
  localparam T_PARITY   = 7;
  localparam T_ALONE    = 8;
  localparam T_K        = 9;
  localparam T_SHIFT    = 14;
  localparam T_EVEN     = 19;
  localparam T_ODD      = 27;

  // ------------------------------------------------------------------
  // Schedule, in cycles from the tone's admission
  // ------------------------------------------------------------------
  localparam [6:0] EXPONENT_PC = (BACK != 0) ? 7'd67 : 7'd0;
  localparam [6:0] PARAM_PC    = (BACK != 0) ? 7'd71 : 7'd4;

  function [6:0] block_pc;
    input integer block;
    integer cycle;
    begin
      cycle = 69 + 4 * block;
      if (BACK != 0) begin
        block_pc = cycle[6:0];
      end else begin
        case (block)
          0: block_pc = 7'd2;
          1: block_pc = 7'd10;
          2: block_pc = 7'd30;
          3: block_pc = 7'd38;
          4: block_pc = 7'd46;
          5: block_pc = 7'd50;
          6: block_pc = 7'd54;
          default: block_pc = 7'd58;
        endcase
      end
    end
  endfunction

  // reciprocals first, then entry words in the order the solve uses them
  function [3:0] block_word;
    input integer block;
    integer word;
    begin
      if (block == 0) begin
        word = 8;
      end else if (BACK != 0) begin
        word = 8 - block;
      end else begin
        word = block;
      end
      block_word = word[3:0];
    end
  endfunction

  // weight w1 = (2048 k + 1) div 3, with k from 0 to 23
  // The weight is computed as 683 k - (k + 1) div 3, not looked up,
  // because Yosys maps a table of constants (a case or an indexed vector)
  // to a ROM and pulls param_source into its read port. The netlist
  // would then hold registers that the RTL lacks.
  function [13:0] weight;
    input [4:0] k;
    reg [13:0] index;
    begin
      index = {9'd0, k};
      weight = 14'd683 * index - (index + 14'd1) / 14'd3;
    end
  endfunction

  // ------------------------------------------------------------------
  // Event decode over the live instances
  // ------------------------------------------------------------------
  reg                 request;
  reg                 request_exponent;
  reg                 request_pair;
  reg  [7:0]          request_even;
  reg  [7:0]          request_odd;
  reg                 blend_next;
  reg                 blend_next_thread;
  reg                 blend_next_recip;
  reg  [1:0]          blend_next_chunk;
  reg                 param_event;
  reg  [TAG_W-1:0]    param_tag;

  reg  [TAG_W-1:0]    tag;
  reg  [6:0]          pc;
  reg  [6:0]          start;
  reg  [6:0]          step;
  integer             slot;
  integer             block;

  always @(*) begin
    request = 1'b0;
    request_exponent = 1'b0;
    request_pair = 1'b0;
    request_even = 8'd0;
    request_odd = 8'd0;
    blend_next = 1'b0;
    blend_next_thread = 1'b0;
    blend_next_recip = 1'b0;
    blend_next_chunk = 2'd0;
    param_event = 1'b0;
    param_tag = {TAG_W{1'b0}};
    tag = {TAG_W{1'b0}};
    pc = 7'd0;
    start = 7'd0;
    step = 7'd0;
    for (slot = 0; slot < 4; slot = slot + 1) begin
      tag = instances[slot*TAG_W +: TAG_W];
      pc = {slot[1:0], offset};
      if (tag[T_VALID]) begin
        if (pc == EXPONENT_PC) begin
          request = 1'b1;
          request_exponent = 1'b1;
          request_pair = tag[T_PAIR];
          request_even = tag[T_EVEN +: 8];
          request_odd = tag[T_ODD +: 8];
        end
        if (pc == PARAM_PC - 7'd1) begin
          param_event = 1'b1;
          param_tag = tag;
        end
        for (block = 0; block < 8; block = block + 1) begin
          start = block_pc(block);
          step = {5'd0, pc[1:0] + 2'd1 - start[1:0]};
          if (pc == start) begin
            request = 1'b1;
            request_pair = tag[T_PAIR];
            request_even = tag[T_EVEN +: 8] + {4'd0, block_word(block)};
            request_odd = tag[T_ODD +: 8] + {4'd0, block_word(block)};
          end
          if ((pc >= start + 7'd3) && (pc <= start + 7'd6)) begin
            blend_next = 1'b1;
            blend_next_thread = tag[T_THREAD];
            blend_next_recip = (block == 0);
            blend_next_chunk = (BACK != 0) ? ~step[1:0] : step[1:0];
          end
        end
      end
    end
  end

  // blend steps are decoded a cycle ahead
  reg       blend_active;
  reg       blend_thread;
  reg       blend_recip;
  reg [1:0] blend_chunk;

  always @(posedge clk) begin
    if (rst) begin
      blend_active <= 1'b0;
    end else if (run) begin
      blend_active <= blend_next;
    end
    if (run) begin
      blend_thread <= blend_next_thread;
      blend_recip <= blend_next_recip;
      blend_chunk <= blend_next_chunk;
    end
  end

  // ------------------------------------------------------------------
  // Read requests and returns
  // ------------------------------------------------------------------
  reg request_exponent_q;
  reg return_valid_1;
  reg return_exponent_1;
  reg return_valid_2;
  reg return_exponent_2;

  always @(posedge clk) begin
    if (rst) begin
      rd_en <= 1'b0;
      request_exponent_q <= 1'b0;
      rd_pair <= 1'b0;
      rd_addr_even <= 8'd0;
      rd_addr_odd <= 8'd0;
    end else begin
      rd_en <= run & request;
      request_exponent_q <= request_exponent;
      if (run && request) begin
        rd_pair <= request_pair;
        rd_addr_even <= request_even;
        rd_addr_odd <= request_odd;
      end
    end
  end

  // Returns follow the request by a fixed number of clock cycles, even
  // while the lanes are held.
  always @(posedge clk) begin
    if (rst) begin
      return_valid_1 <= 1'b0;
      return_exponent_1 <= 1'b0;
      return_valid_2 <= 1'b0;
      return_exponent_2 <= 1'b0;
    end else begin
      return_valid_1 <= rd_en;
      return_exponent_1 <= request_exponent_q;
      return_valid_2 <= return_valid_1;
      return_exponent_2 <= return_exponent_1;
    end
  end

  reg [3:0]   exponent_even;
  reg [3:0]   exponent_odd;
  reg [255:0] raw;

  always @(posedge clk) begin
    if (return_valid_2 && return_exponent_2) begin
      exponent_even <= rd_even[3:0];
      exponent_odd <= rd_odd[3:0];
    end
    if (return_valid_2 && !return_exponent_2) begin
      raw <= {rd_odd, rd_even};
    end
  end

  // ------------------------------------------------------------------
  // Hold of the last chunk across a lane stall
  // ------------------------------------------------------------------
  // The lanes are only held at one point of the schedule. There a block
  // read of this lane may still be in flight, and its word lands on top of
  // the chunk that the stalled blend step has not used yet. That chunk is
  // kept here and used when the lanes restart.
  wire [63:0] raw_chunks;
  reg  [63:0] held_chunks;
  reg         held_valid;
  wire [63:0] chunks;

  assign raw_chunks = {raw[128 + 32*blend_chunk +: 32], raw[32*blend_chunk +: 32]};
  assign chunks = held_valid ? held_chunks : raw_chunks;

  always @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else if (return_valid_2 && !return_exponent_2 && !run && blend_active) begin
      held_valid <= 1'b1;
    end else if (run && blend_active) begin
      held_valid <= 1'b0;
    end
    if (return_valid_2 && !return_exponent_2 && !run && blend_active) begin
      held_chunks <= chunks;
    end
  end

  // ------------------------------------------------------------------
  // Per-thread blend parameters
  // ------------------------------------------------------------------
  reg                param_hit;
  reg  [TAG_W-1:0]   param_source;

  // the parameter cycle is decoded a cycle ahead
  always @(posedge clk) begin
    if (rst) begin
      param_hit <= 1'b0;
    end else if (run) begin
      param_hit <= param_event;
    end
    if (run) begin
      param_source <= param_tag;
    end
  end

  reg        param_parity [0:1];
  reg        param_alone  [0:1];
  reg [3:0]  param_da     [0:1];
  reg [3:0]  param_db     [0:1];
  reg [3:0]  param_extra  [0:1];
  reg [6:0]  param_digits [0:1];
  reg        param_left   [0:1];
  reg [4:0]  param_amount [0:1];

  wire       new_parity = param_source[T_PARITY];
  wire       new_alone = param_source[T_ALONE];
  wire [3:0] exponent_a = new_parity ? exponent_odd : exponent_even;
  wire [3:0] exponent_b = new_parity ? exponent_even : exponent_odd;
  wire [3:0] exponent_max = (!new_alone && (exponent_b > exponent_a)) ? exponent_b : exponent_a;
  wire [3:0] new_da = exponent_max - exponent_a;
  wire [3:0] new_db = new_alone ? 4'd0 : exponent_max - exponent_b;
  wire [13:0] new_weight = new_alone ? 14'd0 : weight(param_source[T_K +: 5]);
  wire [23:0] new_digits;
  wire [4:0] twice_exponent = {exponent_max, 1'b0};
  wire [4:0] shift = param_source[T_SHIFT +: 5];
  wire       new_left = (shift >= twice_exponent);

  // Every weight is 0, 683 or 1365 modulo 2048, so its five low Booth
  // digits are one equal digit (0, -1 or +1) whose "one" bit digit 5
  // repeats, and digit 7 is +1 exactly when digit 6 is negative. Only
  // the seven digit bits that differ are held for each thread, because
  // synthesis merges registers with equal inputs and the netlist would
  // then lack the RTL's copies.
  solve_booth_encode #(
    .WIDTH (16)
  ) weight_encode (
    .value  ({2'b00, new_weight}),
    .digits (new_digits)
  );

  always @(posedge clk) begin
    if (run && param_hit) begin
      param_parity[param_source[T_THREAD]] <= new_parity;
      param_alone[param_source[T_THREAD]] <= new_alone;
      param_da[param_source[T_THREAD]] <= new_da;
      param_db[param_source[T_THREAD]] <= new_db;
      param_extra[param_source[T_THREAD]] <= new_da + new_db;
      param_digits[param_source[T_THREAD]] <= {new_digits[20:16], new_digits[2], new_digits[0]};
      param_left[param_source[T_THREAD]] <= new_left;
      param_amount[param_source[T_THREAD]] <= new_left ? shift - twice_exponent : twice_exponent - shift;
    end
  end

  assign out_left = {param_left[1], param_left[0]};
  assign out_amount = {param_amount[1], param_amount[0]};

  // ------------------------------------------------------------------
  // b1 operands
  // ------------------------------------------------------------------
  // chunk_a and chunk_b are each one word of ten: the four low and four
  // high words of raw and the two held words. Which one follows from
  // blend_chunk, held_valid and the thread's parity and alone flags. The
  // choice is made a cycle ahead from those registers' next states and
  // held one-hot in select_a and select_b, so that b1 starts with an
  // AND-OR of ten terms and not with a chain of multiplexers behind the
  // wide fanout of blend_chunk (placed slack of the lane F blend path,
  // runs/route_3.rst). Both selects equal the decode of the current
  // registers from the first clock edge on. The bench compares every
  // output beat with the model: with the held term of select_a[8] taken
  // from the current held_valid instead, test=stalls (seed 1) fails.
  wire       next_thread = run ? blend_next_thread : blend_thread;
  wire [1:0] next_chunk = run ? blend_next_chunk : blend_chunk;
  wire       param_write = run & param_hit;
  wire       param_write_next = param_write & (param_source[T_THREAD] == next_thread);
  wire       next_parity = param_write_next ? new_parity : param_parity[next_thread];
  wire       next_alone = param_write_next ? new_alone : param_alone[next_thread];
  reg        next_held;

  always @(*) begin
    if (rst) begin
      next_held = 1'b0;
    end else if (return_valid_2 && !return_exponent_2 && !run && blend_active) begin
      next_held = 1'b1;
    end else if (run && blend_active) begin
      next_held = 1'b0;
    end else begin
      next_held = held_valid;
    end
  end

  reg  [9:0] next_select_a;
  reg  [9:0] next_select_b;
  reg  [9:0] select_a;
  reg  [9:0] select_b;
  integer    select_word;
  integer    chunk_word;

  always @(*) begin
    for (select_word = 0; select_word < 4; select_word = select_word + 1) begin
      next_select_a[select_word] = !next_held && !next_parity && (next_chunk == select_word);
      next_select_a[4 + select_word] = !next_held && next_parity && (next_chunk == select_word);
      next_select_b[select_word] = !next_alone && !next_held && next_parity && (next_chunk == select_word);
      next_select_b[4 + select_word] = !next_alone && !next_held && !next_parity && (next_chunk == select_word);
    end
    next_select_a[8] = next_held && !next_parity;
    next_select_a[9] = next_held && next_parity;
    next_select_b[8] = !next_alone && next_held && next_parity;
    next_select_b[9] = !next_alone && next_held && !next_parity;
  end

  always @(posedge clk) begin
    select_a <= next_select_a;
    select_b <= next_select_b;
  end

  wire [319:0] words = {held_chunks, raw};
  reg  [31:0]  chunk_a;
  reg  [31:0]  chunk_b;

  always @(*) begin
    chunk_a = 32'd0;
    chunk_b = 32'd0;
    for (chunk_word = 0; chunk_word < 10; chunk_word = chunk_word + 1) begin
      chunk_a = chunk_a | ({32{select_a[chunk_word]}} & words[32*chunk_word +: 32]);
      chunk_b = chunk_b | ({32{select_b[chunk_word]}} & words[32*chunk_word +: 32]);
    end
  end
  wire [3:0]  shift_a = blend_recip ? param_da[blend_thread] : param_db[blend_thread];
  wire [3:0]  shift_b = blend_recip ? param_db[blend_thread] : param_da[blend_thread];
  wire        extend_low_a = blend_recip ? 1'b0 : chunk_a[15];
  wire        extend_high_a = blend_recip ? 1'b0 : chunk_a[31];
  wire        extend_low_b = blend_recip ? 1'b0 : chunk_b[15];
  wire        extend_high_b = blend_recip ? 1'b0 : chunk_b[31];

  // stage descriptors
  reg         stage_valid  [1:3];
  reg         stage_thread [1:3];
  reg         stage_recip  [1:3];
  reg [1:0]   stage_chunk  [1:3];
  reg [3:0]   stage_extra  [1:3];

  always @(posedge clk) begin
    if (rst) begin
      stage_valid[1] <= 1'b0;
      stage_valid[2] <= 1'b0;
      stage_valid[3] <= 1'b0;
    end else if (run) begin
      stage_valid[1] <= blend_active;
      stage_valid[2] <= stage_valid[1];
      stage_valid[3] <= stage_valid[2];
    end
    if (run) begin
      stage_thread[1] <= blend_thread;
      stage_recip[1] <= blend_recip;
      stage_chunk[1] <= blend_chunk;
      stage_extra[1] <= blend_recip ? 4'd0 : param_extra[blend_thread];
      stage_extra[2] <= stage_extra[1];
      stage_extra[3] <= stage_extra[2];
      stage_thread[2] <= stage_thread[1];
      stage_recip[2] <= stage_recip[1];
      stage_chunk[2] <= stage_chunk[1];
      stage_thread[3] <= stage_thread[2];
      stage_recip[3] <= stage_recip[2];
      stage_chunk[3] <= stage_chunk[2];
    end
  end

  // stage n holds the descriptor of the data entering b(n+1)
  wire [6:0]  kept_2 = param_digits[stage_thread[1]];
  wire [2:0]  low_digit_2 = {kept_2[1], 1'b0, kept_2[0]};
  wire [23:0] digits_2 = {2'b00, kept_2[6], kept_2[6:2], kept_2[0], {5{low_digit_2}}};
  wire [4:0]  round_2 = 5'd13 + {1'b0, stage_extra[1]};
  wire [3:0]  extra_4 = stage_extra[3];

  // ------------------------------------------------------------------
  // Two blend pipelines, one per 16-bit part
  // ------------------------------------------------------------------
  wire [15:0] low_result;
  wire [15:0] high_result;

  interp_blend low_part (
    .clk             (clk),
    .run             (run),
    .a_value         ({extend_low_a, chunk_a[15:0]}),
    .b_value         ({extend_low_b, chunk_b[15:0]}),
    .a_shift         (shift_a),
    .b_shift         (shift_b),
    .weight_digits   (digits_2),
    .round_position  (round_2),
    .extra_shift     (extra_4),
    .unsigned_result (stage_recip[3]),
    .result          (low_result)
  );

  interp_blend high_part (
    .clk             (clk),
    .run             (run),
    .a_value         ({extend_high_a, chunk_a[31:16]}),
    .b_value         ({extend_high_b, chunk_b[31:16]}),
    .a_shift         (shift_a),
    .b_shift         (shift_b),
    .weight_digits   (digits_2),
    .round_position  (round_2),
    .extra_shift     (extra_4),
    .unsigned_result (stage_recip[3]),
    .result          (high_result)
  );

  // ------------------------------------------------------------------
  // Results
  // ------------------------------------------------------------------
  assign entry_valid = run & stage_valid[3] & ~stage_recip[3];
  assign entry_thread = stage_thread[3];
  assign entry_data = {high_result, low_result};
  assign recip_valid = run & stage_valid[3] & stage_recip[3];
  assign recip_thread = stage_thread[3];
  assign recip_pair = stage_chunk[3];
  assign recip_data = {high_result, low_result};

endmodule
