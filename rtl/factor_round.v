// ------------------------------------------------------------------
// factor_round.v : round half to even and saturate to 16 bits
// ------------------------------------------------------------------
module factor_round #(
  parameter WIDTH = 34,
  parameter SHIFT = 12
) (
  input  wire [WIDTH-1:0] value,
  output wire [15:0]      result
);

  localparam TOTAL = WIDTH - SHIFT + 1;

  wire             round_up;
  wire [TOTAL-1:0] total;
  wire             positive_overflow;
  wire             negative_overflow;

  assign round_up = value[SHIFT-1] & ((|value[SHIFT-2:0]) | value[SHIFT]);

  prefix_adder32 #(
    .WIDTH (TOTAL)
  ) increment (
    .a   ({value[WIDTH-1], value[WIDTH-1:SHIFT]}),
    .b   ({{(TOTAL-1){1'b0}}, round_up}),
    .sum (total)
  );

  // saturation
  assign positive_overflow = ~total[TOTAL-1] & (|total[TOTAL-2:15]);
  assign negative_overflow = total[TOTAL-1] & ~(&total[TOTAL-2:15]);
  assign result = positive_overflow ? 16'h7fff : (negative_overflow ? 16'h8000 : total[15:0]);

endmodule
