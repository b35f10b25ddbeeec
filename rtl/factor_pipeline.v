// ------------------------------------------------------------------
// factor_pipeline.v : normalization, Cholesky factorization, bank writes
// ------------------------------------------------------------------
module factor_pipeline #(
  parameter GRAM_ELEMENTS = 2
) (
  input  wire                        clk,
  input  wire                        rst,
  input  wire                        scan_en,
  // handover from the Gram array
  input  wire                        extract_start,
  input  wire                        extract_valid,
  input  wire [4:0]                  extract_entry,
  input  wire [64*GRAM_ELEMENTS-1:0] extract_data,
  input  wire [3:0]                  result_exponent,
  input  wire [1:0]                  result_slot,
  input  wire [5:0]                  result_anchors,
  input  wire [5:0]                  result_index,
  output wire                        factor_ready,
  // factor pair ownership
  input  wire                        write_grant,
  input  wire                        write_pair,
  output reg                         write_take,
  output reg                         write_done,
  output reg  [1:0]                  write_slot,
  output reg  [5:0]                  write_anchors,
  // factor bank writes
  output wire                        wr_en,
  output wire [1:0]                  wr_bank,
  output wire [7:0]                  wr_addr,
  output wire [127:0]                wr_data
);

  localparam ENTRIES = 36 / GRAM_ELEMENTS;
  localparam [4:0] LAST_ENTRY = ENTRIES - 1;

  localparam [2:0] IDLE   = 3'd0;
  localparam [2:0] LOAD   = 3'd1;
  localparam [2:0] FACTOR = 3'd2;
  localparam [2:0] TAKE   = 3'd3;
  localparam [2:0] WRITE  = 3'd4;

  // Entry g is M(i,i) for g < 8, then the off-diagonal entries row by row
  function [5:0] entry_position;
    input integer entry;
    integer i;
    integer j;
    integer count;
    begin
      entry_position = 6'd0;
      if (entry < 8) begin
        entry_position = entry * 9;
      end
      count = 8;
      for (i = 1; i < 8; i = i + 1) begin
        for (j = 0; j < i; j = j + 1) begin
          if (count == entry) begin
            entry_position = i * 8 + j;
          end
          count = count + 1;
        end
      end
    end
  endfunction

  function integer offdiag_index;
    input integer row;
    input integer column;
    begin
      offdiag_index = row * (row - 1) / 2 + column;
    end
  endfunction

  // ==================================================================
  // Sequence
  // ==================================================================

  reg [2:0] state;
  reg [6:0] tick;
  reg [3:0] exponent;
  reg       pair_taken;
  reg       pair;
  reg [3:0] word;
  reg       write_active;
  reg [7:0] write_address;
  reg [1:0] write_bank;

  wire [2:0] step;
  wire [3:0] tau;
  wire       load_end;
  wire       factor_end;
  wire       last_word;
  wire       last_anchor;
  wire [7:0] base_address;

  assign step = tick[6:4];
  assign tau = tick[3:0];
  assign load_end = (state == LOAD) & extract_valid & (extract_entry == LAST_ENTRY);
  assign factor_end = (state == FACTOR) & (tick == 7'd119);
  assign last_word = (state == WRITE) & (word == 4'd8);
  assign last_anchor = (result_index == result_anchors - 6'd1);
  assign base_address = {result_index[5:1], 3'd0} + {3'd0, result_index[5:1]};

  assign factor_ready = (state == IDLE);

  // A restarted slot keeps the pair it has taken, so a take is needed
  // only while no pair is held.
  wire take_now;

  assign take_now = (state == TAKE) & (pair_taken | write_take);

  always @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      tick <= 7'd0;
      pair_taken <= 1'b0;
      write_take <= 1'b0;
      write_done <= 1'b0;
      write_active <= 1'b0;
    end else begin
      write_take <= 1'b0;
      write_done <= 1'b0;
      case (state)
        IDLE: begin
          if (extract_start) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          if (load_end) begin
            state <= FACTOR;
            tick <= 7'd0;
          end
        end
        FACTOR: begin
          tick <= tick + 7'd1;
          if (factor_end) begin
            state <= TAKE;
          end
        end
        TAKE: begin
          if (take_now) begin
            state <= WRITE;
            pair_taken <= 1'b1;
            write_active <= 1'b1;
          end else if (write_grant) begin
            write_take <= 1'b1;
          end
        end
        default: begin
          if (last_word) begin
            state <= IDLE;
            write_active <= 1'b0;
            if (last_anchor) begin
              write_done <= 1'b1;
              pair_taken <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (load_end) begin
      exponent <= result_exponent;
    end
    if ((state == TAKE) & ~pair_taken & ~write_take & write_grant) begin
      pair <= write_pair;
    end
    if (take_now) begin
      word <= 4'd0;
      write_address <= base_address;
      write_bank <= {pair, result_index[0]};
    end else if (state == WRITE) begin
      word <= word + 4'd1;
      write_address <= write_address + 8'd1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      write_slot <= 2'd0;
      write_anchors <= 6'd0;
    end else if (last_word & last_anchor) begin
      write_slot <= result_slot;
      write_anchors <= result_anchors;
    end
  end

  // ==================================================================
  // Working matrix
  // ==================================================================

  wire [127:0] diagonal;
  wire [895:0] offdiag;

  // normalized handover data of each element
  wire [32*GRAM_ELEMENTS-1:0] narrowed;

  genvar e;
  generate
    for (e = 0; e < GRAM_ELEMENTS; e = e + 1) begin : narrow
      factor_narrow narrow_re (
        .value    (extract_data[64*e+31:64*e]),
        .exponent (result_exponent),
        .narrowed (narrowed[32*e+15:32*e])
      );

      factor_narrow narrow_im (
        .value    (extract_data[64*e+63:64*e+32]),
        .exponent (result_exponent),
        .narrowed (narrowed[32*e+31:32*e+16])
      );
    end
  endgenerate

  // ==================================================================
  // Pivot and reciprocal square root
  // ==================================================================

  wire [15:0] pivot_value;
  wire        pivot_small;
  wire [15:0] reciprocal;
  wire        reciprocal_write;
  reg  [14:0] pivot;

  // Rounding can leave a pivot of zero or below, which is clamped to 1
  factor_select #(
    .COUNT (8),
    .WIDTH (16),
    .INDEX (3)
  ) pivot_select (
    .data     (diagonal),
    .index    (step),
    .selected (pivot_value)
  );

  assign pivot_small = pivot_value[15] | (pivot_value == 16'd0);

  always @(posedge clk) begin
    if ((state == FACTOR) & (tau == 4'd0)) begin
      pivot <= pivot_small ? 15'd1 : pivot_value[14:0];
    end
  end

  // The rsqrt stages follow the held pivot, so the result stays valid
  // until the next pivot has passed through.
  rsqrt reciprocal_root (
    .clk        (clk),
    .pivot      (pivot),
    .reciprocal (reciprocal)
  );

  assign reciprocal_write = (state == FACTOR) & (tau == 4'd7);

  // ==================================================================
  // Column scaling
  // ==================================================================

  wire       scale_issue;
  wire [4:0] scale_offset;
  wire [2:0] scale_row;
  wire [4:0] scale_entry;
  wire       scale_write;
  wire [5:0] scale_tag;
  wire [31:0] scale_result;
  wire [4:0] scale_write_entry;

  assign scale_offset = {1'b0, tau} - 5'd7;
  assign scale_issue = (state == FACTOR) & (tau >= 4'd7) & (scale_offset < 5'd7 - {2'd0, step});
  assign scale_row = step + scale_offset[2:0] + 3'd1;
  assign scale_entry = (({3'd0, scale_row} * ({3'd0, scale_row} - 6'd1)) >> 1) + {3'd0, step};

  wire [31:0] scale_value;

  factor_select scale_select (
    .data     (offdiag),
    .index    (scale_entry),
    .selected (scale_value)
  );

  factor_scaler scaler (
    .clk         (clk),
    .rst         (rst),
    .issue       (scale_issue),
    .issue_tag   ({scale_row, step}),
    .issue_value (scale_value),
    .reciprocal  (reciprocal),
    .write       (scale_write),
    .write_tag   (scale_tag),
    .result      (scale_result)
  );

  assign scale_write_entry = (({3'd0, scale_tag[5:3]} * ({3'd0, scale_tag[5:3]} - 6'd1)) >> 1) + {3'd0, scale_tag[2:0]};

  // ==================================================================
  // Update lane
  // ==================================================================

  // Updates run column by column of M (k), each in the order of the L
  // columns (c) and then down the rows (i), so every entry sees its
  // updates in column order. An update waits until L(i,c) has been
  // written, at tick 15c + 10 + i. With 16-cycle steps this order meets
  // every pivot and scaling read, the last ones with no cycle to spare.
  reg       update_active;
  reg [2:0] update_row;
  reg [2:0] update_column;
  reg [2:0] update_source;

  wire       update_issue;
  wire       update_last;
  wire [6:0] update_time;
  wire [4:0] left_entry;
  wire [4:0] right_entry;
  wire [4:0] update_entry;

  assign update_time = {update_source, 4'd0} - {4'd0, update_source} + 7'd10 + {4'd0, update_row};
  assign update_issue = update_active & (tick >= update_time);
  assign update_last = (update_row == 3'd7) & (update_column == 3'd7) & (update_source == 3'd6);
  assign left_entry = (({3'd0, update_row} * ({3'd0, update_row} - 6'd1)) >> 1) + {3'd0, update_source};
  assign update_entry = (({3'd0, update_row} * ({3'd0, update_row} - 6'd1)) >> 1) + {3'd0, update_column};
  assign right_entry = (({3'd0, update_column} * ({3'd0, update_column} - 6'd1)) >> 1) + {3'd0, update_source};

  always @(posedge clk) begin
    if (rst) begin
      update_active <= 1'b0;
    end else if (load_end) begin
      update_active <= 1'b1;
    end else if (update_issue & update_last) begin
      update_active <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (load_end) begin
      update_row <= 3'd1;
      update_column <= 3'd1;
      update_source <= 3'd0;
    end else if (update_issue) begin
      if (update_row != 3'd7) begin
        update_row <= update_row + 3'd1;
      end else if (update_source + 3'd1 != update_column) begin
        update_source <= update_source + 3'd1;
        update_row <= update_column;
      end else begin
        update_column <= update_column + 3'd1;
        update_source <= 3'd0;
        update_row <= update_column + 3'd1;
      end
    end
  end

  wire        lane_write_any;
  wire [5:0]  lane_entry;
  wire        read_valid;
  wire [31:0] lane_result;
  wire [5:0]  read_entry;
  wire [4:0]  read_index;
  wire [2:0]  read_row;
  wire [2:0]  read_column;
  wire [31:0] read_value;

  wire [31:0] left_value;
  wire [31:0] right_value;

  factor_select left_select (
    .data     (offdiag),
    .index    (left_entry),
    .selected (left_value)
  );

  factor_select right_select (
    .data     (offdiag),
    .index    (right_entry),
    .selected (right_value)
  );

  factor_lane lane (
    .clk         (clk),
    .rst         (rst),
    .issue       (update_issue),
    .issue_entry ({update_row, update_column}),
    .issue_index (update_entry),
    .issue_left  (left_value),
    .issue_right (right_value),
    .read_valid  (read_valid),
    .read_entry  (read_entry),
    .read_index  (read_index),
    .read_value  (read_value),
    .write       (lane_write_any),
    .write_entry (lane_entry),
    .result      (lane_result)
  );

  // current value of the entry, read a cycle before its update
  assign read_row = read_entry[5:3];
  assign read_column = read_entry[2:0];

  wire [15:0] lane_diagonal;
  wire [31:0] lane_offdiag_value;

  factor_select #(
    .COUNT (8),
    .WIDTH (16),
    .INDEX (3)
  ) lane_diagonal_select (
    .data     (diagonal),
    .index    (read_row),
    .selected (lane_diagonal)
  );

  factor_select lane_offdiag_select (
    .data     (offdiag),
    .index    (read_index),
    .selected (lane_offdiag_value)
  );

  assign read_value = (read_row == read_column) ? {16'd0, lane_diagonal} : lane_offdiag_value;

  // ==================================================================
  // Entry registers
  // ==================================================================

  // Each entry has its own clock gate. It is written by the handover, by
  // the update lane, or by the scaler (the reciprocal on the diagonal),
  // never by two in one cycle.
  wire loading;

  assign loading = (state == LOAD) & extract_valid;

  genvar g;
  generate
    for (g = 0; g < 36; g = g + 1) begin : entry
      localparam [5:0] POSITION = entry_position(g);
      localparam integer ROW = POSITION[5:3];
      localparam integer COLUMN = POSITION[2:0];
      localparam integer ELEMENT = g % GRAM_ELEMENTS;
      localparam [4:0] SLOT = g / GRAM_ELEMENTS;

      wire load_write;
      wire lane_write;
      wire side_write;
      wire gated_clk;
      reg  lane_hit;

      assign load_write = loading & (extract_entry == SLOT);

      // The lane target is decoded a cycle early, off the result path
      always @(posedge clk) begin
        if (rst) begin
          lane_hit <= 1'b0;
        end else begin
          lane_hit <= read_valid & (read_entry == POSITION);
        end
      end

      assign lane_write = lane_hit;

      if (ROW == COLUMN) begin : on_diagonal
        reg [15:0] value;

        assign side_write = reciprocal_write & (step == ROW);

        clock_gate gate (
          .clk         (clk),
          .enable      (load_write | lane_write | side_write | rst),
          .test_enable (scan_en),
          .gated_clk   (gated_clk)
        );

        always @(posedge gated_clk) begin
          if (load_write) begin
            value <= narrowed[32*ELEMENT+15:32*ELEMENT];
          end else if (lane_write) begin
            value <= lane_result[15:0];
          end else begin
            value <= reciprocal;
          end
        end

        assign diagonal[16*ROW+15:16*ROW] = value;
      end else begin : below_diagonal
        localparam integer OFFDIAG = offdiag_index(ROW, COLUMN);

        reg [31:0] value;

        assign side_write = scale_write & (scale_write_entry == OFFDIAG);

        clock_gate gate (
          .clk         (clk),
          .enable      (load_write | lane_write | side_write | rst),
          .test_enable (scan_en),
          .gated_clk   (gated_clk)
        );

        always @(posedge gated_clk) begin
          if (load_write) begin
            value <= narrowed[32*ELEMENT+31:32*ELEMENT];
          end else if (lane_write) begin
            value <= lane_result;
          end else begin
            value <= scale_result;
          end
        end

        assign offdiag[32*OFFDIAG+31:32*OFFDIAG] = value;
      end
    end
  endgenerate

  // ==================================================================
  // Factor bank writes
  // ==================================================================

  wire [127:0] word_data;

  factor_select #(
    .COUNT (9),
    .WIDTH (128),
    .INDEX (4)
  ) word_select (
    .data     ({diagonal, offdiag, 124'd0, exponent}),
    .index    (word),
    .selected (word_data)
  );

  assign wr_en = write_active;
  assign wr_bank = write_bank;
  assign wr_addr = write_address;
  assign wr_data = word_data;

endmodule
