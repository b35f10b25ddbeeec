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
  output wire        write,
  output wire [5:0]  write_entry,
  output wire [4:0]  write_index,
  input  wire [31:0] write_value,
  output wire [31:0] result
);

  // ==================================================================
  // Operands
  // ==================================================================

  // left is L(i,c) and right is L(k,c) of the updated entry M(i,k), and
  // the index is that of M(i,k) among the off-diagonal entries
  reg [5:0]         stage1_entry;
  reg [4:0]         stage1_index;
  reg signed [15:0] a_re;
  reg signed [15:0] a_im;
  reg signed [15:0] b_re;
  reg signed [15:0] b_im;

  always @(posedge clk) begin
    stage1_entry <= issue_entry;
    stage1_index <= issue_index;
    a_re <= issue_left[15:0];
    a_im <= issue_left[31:16];
    b_re <= issue_right[15:0];
    b_im <= issue_right[31:16];
  end

  // ==================================================================
  // Partial products
  // ==================================================================

  // right is split into an unsigned low byte and a signed high byte
  wire signed [8:0] b_re_low;
  wire signed [8:0] b_im_low;
  wire signed [7:0] b_re_high;
  wire signed [7:0] b_im_high;

  assign b_re_low = {1'b0, b_re[7:0]};
  assign b_im_low = {1'b0, b_im[7:0]};
  assign b_re_high = b_re[15:8];
  assign b_im_high = b_im[15:8];

  wire signed [25:0] re_low_next;
  wire signed [25:0] re_high_next;
  wire signed [25:0] im_low_next;
  wire signed [25:0] im_high_next;

  assign re_low_next = a_re * b_re_low + a_im * b_im_low;
  assign re_high_next = a_re * b_re_high + a_im * b_im_high;
  assign im_low_next = a_im * b_re_low - a_re * b_im_low;
  assign im_high_next = a_im * b_re_high - a_re * b_im_high;

  reg [5:0]         stage2_entry;
  reg [4:0]         stage2_index;
  reg signed [25:0] re_low;
  reg signed [25:0] re_high;
  reg signed [25:0] im_low;
  reg signed [25:0] im_high;

  always @(posedge clk) begin
    stage2_entry <= stage1_entry;
    stage2_index <= stage1_index;
    re_low <= re_low_next;
    re_high <= re_high_next;
    im_low <= im_low_next;
    im_high <= im_high_next;
  end

  // ==================================================================
  // Rounded product
  // ==================================================================

  wire signed [33:0] product_re;
  wire signed [33:0] product_im;
  wire        [18:0] rounded_re;
  wire        [18:0] rounded_im;

  assign product_re = re_low + (re_high <<< 8);
  assign product_im = im_low + (im_high <<< 8);
  assign rounded_re = product_re[33:15] + {18'd0, product_re[14] & ((|product_re[13:0]) | product_re[15])};
  assign rounded_im = product_im[33:15] + {18'd0, product_im[14] & ((|product_im[13:0]) | product_im[15])};

  reg [5:0]  stage3_entry;
  reg [4:0]  stage3_index;
  reg [18:0] stage3_re;
  reg [18:0] stage3_im;

  always @(posedge clk) begin
    stage3_entry <= stage2_entry;
    stage3_index <= stage2_index;
    stage3_re <= rounded_re;
    stage3_im <= rounded_im;
  end

  reg stage1_valid;
  reg stage2_valid;
  reg stage3_valid;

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

  // The entry is read only now, so back-to-back updates of one entry
  // need no interlock.
  wire [19:0] difference_re;
  wire [19:0] difference_im;

  assign difference_re = {{4{write_value[15]}}, write_value[15:0]} - {stage3_re[18], stage3_re};
  assign difference_im = {{4{write_value[31]}}, write_value[31:16]} - {stage3_im[18], stage3_im};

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
  assign write_index = stage3_index;
  assign result = {saturate(difference_im), saturate(difference_re)};

endmodule
