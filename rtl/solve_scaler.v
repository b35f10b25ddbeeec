// ------------------------------------------------------------------
// solve_scaler.v : reciprocal scaling of one complex value
// ------------------------------------------------------------------
module solve_scaler (
  input  wire        clk,
  input  wire        run,

  // operand stage
  input  wire        load,
  input  wire [31:0] value,
  input  wire [15:0] reciprocal,

  // result three cycles after load
  output wire [31:0] result
);

  // operands
  // Digit 8 of the unsigned reciprocal is +1 exactly when digit 7 is
  // negative, so only digits 0 to 7 are registered. A register for digit
  // 8 would be merged by synthesis, and the netlist would then lack it.
  wire [26:0] reciprocal_digits;
  reg  [31:0] value_q;
  reg  [23:0] digits_q;

  solve_booth_encode #(
    .WIDTH (18)
  ) reciprocal_encode (
    .value  ({2'b00, reciprocal}),
    .digits (reciprocal_digits)
  );

  always @(posedge clk) begin
    if (run && load) begin
      value_q <= value;
      digits_q <= reciprocal_digits[23:0];
    end
  end

  wire [26:0] digits_wide = {2'b00, digits_q[23], digits_q};

  // ------------------------------------------------------------------
  // sc1: products plus half of the dropped weight
  // ------------------------------------------------------------------
  wire [9*33-1:0] re_rows;
  wire [9*33-1:0] im_rows;
  wire [32:0]     re_negative;
  wire [32:0]     im_negative;
  wire [32:0]     sign_constant;
  wire [32:0]     unused_constant;
  wire [32:0]     round_constant;
  wire [32:0]     re_sum;
  wire [32:0]     re_carry;
  wire [32:0]     im_sum;
  wire [32:0]     im_carry;

  solve_booth_rows #(
    .A_WIDTH   (16),
    .DIGITS    (9),
    .OUT_WIDTH (33)
  ) re_product (
    .multiplicand (value_q[15:0]),
    .digits       (digits_wide),
    .negate       (1'b0),
    .rows         (re_rows),
    .negative_row (re_negative),
    .constant_row (sign_constant)
  );

  solve_booth_rows #(
    .A_WIDTH   (16),
    .DIGITS    (9),
    .OUT_WIDTH (33)
  ) im_product (
    .multiplicand (value_q[31:16]),
    .digits       (digits_wide),
    .negate       (1'b0),
    .rows         (im_rows),
    .negative_row (im_negative),
    .constant_row (unused_constant)
  );

  assign round_constant = sign_constant + 33'd2048;

  solve_csa_tree #(
    .ROWS  (11),
    .WIDTH (33)
  ) re_tree (
    .rows  ({re_rows, re_negative, round_constant}),
    .sum   (re_sum),
    .carry (re_carry)
  );

  solve_csa_tree #(
    .ROWS  (11),
    .WIDTH (33)
  ) im_tree (
    .rows  ({im_rows, im_negative, round_constant}),
    .sum   (im_sum),
    .carry (im_carry)
  );

  reg [32:0] re_sum_q;
  reg [32:0] re_carry_q;
  reg [32:0] im_sum_q;
  reg [32:0] im_carry_q;

  always @(posedge clk) begin
    if (run) begin
      re_sum_q <= re_sum;
      re_carry_q <= re_carry;
      im_sum_q <= im_sum;
      im_carry_q <= im_carry;
    end
  end

  // ------------------------------------------------------------------
  // sc2: carry-propagate
  // ------------------------------------------------------------------
  wire [32:0] re_total;
  wire [32:0] im_total;
  reg  [32:0] re_total_q;
  reg  [32:0] im_total_q;

  solve_prefix_adder #(
    .WIDTH (33)
  ) re_adder (
    .a        (re_sum_q),
    .b        (re_carry_q),
    .carry_in (1'b0),
    .sum      (re_total)
  );

  solve_prefix_adder #(
    .WIDTH (33)
  ) im_adder (
    .a        (im_sum_q),
    .b        (im_carry_q),
    .carry_in (1'b0),
    .sum      (im_total)
  );

  always @(posedge clk) begin
    if (run) begin
      re_total_q <= re_total;
      im_total_q <= im_total;
    end
  end

  // ------------------------------------------------------------------
  // sc3: drop 12 bits, ties to even, saturate
  // ------------------------------------------------------------------
  solve_round #(
    .WIDTH (33),
    .DROP  (12)
  ) re_round (
    .value  (re_total_q),
    .result (result[15:0])
  );

  solve_round #(
    .WIDTH (33),
    .DROP  (12)
  ) im_round (
    .value  (im_total_q),
    .result (result[31:16])
  );

endmodule
