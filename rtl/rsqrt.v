// ------------------------------------------------------------------
// rsqrt.v : pipelined reciprocal square root of a pivot
// ------------------------------------------------------------------
module rsqrt (
  input  wire        clk,
  input  wire [14:0] pivot,
  output reg  [15:0] reciprocal
);

  // ==================================================================
  // Stage 1: normalize and look up the seed
  // ==================================================================

  reg  [2:0]  shift_next;
  wire [14:0] mantissa_next;
  wire [15:0] seed_next;
  wire [15:0] square_next;

  always @(*) begin
    if (|pivot[14:13]) begin
      shift_next = 3'd0;
    end else if (|pivot[12:11]) begin
      shift_next = 3'd1;
    end else if (|pivot[10:9]) begin
      shift_next = 3'd2;
    end else if (|pivot[8:7]) begin
      shift_next = 3'd3;
    end else if (|pivot[6:5]) begin
      shift_next = 3'd4;
    end else if (|pivot[4:3]) begin
      shift_next = 3'd5;
    end else if (|pivot[2:1]) begin
      shift_next = 3'd6;
    end else begin
      shift_next = 3'd7;
    end
  end

  assign mantissa_next = pivot << {shift_next, 1'b0};

  rsqrt_table table_lookup (
    .index      (mantissa_next[14:8]),
    .y0         (seed_next),
    .y0_squared (square_next)
  );

  reg [2:0]  stage1_shift;
  reg [14:0] stage1_mantissa;
  reg [15:0] stage1_seed;
  reg [15:0] stage1_square;

  always @(posedge clk) begin
    stage1_shift <= shift_next;
    stage1_mantissa <= mantissa_next;
    stage1_seed <= seed_next;
    stage1_square <= square_next;
  end

  // ==================================================================
  // Stage 2: m q in carry-save form
  // ==================================================================

  wire [32:0] square_sum;
  wire [32:0] square_carry;

  factor_booth_sum #(
    .TERMS   (1),
    .A_WIDTH (16),
    .B_WIDTH (18),
    .WIDTH   (33)
  ) square_product (
    .multiplicand ({1'b0, stage1_mantissa}),
    .multiplier   ({2'b00, stage1_square}),
    .subtract     (1'b0),
    .addend       (33'd0),
    .sum          (square_sum),
    .carry        (square_carry)
  );

  reg [2:0]  stage2_shift;
  reg [15:0] stage2_seed;
  reg [32:0] stage2_sum;
  reg [32:0] stage2_carry;

  always @(posedge clk) begin
    stage2_shift <= stage1_shift;
    stage2_seed <= stage1_seed;
    stage2_sum <= square_sum;
    stage2_carry <= square_carry;
  end

  // ==================================================================
  // Stage 3: Newton factor before rounding
  // ==================================================================

  // c = 3 * 2^14 - rne(m q, 15) equals rne(3 * 2^29 - m q, 15), because
  // 3 * 2^14 is even and round half to even is symmetric.
  reg [2:0]  stage3_shift;
  reg [15:0] stage3_seed;
  reg [32:0] stage3_factor;

  // 3 * 2^29 - s - k is 3 * 2^29 + 2 + ~s + ~k, one 3:2 level and an add
  wire [32:0] factor_constant;
  wire [32:0] factor_merge_sum;
  wire [32:0] factor_merge_majority;
  wire [32:0] factor_next;

  assign factor_constant = 33'd1610612738;
  assign factor_merge_sum = factor_constant ^ ~stage2_sum ^ ~stage2_carry;
  assign factor_merge_majority = (factor_constant & ~stage2_sum) | (factor_constant & ~stage2_carry) | (~stage2_sum & ~stage2_carry);

  prefix_adder32 #(
    .WIDTH (33)
  ) factor_adder (
    .a   (factor_merge_sum),
    .b   ({factor_merge_majority[31:0], 1'b0}),
    .sum (factor_next)
  );

  always @(posedge clk) begin
    stage3_shift <= stage2_shift;
    stage3_seed <= stage2_seed;
    stage3_factor <= factor_next;
  end

  // ==================================================================
  // Stage 4: y0 c in carry-save form
  // ==================================================================

  // The rounding increment of c enters as one more multiple of y0
  wire [16:0] factor_floor;
  wire        factor_round_up;
  wire [32:0] estimate_sum;
  wire [32:0] estimate_carry;

  assign factor_floor = stage3_factor[31:15];
  assign factor_round_up = stage3_factor[14] & ((|stage3_factor[13:0]) | stage3_factor[15]);

  factor_booth_sum #(
    .TERMS   (1),
    .A_WIDTH (17),
    .B_WIDTH (18),
    .WIDTH   (33),
    .EXTRA   (1)
  ) estimate_product (
    .multiplicand ({1'b0, stage3_seed}),
    .multiplier   ({1'b0, factor_floor}),
    .subtract     (1'b0),
    .addend       (factor_round_up ? {17'd0, stage3_seed} : 33'd0),
    .sum          (estimate_sum),
    .carry        (estimate_carry)
  );

  reg [2:0]  stage4_shift;
  reg [32:0] stage4_sum;
  reg [32:0] stage4_carry;

  always @(posedge clk) begin
    stage4_shift <= stage3_shift;
    stage4_sum <= estimate_sum;
    stage4_carry <= estimate_carry;
  end

  // ==================================================================
  // Stage 5: first Newton estimate
  // ==================================================================

  wire [32:0] estimate_product_value;
  wire        estimate_round_up;


  prefix_adder32 #(
    .WIDTH (33)
  ) estimate_adder (
    .a   (stage4_sum),
    .b   (stage4_carry),
    .sum (estimate_product_value)
  );

  assign estimate_round_up = estimate_product_value[14] & ((|estimate_product_value[13:0]) | estimate_product_value[15]);

  reg [2:0]  stage5_shift;
  reg [17:0] stage5_estimate;

  always @(posedge clk) begin
    stage5_shift <= stage4_shift;
    stage5_estimate <= estimate_product_value[32:15] + {17'd0, estimate_round_up};
  end

  // ==================================================================
  // Stage 6: denormalize, round and saturate
  // ==================================================================

  wire [24:0] scaled;
  wire        scaled_round_up;
  wire [23:0] rounded;

  assign scaled = {7'd0, stage5_estimate} << stage5_shift;
  assign scaled_round_up = scaled[1] & (scaled[0] | scaled[2]);
  assign rounded = scaled[24:2] + {22'd0, scaled_round_up};

  always @(posedge clk) begin
    reciprocal <= (|rounded[23:16]) ? 16'hffff : rounded[15:0];
  end

endmodule
