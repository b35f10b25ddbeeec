// ------------------------------------------------------------------
// factor_scaler.v : column scaling by the reciprocal pivot root
// ------------------------------------------------------------------
module factor_scaler (
  input  wire        clk,
  input  wire        rst,
  input  wire        issue,
  input  wire [5:0]  issue_tag,
  input  wire [31:0] issue_value,
  input  wire [15:0] reciprocal,
  output wire        write,
  output wire [5:0]  write_tag,
  output wire [31:0] result
);

  // ==================================================================
  // Operand
  // ==================================================================

  reg        stage1_valid;
  reg [5:0]  stage1_tag;
  reg [15:0] value_re;
  reg [15:0] value_im;

  always @(posedge clk) begin
    value_re <= issue_value[15:0];
    value_im <= issue_value[31:16];
    stage1_tag <= issue_tag;
  end

  // ==================================================================
  // Carry-save products
  // ==================================================================

  // The reciprocal is unsigned, so it enters with two zero bits on top
  wire [33:0] re_sum_next;
  wire [33:0] re_carry_next;
  wire [33:0] im_sum_next;
  wire [33:0] im_carry_next;

  factor_booth_sum #(
    .TERMS   (1),
    .A_WIDTH (16),
    .B_WIDTH (18),
    .WIDTH   (34)
  ) real_part (
    .multiplicand (value_re),
    .multiplier   ({2'b00, reciprocal}),
    .subtract     (1'b0),
    .addend       (34'd0),
    .sum          (re_sum_next),
    .carry        (re_carry_next)
  );

  factor_booth_sum #(
    .TERMS   (1),
    .A_WIDTH (16),
    .B_WIDTH (18),
    .WIDTH   (34)
  ) imag_part (
    .multiplicand (value_im),
    .multiplier   ({2'b00, reciprocal}),
    .subtract     (1'b0),
    .addend       (34'd0),
    .sum          (im_sum_next),
    .carry        (im_carry_next)
  );

  reg        stage2_valid;
  reg [5:0]  stage2_tag;
  reg [33:0] re_sum;
  reg [33:0] re_carry;
  reg [33:0] im_sum;
  reg [33:0] im_carry;

  always @(posedge clk) begin
    re_sum <= re_sum_next;
    re_carry <= re_carry_next;
    im_sum <= im_sum_next;
    im_carry <= im_carry_next;
    stage2_tag <= stage1_tag;
  end

  // ==================================================================
  // Product
  // ==================================================================

  reg        stage3_valid;
  reg [5:0]  stage3_tag;
  reg [33:0] product_re;
  reg [33:0] product_im;

  wire [33:0] product_re_next;
  wire [33:0] product_im_next;

  prefix_adder32 #(
    .WIDTH (34)
  ) real_adder (
    .a   (re_sum),
    .b   (re_carry),
    .sum (product_re_next)
  );

  prefix_adder32 #(
    .WIDTH (34)
  ) imag_adder (
    .a   (im_sum),
    .b   (im_carry),
    .sum (product_im_next)
  );

  always @(posedge clk) begin
    product_re <= product_re_next;
    product_im <= product_im_next;
    stage3_tag <= stage2_tag;
  end

  always @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  // ==================================================================
  // Rounding
  // ==================================================================

  wire [15:0] result_re;
  wire [15:0] result_im;

  factor_round #(
    .WIDTH (34),
    .SHIFT (12)
  ) round_re (
    .value   (product_re),
    .result  (result_re)
  );

  factor_round #(
    .WIDTH (34),
    .SHIFT (12)
  ) round_im (
    .value   (product_im),
    .result  (result_im)
  );

  assign write = stage3_valid;
  assign write_tag = stage3_tag;
  assign result = {result_im, result_re};

endmodule
