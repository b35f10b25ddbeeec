// ------------------------------------------------------------------
// factor_booth_sum.v : Booth products summed to carry-save rows
// ------------------------------------------------------------------
module factor_booth_sum #(
  parameter TERMS    = 2,
  parameter A_WIDTH  = 16,
  parameter B_WIDTH  = 16,
  parameter WIDTH    = 34,
  parameter EXTRA    = 0
) (
  input  wire [TERMS*A_WIDTH-1:0] multiplicand,
  input  wire [TERMS*B_WIDTH-1:0] multiplier,
  input  wire [TERMS-1:0]         subtract,
  input  wire [WIDTH-1:0]         addend,
  output wire [WIDTH-1:0]         sum,
  output wire [WIDTH-1:0]         carry
);

  localparam DIGITS = B_WIDTH / 2;
  localparam ROWS = TERMS * (DIGITS + 1) + 1 + EXTRA;

  // Each row keeps an inverted sign bit in place of its sign extension,
  // and one constant row restores all the extensions.
  function [WIDTH-1:0] sign_correction;
    input integer unused;
    integer term;
    integer digit;
    reg [WIDTH-1:0] total;
    begin
      total = {WIDTH{1'b0}};
      for (term = 0; term < TERMS; term = term + 1) begin
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin
          total = total - ({{(WIDTH-1){1'b0}}, 1'b1} << (A_WIDTH + 2 * digit));
        end
      end
      sign_correction = total;
    end
  endfunction

  wire [ROWS*WIDTH-1:0] rows;

  genvar t;
  genvar d;
  generate
    for (t = 0; t < TERMS; t = t + 1) begin : term
      wire [A_WIDTH-1:0] a = multiplicand[A_WIDTH*t +: A_WIDTH];
      wire [B_WIDTH:0]   b = {multiplier[B_WIDTH*t +: B_WIDTH], 1'b0};
      wire [WIDTH-1:0]   negatives;
      for (d = 0; d < DIGITS; d = d + 1) begin : digit
        wire one = b[2*d] ^ b[2*d+1];
        wire two = (b[2*d+2] & ~b[2*d+1] & ~b[2*d]) | (~b[2*d+2] & b[2*d+1] & b[2*d]);
        wire negative = b[2*d+2] ^ subtract[t];
        wire [A_WIDTH:0] magnitude = ({A_WIDTH+1{one}} & {a[A_WIDTH-1], a}) | ({A_WIDTH+1{two}} & {a, 1'b0});
        wire [A_WIDTH:0] partial = magnitude ^ {A_WIDTH+1{negative}};
        wire [A_WIDTH:0] row = {~partial[A_WIDTH], partial[A_WIDTH-1:0]};
        assign rows[WIDTH*(t*(DIGITS+1)+d) +: WIDTH] = {{WIDTH{1'b0}}, row} << (2 * d);
        assign negatives[2*d] = negative;
        if (2 * d + 1 < WIDTH) begin : gap
          assign negatives[2*d+1] = 1'b0;
        end
      end
      if (2 * DIGITS < WIDTH) begin : upper
        assign negatives[WIDTH-1:2*DIGITS] = {(WIDTH-2*DIGITS){1'b0}};
      end
      assign rows[WIDTH*(t*(DIGITS+1)+DIGITS) +: WIDTH] = negatives;
    end
  endgenerate

  assign rows[WIDTH*(TERMS*(DIGITS+1)) +: WIDTH] = sign_correction(0);

  generate
    if (EXTRA) begin : extra_row
      assign rows[WIDTH*(ROWS-1) +: WIDTH] = addend;
    end
  endgenerate

  factor_csa_tree #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
