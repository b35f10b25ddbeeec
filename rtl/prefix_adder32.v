// ------------------------------------------------------------------
// prefix_adder32.v : Kogge-Stone parallel-prefix adder, 32 bits by default
// ------------------------------------------------------------------
// Kogge-Stone tree after "High-performance ALU design for multicore
// processors", section 2.2.6 (parallel-prefix adders). At 32 bits it
// has the minimum of five radix-2 prefix levels with a fanout of two, which
// keeps the Gram accumulate loop within one cycle.
module prefix_adder32 #(
  parameter WIDTH = 32
) (
  input  wire [WIDTH-1:0] a,
  input  wire [WIDTH-1:0] b,
  output wire [WIDTH-1:0] sum
);

  function integer levels;
    input integer width;
    integer level;
    begin
      levels = 0;
      for (level = 0; level < 16; level = level + 1) begin
        if ((1 << level) < width) begin
          levels = level + 1;
        end
      end
    end
  endfunction

  localparam LEVELS = levels(WIDTH);

  // level n occupies bits WIDTH*n+WIDTH-1:WIDTH*n
  wire [WIDTH*(LEVELS+1)-1:0] carry_generate;
  wire [WIDTH*(LEVELS+1)-1:0] carry_propagate;

  assign carry_generate[WIDTH-1:0] = a & b;
  assign carry_propagate[WIDTH-1:0] = a ^ b;

  // prefix levels
  genvar level;
  genvar position;
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : prefix
      for (position = 0; position < WIDTH; position = position + 1) begin : node
        if (position >= (1 << level)) begin : combine
          assign carry_generate[WIDTH*(level+1)+position] = carry_generate[WIDTH*level+position] | (carry_propagate[WIDTH*level+position] & carry_generate[WIDTH*level+position-(1<<level)]);
          assign carry_propagate[WIDTH*(level+1)+position] = carry_propagate[WIDTH*level+position] & carry_propagate[WIDTH*level+position-(1<<level)];
        end else begin : pass
          assign carry_generate[WIDTH*(level+1)+position] = carry_generate[WIDTH*level+position];
          assign carry_propagate[WIDTH*(level+1)+position] = carry_propagate[WIDTH*level+position];
        end
      end
    end
  endgenerate

  // sum bits
  assign sum[0] = carry_propagate[0];
  assign sum[WIDTH-1:1] = carry_propagate[WIDTH-1:1] ^ carry_generate[WIDTH*LEVELS+WIDTH-2:WIDTH*LEVELS];

endmodule
