// ------------------------------------------------------------------
// solve_forward.v : forward substitution lane, two threads
// ------------------------------------------------------------------
module solve_forward (
  input  wire         clk,
  input  wire         rst,
  input  wire         run,
  input  wire [4:0]   offset,
  input  wire [139:0] instances,

  // blended factor from lane F
  input  wire         entry_valid,
  input  wire         entry_thread,
  input  wire [31:0]  entry_data,
  input  wire         recip_valid,
  input  wire         recip_thread,
  input  wire [1:0]   recip_pair,
  input  wire [31:0]  recip_data,

  // symbols of the tone at cycle 29 of its schedule
  input  wire [255:0] load_data,

  // read port and y_7 of both threads for the back lane
  input  wire         back_thread,
  input  wire [2:0]   back_index,
  output wire [31:0]  back_data,
  output wire [63:0]  last_data
);

  localparam TAG_W    = 35;
  localparam T_VALID  = 0;
  localparam T_THREAD = 2;
  localparam DEPTH    = 5;

  // ------------------------------------------------------------------
  // Schedule, in cycles from the tone's admission
  // ------------------------------------------------------------------
  localparam [6:0] LOAD_PC = 7'd29;

  // scaling of y_i starts with its operand load
  function [6:0] scale_pc;
    input integer index;
    integer cycle;
    begin
      case (index)
        0: cycle = 30;
        7: cycle = 73;
        default: cycle = 30 + 6 * index;
      endcase
      scale_pc = cycle[6:0];
    end
  endfunction

  // Row i issues its products in consecutive cycles and the product with
  // y(i-1) last, so only that one waits for the previous row. Row 7 has
  // one product more than the chain step and starts a cycle late.
  function [6:0] row_start;
    input integer row;
    integer cycle;
    begin
      if (row == 7) begin
        cycle = 65;
      end else begin
        cycle = 29 + 5 * row;
      end
      row_start = cycle[6:0];
    end
  endfunction

  // ------------------------------------------------------------------
  // Storage
  // ------------------------------------------------------------------
  reg [31:0] fifo      [0:2*DEPTH-1];
  wire [5:0] fifo_tail;
  reg [31:0] recips    [0:7];
  reg [31:0] symbols   [0:15];
  wire [143:0] accumulators;

  assign back_data = symbols[{back_thread, back_index}];
  assign last_data = {symbols[15], symbols[7]};

  // ------------------------------------------------------------------
  // Event decode, one cycle ahead
  // ------------------------------------------------------------------
  reg              load_event_next;
  reg              load_thread_next;
  reg              scale_event_next;
  reg              scale_thread_next;
  reg  [2:0]       scale_index_next;
  reg              issue_event_next  [0:1];
  reg  [2:0]       issue_row_next    [0:1];
  reg  [2:0]       issue_column_next [0:1];

  reg  [TAG_W-1:0] tag;
  reg  [7:0]       pc;
  reg  [7:0]       start;
  integer          slot;
  integer          index;
  integer          row;

  always @(*) begin
    load_event_next = 1'b0;
    load_thread_next = 1'b0;
    scale_event_next = 1'b0;
    scale_thread_next = 1'b0;
    scale_index_next = 3'd0;
    issue_event_next[0] = 1'b0;
    issue_event_next[1] = 1'b0;
    issue_row_next[0] = 3'd0;
    issue_row_next[1] = 3'd0;
    issue_column_next[0] = 3'd0;
    issue_column_next[1] = 3'd0;
    tag = {TAG_W{1'b0}};
    pc = 8'd0;
    start = 8'd0;
    for (slot = 0; slot < 3; slot = slot + 1) begin
      tag = instances[slot*TAG_W +: TAG_W];
      pc = {1'b0, slot[1:0], offset} + 8'd1;
      if (tag[T_VALID]) begin
        if (pc == {1'b0, LOAD_PC}) begin
          load_event_next = 1'b1;
          load_thread_next = tag[T_THREAD];
        end
        for (index = 0; index < 8; index = index + 1) begin
          if (pc == {1'b0, scale_pc(index)}) begin
            scale_event_next = 1'b1;
            scale_thread_next = tag[T_THREAD];
            scale_index_next = index[2:0];
          end
        end
        for (row = 1; row < 8; row = row + 1) begin
          start = {1'b0, row_start(row)} - 8'd1;
          if ((pc >= start) && (pc <= start + row[7:0] - 8'd1)) begin
            issue_event_next[tag[T_THREAD]] = 1'b1;
            issue_row_next[tag[T_THREAD]] = row[2:0];
            issue_column_next[tag[T_THREAD]] = pc[2:0] - start[2:0];
          end
        end
      end
    end
  end

  // decoded events of the cycle being executed
  reg        load_event;
  reg        load_thread;
  reg        scale_event;
  reg        scale_thread;
  reg  [2:0] scale_index;
  reg        issue_event [0:1];
  reg  [2:0] issue_row [0:1];
  reg  [2:0] issue_column [0:1];

  always @(posedge clk) begin
    if (rst) begin
      load_event <= 1'b0;
      scale_event <= 1'b0;
      issue_event[0] <= 1'b0;
      issue_event[1] <= 1'b0;
    end else if (run) begin
      load_event <= load_event_next;
      scale_event <= scale_event_next;
      issue_event[0] <= issue_event_next[0];
      issue_event[1] <= issue_event_next[1];
    end
    if (run) begin
      load_thread <= load_thread_next;
      scale_thread <= scale_thread_next;
      scale_index <= scale_index_next;
      issue_row[0] <= issue_row_next[0];
      issue_row[1] <= issue_row_next[1];
      issue_column[0] <= issue_column_next[0];
      issue_column[1] <= issue_column_next[1];
    end
  end

  // ------------------------------------------------------------------
  // Scaling: y_0 from s_0, y_i from the rounded row sum
  // ------------------------------------------------------------------
  wire [71:0] scale_accumulator = accumulators[72*scale_thread +: 72];
  wire [31:0] rounded_row;
  wire [31:0] scale_value;
  wire [31:0] scale_recip_pair = recips[{scale_thread, scale_index[2:1]}];
  wire [15:0] scale_recip = scale_index[0] ? scale_recip_pair[31:16] : scale_recip_pair[15:0];
  wire [31:0] scaled;

  solve_round #(
    .WIDTH (36),
    .DROP  (15)
  ) row_round_re (
    .value  (scale_accumulator[35:0]),
    .result (rounded_row[15:0])
  );

  solve_round #(
    .WIDTH (36),
    .DROP  (15)
  ) row_round_im (
    .value  (scale_accumulator[71:36]),
    .result (rounded_row[31:16])
  );

  assign scale_value = (scale_index == 3'd0) ? symbols[{scale_thread, 3'd0}] : rounded_row;

  solve_scaler scaler (
    .clk        (clk),
    .run        (run),
    .load       (scale_event),
    .value      (scale_value),
    .reciprocal (scale_recip),
    .result     (scaled)
  );

  reg       scale_valid  [1:3];
  reg       scale_owner  [1:3];
  reg [2:0] scale_target [1:3];

  always @(posedge clk) begin
    if (rst) begin
      scale_valid[1] <= 1'b0;
      scale_valid[2] <= 1'b0;
      scale_valid[3] <= 1'b0;
    end else if (run) begin
      scale_valid[1] <= scale_event;
      scale_valid[2] <= scale_valid[1];
      scale_valid[3] <= scale_valid[2];
    end
    if (run) begin
      scale_owner[1] <= scale_thread;
      scale_target[1] <= scale_index;
      scale_owner[2] <= scale_owner[1];
      scale_target[2] <= scale_target[1];
      scale_owner[3] <= scale_owner[2];
      scale_target[3] <= scale_target[2];
    end
  end

  wire result_write = run & scale_valid[3];

  // ------------------------------------------------------------------
  // Symbol file: s on load, then y_i as it is solved
  // ------------------------------------------------------------------
  always @(posedge clk) begin
    for (index = 0; index < 8; index = index + 1) begin
      if (run && load_event) begin
        symbols[{load_thread, index[2:0]}] <= load_data[32*index +: 32];
      end
    end
    if (result_write) begin
      symbols[{scale_owner[3], scale_target[3]}] <= scaled;
    end
  end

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
  // One multiply-subtract unit per thread
  // ------------------------------------------------------------------
  genvar thread;
  generate
    for (thread = 0; thread < 2; thread = thread + 1) begin : lane_thread
      localparam [0:0] ID = thread;
      wire        issue = issue_event[thread];
      wire [2:0]  row_index = issue_row[thread];
      wire [2:0]  column = issue_column[thread];

      // the last product of rows 1 to 6 takes y(i-1) straight from the scaler
      wire        bypass = (column + 3'd1 == row_index) && (row_index != 3'd7);
      wire [31:0] symbol = bypass ? scaled : symbols[{ID, column}];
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
      reg [2:0] head;
      reg [2:0] tail;

      always @(posedge clk) begin
        if (rst) begin
          head <= 3'd0;
          tail <= 3'd0;
        end else if (run) begin
          if (issue) begin
            head <= (head == DEPTH - 1) ? 3'd0 : head + 3'd1;
          end
          if (entry_valid && entry_thread == ID) begin
            tail <= (tail == DEPTH - 1) ? 3'd0 : tail + 3'd1;
          end
        end
      end

      assign fifo_tail[3*thread +: 3] = tail;

      // control of the multiply and accumulate stages
      reg       multiply_valid;
      reg       multiply_first;
      reg [2:0] multiply_row;
      reg       add_valid;
      reg       add_first;
      reg [2:0] add_row;

      always @(posedge clk) begin
        if (rst) begin
          multiply_valid <= 1'b0;
          add_valid <= 1'b0;
        end else if (run) begin
          multiply_valid <= issue;
          add_valid <= multiply_valid;
        end
        if (run) begin
          multiply_first <= (column == 3'd0);
          multiply_row <= row_index;
          add_first <= multiply_first;
          add_row <= multiply_row;
        end
      end

      // a row starts from (s_i << 15) plus half of the dropped weight
      wire [31:0] start_symbol = symbols[{ID, add_row}];
      wire [71:0] start_value = {{5{start_symbol[31]}}, start_symbol[31:16], 15'h4000, {5{start_symbol[15]}}, start_symbol[15:0], 15'h4000};
      wire [71:0] sum;
      reg  [71:0] accumulator;

      solve_mac #(
        .CONJUGATE (0)
      ) mac (
        .clk             (clk),
        .run             (run),
        .load_entry      (issue),
        .entry           (fifo[thread*DEPTH + head]),
        .load_symbol     (issue),
        .symbol_digits   (symbol_digits),
        .accumulator_in  (add_first ? start_value : accumulator),
        .accumulator_out (sum)
      );

      always @(posedge clk) begin
        if (run && add_valid) begin
          accumulator <= sum;
        end
      end

      assign accumulators[72*thread +: 72] = accumulator;
    end
  endgenerate

endmodule
