// ------------------------------------------------------------------
// solve_booth_encode.v : radix-4 Booth digits of a signed operand
// ------------------------------------------------------------------
module solve_booth_encode #(
  parameter WIDTH = 16
) (
  input  wire [WIDTH-1:0]     value,
  output wire [3*WIDTH/2-1:0] digits
);

  wire [WIDTH:0] padded;

  assign padded = {value, 1'b0};

  // digit i is {negative, two, one}
  genvar index;
  generate
    for (index = 0; index < WIDTH / 2; index = index + 1) begin : digit
      wire low  = padded[2*index];
      wire mid  = padded[2*index+1];
      wire high = padded[2*index+2];
      assign digits[3*index]   = mid ^ low;
      assign digits[3*index+1] = (high & ~mid & ~low) | (~high & mid & low);
      assign digits[3*index+2] = high;
    end
  endgenerate

endmodule
