// ------------------------------------------------------------------
// factor_lane.v : rank-1 update unit of the factor pipeline
// ------------------------------------------------------------------
module factor_lane (
  input  wire        clk,
  input  wire        rst,
  input  wire        issue,
  input  wire [5:0]  issue_entry,
  input  wire [4:0]  issue_index,
  input  wire [31:0] issue_left,
  input  wire [31:0] issue_right,
  output wire        read_valid,
  output wire [5:0]  read_entry,
  output wire [4:0]  read_index,
  input  wire [31:0] read_value,
  output wire        write,
  output wire [5:0]  write_entry,
  output wire [31:0] result
);

  // ==================================================================
  // Operands
  // ==================================================================

  // left is L(i,c) and right is L(k,c) of the updated entry M(i,k), and
  // the index is that of M(i,k) among the off-diagonal entries
  reg        stage1_valid;
  reg        stage2_valid;
  reg        stage3_valid;
  reg [5:0]  stage1_entry;
  reg [4:0]  stage1_index;
  reg [15:0] a_re;
  reg [15:0] a_im;
  reg [15:0] b_re;
  reg [15:0] b_im;

  always @(posedge clk) begin
    stage1_entry <= issue_entry;
    stage1_index <= issue_index;
    a_re <= issue_left[15:0];
    a_im <= issue_left[31:16];
    b_re <= issue_right[15:0];
    b_im <= issue_right[31:16];
  end

  // ==================================================================
  // Carry-save products
  // ==================================================================

  wire [33:0] re_sum_next;
  wire [33:0] re_carry_next;
  wire [33:0] im_sum_next;
  wire [33:0] im_carry_next;

  factor_booth_sum #(
    .TERMS   (2),
    .A_WIDTH (16),
    .B_WIDTH (16),
    .WIDTH   (34)
  ) real_part (
    .multiplicand ({a_im, a_re}),
    .multiplier   ({b_im, b_re}),
    .subtract     (2'b00),
    .addend       (34'd0),
    .sum          (re_sum_next),
    .carry        (re_carry_next)
  );

  factor_booth_sum #(
    .TERMS   (2),
    .A_WIDTH (16),
    .B_WIDTH (16),
    .WIDTH   (34)
  ) imag_part (
    .multiplicand ({a_re, a_im}),
    .multiplier   ({b_im, b_re}),
    .subtract     (2'b10),
    .addend       (34'd0),
    .sum          (im_sum_next),
    .carry        (im_carry_next)
  );

  reg [5:0]  stage2_entry;
  reg [4:0]  stage2_index;
  reg [33:0] re_sum;
  reg [33:0] re_carry;
  reg [33:0] im_sum;
  reg [33:0] im_carry;

  always @(posedge clk) begin
    stage2_entry <= stage1_entry;
    stage2_index <= stage1_index;
    re_sum <= re_sum_next;
    re_carry <= re_carry_next;
    im_sum <= im_sum_next;
    im_carry <= im_carry_next;
  end

  // ==================================================================
  // Rounded product
  // ==================================================================

  wire [33:0] product_re;
  wire [33:0] product_im;
  wire        round_re;
  wire        round_im;

  prefix_adder32 #(
    .WIDTH (34)
  ) real_adder (
    .a   (re_sum),
    .b   (re_carry),
    .sum (product_re)
  );

  prefix_adder32 #(
    .WIDTH (34)
  ) imag_adder (
    .a   (im_sum),
    .b   (im_carry),
    .sum (product_im)
  );

  // The rounding increment is left to the subtraction of the next stage
  assign round_re = product_re[14] & ((|product_re[13:0]) | product_re[15]);
  assign round_im = product_im[14] & ((|product_im[13:0]) | product_im[15]);

  // The entry is read one cycle ahead of its update. An update of the
  // same entry in the last stage is forwarded, because it is written
  // only at the end of that cycle.
  reg [5:0]  stage3_entry;
  reg [18:0] stage3_re;
  reg [18:0] stage3_im;
  reg        stage3_round_re;
  reg        stage3_round_im;
  reg [31:0] stage3_value;

  wire forward;

  assign forward = stage3_valid & (stage3_entry == stage2_entry);
  assign read_valid = stage2_valid;
  assign read_entry = stage2_entry;
  assign read_index = stage2_index;

  always @(posedge clk) begin
    stage3_entry <= stage2_entry;
    stage3_re <= product_re[33:15];
    stage3_im <= product_im[33:15];
    stage3_round_re <= round_re;
    stage3_round_im <= round_im;
    stage3_value <= forward ? result : read_value;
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
  // Update
  // ==================================================================

  // value - (product + round) is value + ~product + ~round, one add
  // with the inverted rounding bit as carry-in. Both operands carry the
  // carry-in in an extra low bit.
  wire [20:0] difference_re;
  wire [20:0] difference_im;

  prefix_adder32 #(
    .WIDTH (21)
  ) real_subtract (
    .a   ({{4{stage3_value[15]}}, stage3_value[15:0], ~stage3_round_re}),
    .b   ({~stage3_re[18], ~stage3_re, ~stage3_round_re}),
    .sum (difference_re)
  );

  prefix_adder32 #(
    .WIDTH (21)
  ) imag_subtract (
    .a   ({{4{stage3_value[31]}}, stage3_value[31:16], ~stage3_round_im}),
    .b   ({~stage3_im[18], ~stage3_im, ~stage3_round_im}),
    .sum (difference_im)
  );

  function [15:0] saturate;
    input [19:0] value;
    begin
      if (~value[19] & (|value[18:15])) begin
        saturate = 16'h7fff;
      end else if (value[19] & ~(&value[18:15])) begin
        saturate = 16'h8000;
      end else begin
        saturate = value[15:0];
      end
    end
  endfunction

  assign write = stage3_valid;
  assign write_entry = stage3_entry;
  assign result = {saturate(difference_im[20:1]), saturate(difference_re[20:1])};

endmodule
