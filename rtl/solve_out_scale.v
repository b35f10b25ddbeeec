// ------------------------------------------------------------------
// solve_out_scale.v : output shift of one solved part
// ------------------------------------------------------------------
module solve_out_scale (
  input  wire [15:0] value,
  input  wire        left,
  input  wire [4:0]  amount,
  output reg  [15:0] result
);

  // left shift with saturation
  wire [30:0] raised = {{15{value[15]}}, value} << amount[3:0];
  wire        raised_fits = (raised[30:15] == {16{raised[30]}});
  wire        nonzero = (value != 16'd0);

  // right shift, ties to even
  wire [47:0] lowered = {{16{value[15]}}, value, 16'd0} >> amount;
  wire [15:0] truncated = lowered[31:16];
  wire        round_up = lowered[15] & ((lowered[14:0] != 15'd0) | truncated[0]);
  wire [15:0] nearest = truncated + {15'd0, round_up};

  always @(*) begin
    if (!left) begin
      result = nearest;
    end else if (amount[4] && nonzero) begin
      result = value[15] ? 16'h8000 : 16'h7fff;
    end else if (amount[4]) begin
      result = 16'h0000;
    end else if (raised_fits) begin
      result = raised[15:0];
    end else begin
      result = raised[30] ? 16'h8000 : 16'h7fff;
    end
  end

endmodule
