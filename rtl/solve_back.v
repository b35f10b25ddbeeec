// ------------------------------------------------------------------
// solve_back.v : back substitution lane and output scaling
// ------------------------------------------------------------------
module solve_back (
  input  wire         clk,
  input  wire         rst,
  input  wire         run,
  input  wire [4:0]   offset,
  input  wire [139:0] instances,

  // blended factor from lane B
  input  wire         entry_valid,
  input  wire         entry_thread,
  input  wire [31:0]  entry_data,
  input  wire         recip_valid,
  input  wire         recip_thread,
  input  wire [1:0]   recip_pair,
  input  wire [31:0]  recip_data,
  input  wire [1:0]   out_left,
  input  wire [9:0]   out_amount,

  // forward results
  output wire         forward_thread,
  output wire [2:0]   forward_index,
  input  wire [31:0]  forward_data,
  input  wire [63:0]  forward_last,

  // finished tone-symbols
  output reg          complete,
  output reg          complete_thread,
  output reg          complete_first,
  input  wire         read_thread,
  input  wire [1:0]   read_beat,
  output wire [63:0]  read_data
);

  localparam TAG_W    = 35;
  localparam T_VALID  = 0;
  localparam T_THREAD = 2;
  localparam T_FIRST  = 5;
  localparam DEPTH    = 4;

  // ------------------------------------------------------------------
  // Schedule, in cycles from the tone's admission
  // ------------------------------------------------------------------
  // scaling of x_i starts with its operand load
  function [6:0] scale_pc;
    input integer index;
    integer cycle;
    begin
      case (index)
        7: cycle = 78;
        6: cycle = 84;
        default: cycle = 121 - 6 * index;
      endcase
      scale_pc = cycle[6:0];
    end
  endfunction

  // Row k (the products with x_k) starts with the one for acc(k-1).
  // Row 7 has seven products, so row 6 starts a cycle late.
  function [6:0] row_start;
    input integer row;
    integer cycle;
    begin
      if (row == 7) begin
        cycle = 82;
      end else begin
        cycle = 125 - 6 * row;
      end
      row_start = cycle[6:0];
    end
  endfunction

  // ------------------------------------------------------------------
  // Storage
  // ------------------------------------------------------------------
  reg  [31:0]   fifo   [0:2*DEPTH-1];
  reg  [31:0]   recips [0:7];
  wire [5:0]    fifo_tail;
  wire [1007:0] accumulators;
  wire [63:0]   last_solutions;

  // ------------------------------------------------------------------
  // Event decode, one cycle ahead
  // ------------------------------------------------------------------
  reg              scale_event_next;
  reg              scale_thread_next;
  reg  [2:0]       scale_index_next;
  reg              scale_first_next;
  reg              issue_event_next  [0:1];
  reg  [2:0]       issue_row_next    [0:1];
  reg  [2:0]       issue_target_next [0:1];

  reg  [TAG_W-1:0] tag;
  reg  [7:0]       pc;
  reg  [7:0]       start;
  integer          slot;
  integer          index;
  integer          row;

  always @(*) begin
    scale_event_next = 1'b0;
    scale_thread_next = 1'b0;
    scale_index_next = 3'd0;
    scale_first_next = 1'b0;
    issue_event_next[0] = 1'b0;
    issue_event_next[1] = 1'b0;
    issue_row_next[0] = 3'd0;
    issue_row_next[1] = 3'd0;
    issue_target_next[0] = 3'd0;
    issue_target_next[1] = 3'd0;
    tag = {TAG_W{1'b0}};
    pc = 8'd0;
    start = 8'd0;
    for (slot = 2; slot < 4; slot = slot + 1) begin
      tag = instances[slot*TAG_W +: TAG_W];
      pc = {1'b0, slot[1:0], offset} + 8'd1;
      if (tag[T_VALID]) begin
        for (index = 0; index < 8; index = index + 1) begin
          if (pc == {1'b0, scale_pc(index)}) begin
            scale_event_next = 1'b1;
            scale_thread_next = tag[T_THREAD];
            scale_index_next = index[2:0];
            scale_first_next = tag[T_FIRST];
          end
        end
        for (row = 1; row < 8; row = row + 1) begin
          start = {1'b0, row_start(row)} - 8'd1;
          if ((pc >= start) && (pc <= start + row[7:0] - 8'd1)) begin
            issue_event_next[tag[T_THREAD]] = 1'b1;
            issue_row_next[tag[T_THREAD]] = row[2:0];
            issue_target_next[tag[T_THREAD]] = row[2:0] - 3'd1 - (pc[2:0] - start[2:0]);
          end
        end
      end
    end
  end

  // decoded events of the cycle being executed
  reg        scale_event;
  reg        scale_thread;
  reg  [2:0] scale_index;
  reg        scale_first;
  reg        issue_event [0:1];
  reg  [2:0] issue_row [0:1];
  reg  [2:0] issue_target [0:1];

  always @(posedge clk) begin
    if (rst) begin
      scale_event <= 1'b0;
      issue_event[0] <= 1'b0;
      issue_event[1] <= 1'b0;
    end else if (run) begin
      scale_event <= scale_event_next;
      issue_event[0] <= issue_event_next[0];
      issue_event[1] <= issue_event_next[1];
    end
    if (run) begin
      scale_thread <= scale_thread_next;
      scale_index <= scale_index_next;
      scale_first <= scale_first_next;
      issue_row[0] <= issue_row_next[0];
      issue_row[1] <= issue_row_next[1];
      issue_target[0] <= issue_target_next[0];
      issue_target[1] <= issue_target_next[1];
    end
  end

  // ------------------------------------------------------------------
  // Scaling: x_7 from y_7, x_i from the rounded sum
  // ------------------------------------------------------------------
  wire [503:0] scale_file = accumulators[504*scale_thread +: 504];
  wire [575:0] scale_padded = {72'd0, scale_file};
  wire [71:0] scale_accumulator = scale_padded[72*scale_index +: 72];
  wire [31:0] rounded_sum;
  wire [31:0] scale_value;
  wire [31:0] scale_recip_pair = recips[{scale_thread, scale_index[2:1]}];
  wire [15:0] scale_recip = scale_index[0] ? scale_recip_pair[31:16] : scale_recip_pair[15:0];
  wire [31:0] scaled;

  solve_round #(
    .WIDTH (36),
    .DROP  (15)
  ) sum_round_re (
    .value  (scale_accumulator[35:0]),
    .result (rounded_sum[15:0])
  );

  solve_round #(
    .WIDTH (36),
    .DROP  (15)
  ) sum_round_im (
    .value  (scale_accumulator[71:36]),
    .result (rounded_sum[31:16])
  );

  assign scale_value = (scale_index == 3'd7) ? forward_last[32*scale_thread +: 32] : rounded_sum;

  solve_scaler scaler (
    .clk        (clk),
    .run        (run),
    .load       (scale_event),
    .value      (scale_value),
    .reciprocal (scale_recip),
    .result     (scaled)
  );

  reg       scale_valid  [1:5];
  reg       scale_owner  [1:5];
  reg [2:0] scale_target [1:5];
  reg       scale_flag   [1:5];

  always @(posedge clk) begin
    if (rst) begin
      scale_valid[1] <= 1'b0;
      scale_valid[2] <= 1'b0;
      scale_valid[3] <= 1'b0;
      scale_valid[4] <= 1'b0;
      scale_valid[5] <= 1'b0;
    end else if (run) begin
      scale_valid[1] <= scale_event;
      scale_valid[2] <= scale_valid[1];
      scale_valid[3] <= scale_valid[2];
      scale_valid[4] <= scale_valid[3];
      scale_valid[5] <= scale_valid[4];
    end
    if (run) begin
      scale_owner[1] <= scale_thread;
      scale_target[1] <= scale_index;
      scale_flag[1] <= scale_first;
      scale_owner[2] <= scale_owner[1];
      scale_target[2] <= scale_target[1];
      scale_flag[2] <= scale_flag[1];
      scale_owner[3] <= scale_owner[2];
      scale_target[3] <= scale_target[2];
      scale_flag[3] <= scale_flag[2];
      scale_owner[4] <= scale_owner[3];
      scale_target[4] <= scale_target[3];
      scale_flag[4] <= scale_flag[3];
      scale_owner[5] <= scale_owner[4];
      scale_target[5] <= scale_target[4];
      scale_flag[5] <= scale_flag[4];
    end
  end

  // x~ is kept one cycle for the output shift and for row 6
  reg [31:0] solved;
  reg        solved_left;
  reg [4:0]  solved_amount;

  always @(posedge clk) begin
    if (run && scale_valid[3]) begin
      solved <= scaled;
      solved_left <= out_left[scale_owner[3]];
      solved_amount <= out_amount[5*scale_owner[3] +: 5];
    end
  end

  // ------------------------------------------------------------------
  // Output shift in sc4, store in sc5
  // ------------------------------------------------------------------
  wire        store = run & scale_valid[5];
  wire        store_thread = scale_owner[5];
  wire [2:0]  store_index = scale_target[5];
  wire [31:0] output_value;
  reg  [31:0] shifted;

  solve_out_scale shift_re (
    .value  (solved[15:0]),
    .left   (solved_left),
    .amount (solved_amount),
    .result (output_value[15:0])
  );

  solve_out_scale shift_im (
    .value  (solved[31:16]),
    .left   (solved_left),
    .amount (solved_amount),
    .result (output_value[31:16])
  );

  always @(posedge clk) begin
    if (run && scale_valid[4]) begin
      shifted <= output_value;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      complete <= 1'b0;
    end else begin
      complete <= store && (store_index == 3'd0);
    end
    complete_thread <= store_thread;
    complete_first <= scale_flag[5];
  end

  // ------------------------------------------------------------------
  // Forward results: y_j as the start of acc j
  // ------------------------------------------------------------------
  wire [2:0] init_target [0:1];
  wire [1:0] init_read;

  // The two threads start their accumulators 32 cycles apart.
  assign forward_thread = init_read[1];
  assign forward_index = init_read[1] ? init_target[1] : init_target[0];

  // ------------------------------------------------------------------
  // Reciprocals and entry queues
  // ------------------------------------------------------------------
  always @(posedge clk) begin
    if (run && recip_valid) begin
      recips[{recip_thread, recip_pair}] <= recip_data;
    end
    if (run && entry_valid) begin
      fifo[entry_thread*DEPTH + fifo_tail[3*entry_thread +: 3]] <= entry_data;
    end
  end

  // ------------------------------------------------------------------
  // One multiply-subtract unit and accumulator file per thread
  // ------------------------------------------------------------------
  genvar thread;
  genvar entry;
  generate
    for (thread = 0; thread < 2; thread = thread + 1) begin : lane_thread
      localparam [0:0] ID = thread;
      wire        issue = issue_event[thread];
      wire [2:0]  row_index = issue_row[thread];
      wire [2:0]  target = issue_target[thread];
      wire        critical = (target + 3'd1 == row_index);

      // row 6 starts a cycle after x_6 leaves the scaler
      wire [31:0] symbol = (row_index == 3'd6) ? solved : scaled;
      wire [47:0] symbol_digits;

      solve_booth_encode #(
        .WIDTH (16)
      ) encode_re (
        .value  (symbol[15:0]),
        .digits (symbol_digits[23:0])
      );

      solve_booth_encode #(
        .WIDTH (16)
      ) encode_im (
        .value  (symbol[31:16]),
        .digits (symbol_digits[47:24])
      );

      // queue pointers
      reg [1:0] head;
      reg [1:0] tail;

      always @(posedge clk) begin
        if (rst) begin
          head <= 2'd0;
          tail <= 2'd0;
        end else if (run) begin
          if (issue) begin
            head <= head + 2'd1;
          end
          if (entry_valid && entry_thread == ID) begin
            tail <= tail + 2'd1;
          end
        end
      end

      assign fifo_tail[3*thread +: 3] = {1'b0, tail};

      // control of the multiply and accumulate stages
      reg       multiply_valid;
      reg       multiply_init;
      reg [2:0] multiply_target;
      reg       add_valid;
      reg [2:0] add_index;

      always @(posedge clk) begin
        if (rst) begin
          multiply_valid <= 1'b0;
          add_valid <= 1'b0;
        end else if (run) begin
          multiply_valid <= issue;
          add_valid <= multiply_valid;
        end
        if (run) begin
          multiply_init <= (row_index == 3'd7);
          multiply_target <= target;
          add_index <= multiply_target;
        end
      end

      assign init_target[thread] = multiply_target;
      assign init_read[thread] = multiply_valid & multiply_init;

      // The accumulator is read while the products are formed. Products
      // for one accumulator are at least five cycles apart. acc j starts
      // from (y_j << 15) plus half of the dropped weight.
      wire [503:0] thread_accumulators = accumulators[504*thread +: 504];
      wire [71:0]  current = thread_accumulators[72*multiply_target +: 72];
      wire [71:0]  start_value = {{5{forward_data[31]}}, forward_data[31:16], 15'h4000, {5{forward_data[15]}}, forward_data[15:0], 15'h4000};
      reg  [71:0]  addend;
      wire [71:0]  sum;
      reg  [31:0]  last_solution;

      always @(posedge clk) begin
        if (run) begin
          addend <= multiply_init ? start_value : current;
        end
      end

      solve_mac #(
        .CONJUGATE (1)
      ) mac (
        .clk             (clk),
        .run             (run),
        .load_entry      (issue),
        .entry           (fifo[thread*DEPTH + head]),
        .load_symbol     (issue && critical),
        .symbol_digits   (symbol_digits),
        .accumulator_in  (addend),
        .accumulator_out (sum)
      );

      // accumulators, then solved x_j in their low bits
      for (entry = 0; entry < 7; entry = entry + 1) begin : file
        reg [71:0] accumulator;

        always @(posedge clk) begin
          if (run && add_valid && add_index == entry) begin
            accumulator <= sum;
          end else if (store && store_thread == ID && store_index == entry) begin
            accumulator[15:0] <= shifted[15:0];
            accumulator[51:36] <= shifted[31:16];
          end
        end

        assign accumulators[72*(7*thread+entry) +: 72] = accumulator;
      end

      always @(posedge clk) begin
        if (store && store_thread == ID && store_index == 3'd7) begin
          last_solution <= shifted;
        end
      end

      assign last_solutions[32*thread +: 32] = last_solution;
    end
  endgenerate

  // ------------------------------------------------------------------
  // Output beats: beat q holds x(2q) low and x(2q+1) high
  // ------------------------------------------------------------------
  wire [503:0] read_file = accumulators[504*read_thread +: 504];
  wire [575:0] read_padded = {72'd0, read_file};
  wire [71:0] low_entry = read_padded[144*read_beat +: 72];
  wire [71:0] high_entry = read_padded[144*read_beat+72 +: 72];
  wire [31:0] low_solution = {low_entry[51:36], low_entry[15:0]};
  wire [31:0] high_solution = (read_beat == 2'd3) ? last_solutions[32*read_thread +: 32] : {high_entry[51:36], high_entry[15:0]};

  assign read_data = {high_solution, low_solution};

endmodule
