// ------------------------------------------------------------------
// interp_blend.v : weighted blend of one factor part
// ------------------------------------------------------------------
module interp_blend (
  input  wire        clk,
  input  wire        run,

  // first stage operands
  input  wire [16:0] a_value,
  input  wire [16:0] b_value,
  input  wire [3:0]  a_shift,
  input  wire [3:0]  b_shift,

  // second stage weight and rounding point
  input  wire [23:0] weight_digits,
  input  wire [4:0]  round_position,

  // last stage result format
  input  wire [3:0]  extra_shift,
  input  wire        unsigned_result,
  output reg  [15:0] result
);

  // ------------------------------------------------------------------
  // b1: exponent alignment and difference
  // ------------------------------------------------------------------
  wire [24:0] a_wide;
  wire [24:0] b_wide;
  wire [24:0] a_aligned;
  wire [24:0] b_aligned;
  wire [25:0] difference;

  assign a_wide = {{8{a_value[16]}}, a_value};
  assign b_wide = {{8{b_value[16]}}, b_value};
  assign a_aligned = a_wide << a_shift;
  assign b_aligned = b_wide << b_shift;

  solve_prefix_adder #(
    .WIDTH (26)
  ) difference_adder (
    .a        ({b_aligned[24], b_aligned}),
    .b        (~{a_aligned[24], a_aligned}),
    .carry_in (1'b1),
    .sum      (difference)
  );

  reg [24:0] aligned_q;
  reg [25:0] difference_q;

  always @(posedge clk) begin
    if (run) begin
      aligned_q <= a_aligned;
      difference_q <= difference;
    end
  end

  // ------------------------------------------------------------------
  // b2: w1 * (b - a) + (a << 14) + half, in carry-save form
  // ------------------------------------------------------------------
  wire [8*40-1:0] product_rows;
  wire [39:0]     negative_row;
  wire [39:0]     constant_row;
  wire [39:0]     round_bit;
  wire [39:0]     base_row;
  wire [39:0]     tree_sum;
  wire [39:0]     tree_carry;

  solve_booth_rows #(
    .A_WIDTH   (26),
    .DIGITS    (8),
    .OUT_WIDTH (40)
  ) weight_rows (
    .multiplicand (difference_q),
    .digits       (weight_digits),
    .negate       (1'b0),
    .rows         (product_rows),
    .negative_row (negative_row),
    .constant_row (constant_row)
  );

  // The sign constant has no bits below 27, so the rounding bit can share its row.
  assign round_bit = {{39{1'b0}}, 1'b1} << round_position;
  assign base_row = {aligned_q[24], aligned_q, 14'b0};

  solve_csa_tree #(
    .ROWS  (11),
    .WIDTH (40)
  ) blend_tree (
    .rows  ({product_rows, negative_row, constant_row | round_bit, base_row}),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  reg [39:0] sum_q;
  reg [39:0] carry_q;

  always @(posedge clk) begin
    if (run) begin
      sum_q <= tree_sum;
      carry_q <= tree_carry;
    end
  end

  // ------------------------------------------------------------------
  // b3: carry-propagate
  // ------------------------------------------------------------------
  wire [39:0] total;
  reg  [39:0] total_q;

  solve_prefix_adder #(
    .WIDTH (40)
  ) total_adder (
    .a        (sum_q),
    .b        (carry_q),
    .carry_in (1'b0),
    .sum      (total)
  );

  always @(posedge clk) begin
    if (run) begin
      total_q <= total;
    end
  end

  // ------------------------------------------------------------------
  // b4: shift by 14 + extra, ties to even, saturate
  // ------------------------------------------------------------------
  wire [25:0] upper;
  wire [51:0] wide_shifted;
  wire [25:0] shifted;
  wire [7:0]  dropped_mask;
  wire        tie;
  wire [25:0] rounded;
  wire        fits_signed;
  wire        fits_unsigned;

  // The half was added in b2, so the shifted value is rounded half up.
  // An exact tie shows as all dropped bits zero and only clears the LSB.
  assign upper = total_q[39:14];
  assign wide_shifted = {{26{upper[25]}}, upper} >> extra_shift;
  assign shifted = wide_shifted[25:0];
  assign dropped_mask = ~(8'hff << extra_shift);
  assign tie = (total_q[13:0] == 14'd0) && ((total_q[21:14] & dropped_mask) == 8'd0);
  assign rounded = {shifted[25:1], shifted[0] & ~tie};
  assign fits_signed = (rounded[25:15] == {11{rounded[25]}});
  assign fits_unsigned = (rounded[25:16] == 10'd0);

  always @(*) begin
    if (unsigned_result) begin
      if (rounded[25]) begin
        result = 16'h0000;
      end else if (!fits_unsigned) begin
        result = 16'hffff;
      end else begin
        result = rounded[15:0];
      end
    end else begin
      if (fits_signed) begin
        result = rounded[15:0];
      end else if (rounded[25]) begin
        result = 16'h8000;
      end else begin
        result = 16'h7fff;
      end
    end
  end

endmodule
