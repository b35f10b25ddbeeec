// ------------------------------------------------------------------
// factor_narrow.v : normalization of one Gram part to 16 bits
// ------------------------------------------------------------------
module factor_narrow (
  input  wire [31:0] value,
  input  wire [3:0]  exponent,
  output wire [15:0] narrowed
);

  // Every part satisfies |G(i,j)| <= sqrt(G(i,i) G(j,j)) <= D < 2^(15+2e),
  // so the shifted value fits 16 bits and sat16 can only act on a round
  // up to +2^15. Only bits 2e+15 to 2e and the round and sticky bits are
  // selected for that reason.
  reg  [15:0] kept;
  reg         round_bit;
  reg         sticky;
  wire        round_up;
  wire [16:0] rounded;

  integer e;

  always @(*) begin
    kept = value[15:0];
    round_bit = 1'b0;
    sticky = 1'b0;
    for (e = 1; e < 9; e = e + 1) begin
      if (exponent == e) begin
        kept = value[2*e +: 16];
        round_bit = value[2*e-1];
        sticky = |(value & ((32'd1 << (2*e-1)) - 32'd1));
      end
    end
  end

  assign round_up = round_bit & (sticky | kept[0]);
  assign rounded = {kept[15], kept} + {16'd0, round_up};
  assign narrowed = (rounded == 17'h08000) ? 16'h7fff : rounded[15:0];

endmodule
