// ------------------------------------------------------------------
// solve_prefix_adder.v : Sklansky parallel-prefix adder
// ------------------------------------------------------------------
module solve_prefix_adder #(
  parameter WIDTH = 32
) (
  input  wire [WIDTH-1:0] a,
  input  wire [WIDTH-1:0] b,
  input  wire             carry_in,
  output wire [WIDTH-1:0] sum
);

  function integer level_count;
    input integer width;
    integer index;
    begin
      level_count = 0;
      for (index = 0; index < 16; index = index + 1) begin
        if ((1 << index) < width) begin
          level_count = index + 1;
        end
      end
    end
  endfunction

  localparam LEVELS = level_count(WIDTH);

  wire [WIDTH-1:0]            half_sum;
  wire [WIDTH*(LEVELS+1)-1:0] generate_group;
  wire [WIDTH*(LEVELS+1)-1:0] propagate_group;
  wire [WIDTH-1:0]            carry;

  // bit generate and propagate, carry-in folded into bit 0
  assign half_sum = a ^ b;
  assign generate_group[WIDTH-1:1] = a[WIDTH-1:1] & b[WIDTH-1:1];
  assign generate_group[0] = (a[0] & b[0]) | (half_sum[0] & carry_in);
  assign propagate_group[WIDTH-1:0] = half_sum;

  // prefix levels
  genvar level;
  genvar position;
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : prefix_level
      for (position = 0; position < WIDTH; position = position + 1) begin : prefix_bit
        if (((position >> level) & 1) == 1) begin : combine
          localparam integer SOURCE = ((position >> level) << level) - 1;
          assign generate_group[(level+1)*WIDTH+position] = generate_group[level*WIDTH+position] | (propagate_group[level*WIDTH+position] & generate_group[level*WIDTH+SOURCE]);
          assign propagate_group[(level+1)*WIDTH+position] = propagate_group[level*WIDTH+position] & propagate_group[level*WIDTH+SOURCE];
        end else begin : pass
          assign generate_group[(level+1)*WIDTH+position] = generate_group[level*WIDTH+position];
          assign propagate_group[(level+1)*WIDTH+position] = propagate_group[level*WIDTH+position];
        end
      end
    end
  endgenerate

  // sum
  assign carry = {generate_group[LEVELS*WIDTH+WIDTH-2:LEVELS*WIDTH], carry_in};
  assign sum = half_sum ^ carry;

endmodule
