// ------------------------------------------------------------------
// solve_booth_rows.v : Booth partial-product rows of one product
// ------------------------------------------------------------------
module solve_booth_rows #(
  parameter A_WIDTH   = 16,
  parameter DIGITS    = 8,
  parameter OUT_WIDTH = 36
) (
  input  wire [A_WIDTH-1:0]          multiplicand,
  input  wire [3*DIGITS-1:0]         digits,
  input  wire                        negate,
  output wire [DIGITS*OUT_WIDTH-1:0] rows,
  output wire [OUT_WIDTH-1:0]        negative_row,
  output wire [OUT_WIDTH-1:0]        constant_row
);

  localparam PP_WIDTH = A_WIDTH + 2;

  // Each row carries an inverted sign bit instead of a sign extension.
  // The constant row restores the extensions for all rows at once.
  function [OUT_WIDTH-1:0] extension_constant;
    input integer unused;
    integer index;
    reg [OUT_WIDTH-1:0] total;
    reg [OUT_WIDTH-1:0] unit;
    begin
      total = {OUT_WIDTH{1'b0}};
      for (index = 0; index < DIGITS; index = index + 1) begin
        unit = {{(OUT_WIDTH-1){1'b0}}, 1'b1} << (PP_WIDTH - 1 + 2 * index);
        total = total - unit;
      end
      extension_constant = total;
    end
  endfunction

  wire [PP_WIDTH-1:0] single;
  wire [PP_WIDTH-1:0] double;
  wire [OUT_WIDTH-1:0] negative_bits [0:DIGITS-1];

  assign single = {{2{multiplicand[A_WIDTH-1]}}, multiplicand};
  assign double = {multiplicand[A_WIDTH-1], multiplicand, 1'b0};
  assign constant_row = extension_constant(0);

  genvar index;
  generate
    for (index = 0; index < DIGITS; index = index + 1) begin : row
      wire one   = digits[3*index];
      wire two   = digits[3*index+1];
      wire minus = digits[3*index+2] ^ negate;
      wire [PP_WIDTH-1:0] chosen  = (single & {PP_WIDTH{one}}) | (double & {PP_WIDTH{two}});
      wire [PP_WIDTH-1:0] partial = chosen ^ {PP_WIDTH{minus}};
      wire [OUT_WIDTH+PP_WIDTH-1:0] placed = {{OUT_WIDTH{1'b0}}, ~partial[PP_WIDTH-1], partial[PP_WIDTH-2:0]} << (2 * index);
      assign rows[index*OUT_WIDTH +: OUT_WIDTH] = placed[OUT_WIDTH-1:0];
      if (index == 0) begin : first
        assign negative_bits[index] = {{(OUT_WIDTH-1){1'b0}}, minus};
      end else begin : later
        assign negative_bits[index] = negative_bits[index-1] | ({{(OUT_WIDTH-1){1'b0}}, minus} << (2 * index));
      end
    end
  endgenerate

  assign negative_row = negative_bits[DIGITS-1];

endmodule
