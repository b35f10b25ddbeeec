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
  reg signed [15:0] value_re;
  reg signed [15:0] value_im;

  always @(posedge clk) begin
    value_re <= issue_value[15:0];
    value_im <= issue_value[31:16];
    stage1_tag <= issue_tag;
  end

  // ==================================================================
  // Partial products
  // ==================================================================

  // The reciprocal is unsigned, so both halves enter as positive operands
  wire signed [8:0] reciprocal_low;
  wire signed [8:0] reciprocal_high;

  assign reciprocal_low = {1'b0, reciprocal[7:0]};
  assign reciprocal_high = {1'b0, reciprocal[15:8]};

  reg        stage2_valid;
  reg [5:0]  stage2_tag;
  reg signed [24:0] re_low;
  reg signed [24:0] re_high;
  reg signed [24:0] im_low;
  reg signed [24:0] im_high;

  always @(posedge clk) begin
    re_low <= value_re * reciprocal_low;
    re_high <= value_re * reciprocal_high;
    im_low <= value_im * reciprocal_low;
    im_high <= value_im * reciprocal_high;
    stage2_tag <= stage1_tag;
  end

  // ==================================================================
  // Product
  // ==================================================================

  reg        stage3_valid;
  reg [5:0]  stage3_tag;
  reg signed [33:0] product_re;
  reg signed [33:0] product_im;

  always @(posedge clk) begin
    product_re <= re_low + (re_high <<< 8);
    product_im <= im_low + (im_high <<< 8);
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
