// ------------------------------------------------------------------
// solve_mac.v : complex multiply-subtract for one tone-symbol thread
// ------------------------------------------------------------------
module solve_mac #(
  parameter CONJUGATE = 0
) (
  input  wire        clk,
  input  wire        run,

  // operand stage
  input  wire        load_entry,
  input  wire [31:0] entry,
  input  wire        load_symbol,
  input  wire [47:0] symbol_digits,

  // accumulate stage
  input  wire [71:0] accumulator_in,
  output wire [71:0] accumulator_out
);

  // operands: entry {im, re}, Booth digits of the symbol {im, re}
  reg [31:0] entry_q;
  reg [47:0] digits_q;

  always @(posedge clk) begin
    if (run && load_entry) begin
      entry_q <= entry;
    end
    if (run && load_symbol) begin
      digits_q <= symbol_digits;
    end
  end

  wire [15:0] entry_re = entry_q[15:0];
  wire [15:0] entry_im = entry_q[31:16];
  wire [23:0] symbol_re_digits = digits_q[23:0];
  wire [23:0] symbol_im_digits = digits_q[47:24];

  // ------------------------------------------------------------------
  // m1: partial products of both parts
  // ------------------------------------------------------------------
  // Plain:      re -= Lr*yr - Li*yi,  im -= Lr*yi + Li*yr
  // Conjugate:  re -= Lr*xr + Li*xi,  im -= Lr*xi - Li*xr
  localparam NEGATE_RE_SECOND = (CONJUGATE != 0) ? 1 : 0;
  localparam NEGATE_IM_SECOND = (CONJUGATE != 0) ? 0 : 1;

  wire [8*36-1:0] re_first_rows;
  wire [8*36-1:0] re_second_rows;
  wire [8*36-1:0] im_first_rows;
  wire [8*36-1:0] im_second_rows;
  wire [35:0]     re_first_negative;
  wire [35:0]     re_second_negative;
  wire [35:0]     im_first_negative;
  wire [35:0]     im_second_negative;
  wire [35:0]     sign_constant;
  wire [35:0]     unused_constant_0;
  wire [35:0]     unused_constant_1;
  wire [35:0]     unused_constant_2;

  solve_booth_rows #(
    .A_WIDTH   (16),
    .DIGITS    (8),
    .OUT_WIDTH (36)
  ) re_first (
    .multiplicand (entry_re),
    .digits       (symbol_re_digits),
    .negate       (1'b1),
    .rows         (re_first_rows),
    .negative_row (re_first_negative),
    .constant_row (sign_constant)
  );

  solve_booth_rows #(
    .A_WIDTH   (16),
    .DIGITS    (8),
    .OUT_WIDTH (36)
  ) re_second (
    .multiplicand (entry_im),
    .digits       (symbol_im_digits),
    .negate       (NEGATE_RE_SECOND[0]),
    .rows         (re_second_rows),
    .negative_row (re_second_negative),
    .constant_row (unused_constant_0)
  );

  solve_booth_rows #(
    .A_WIDTH   (16),
    .DIGITS    (8),
    .OUT_WIDTH (36)
  ) im_first (
    .multiplicand (entry_re),
    .digits       (symbol_im_digits),
    .negate       (1'b1),
    .rows         (im_first_rows),
    .negative_row (im_first_negative),
    .constant_row (unused_constant_1)
  );

  solve_booth_rows #(
    .A_WIDTH   (16),
    .DIGITS    (8),
    .OUT_WIDTH (36)
  ) im_second (
    .multiplicand (entry_im),
    .digits       (symbol_re_digits),
    .negate       (NEGATE_IM_SECOND[0]),
    .rows         (im_second_rows),
    .negative_row (im_second_negative),
    .constant_row (unused_constant_2)
  );

  // both products of a part share one constant row
  wire [35:0] pair_constant = sign_constant + sign_constant;
  wire [35:0] re_sum;
  wire [35:0] re_carry;
  wire [35:0] im_sum;
  wire [35:0] im_carry;

  solve_csa_tree #(
    .ROWS  (19),
    .WIDTH (36)
  ) re_tree (
    .rows  ({re_first_rows, re_second_rows, re_first_negative, re_second_negative, pair_constant}),
    .sum   (re_sum),
    .carry (re_carry)
  );

  solve_csa_tree #(
    .ROWS  (19),
    .WIDTH (36)
  ) im_tree (
    .rows  ({im_first_rows, im_second_rows, im_first_negative, im_second_negative, pair_constant}),
    .sum   (im_sum),
    .carry (im_carry)
  );

  // The tree's sum bits 33 to 35 and carry bits 34 and 35 are equal for
  // every operand (scripts/merged_sign_bits.sh), so one register holds
  // each group and is sign-extended after it. Synthesis would merge the
  // copies, and the netlist would then lack registers of the RTL.
  reg [33:0] re_sum_q;
  reg [34:0] re_carry_q;
  reg [33:0] im_sum_q;
  reg [34:0] im_carry_q;

  always @(posedge clk) begin
    if (run) begin
      re_sum_q <= re_sum[33:0];
      re_carry_q <= re_carry[34:0];
      im_sum_q <= im_sum[33:0];
      im_carry_q <= im_carry[34:0];
    end
  end

  wire [35:0] re_sum_wide = {{2{re_sum_q[33]}}, re_sum_q};
  wire [35:0] re_carry_wide = {re_carry_q[34], re_carry_q};
  wire [35:0] im_sum_wide = {{2{im_sum_q[33]}}, im_sum_q};
  wire [35:0] im_carry_wide = {im_carry_q[34], im_carry_q};

  // ------------------------------------------------------------------
  // m2: accumulate
  // ------------------------------------------------------------------
  wire [35:0] acc_re = accumulator_in[35:0];
  wire [35:0] acc_im = accumulator_in[71:36];
  wire [35:0] re_majority = (acc_re & re_sum_wide) | (acc_re & re_carry_wide) | (re_sum_wide & re_carry_wide);
  wire [35:0] im_majority = (acc_im & im_sum_wide) | (acc_im & im_carry_wide) | (im_sum_wide & im_carry_wide);
  wire [35:0] re_three_sum = acc_re ^ re_sum_wide ^ re_carry_wide;
  wire [35:0] im_three_sum = acc_im ^ im_sum_wide ^ im_carry_wide;

  solve_prefix_adder #(
    .WIDTH (36)
  ) re_adder (
    .a        (re_three_sum),
    .b        ({re_majority[34:0], 1'b0}),
    .carry_in (1'b0),
    .sum      (accumulator_out[35:0])
  );

  solve_prefix_adder #(
    .WIDTH (36)
  ) im_adder (
    .a        (im_three_sum),
    .b        ({im_majority[34:0], 1'b0}),
    .carry_in (1'b0),
    .sum      (accumulator_out[71:36])
  );

endmodule
