// ------------------------------------------------------------------
// prefix_adder32.v : 32-bit Kogge-Stone parallel-prefix adder
// ------------------------------------------------------------------
// Kogge-Stone tree after "High-performance ALU design for multicore
// processors", section 2.2.6 (parallel-prefix adders). It has the
// minimum of five radix-2 prefix levels with a fanout of two, which
// keeps the Gram accumulate loop within one cycle.
module prefix_adder32 (
  input  wire [31:0] a,
  input  wire [31:0] b,
  output wire [31:0] sum
);

  // level n occupies bits 32n+31:32n
  wire [191:0] carry_generate;
  wire [191:0] carry_propagate;

  assign carry_generate[31:0] = a & b;
  assign carry_propagate[31:0] = a ^ b;

  // prefix levels
  genvar level;
  genvar position;
  generate
    for (level = 0; level < 5; level = level + 1) begin : prefix
      for (position = 0; position < 32; position = position + 1) begin : node
        if (position >= (1 << level)) begin : combine
          assign carry_generate[32*(level+1)+position] = carry_generate[32*level+position] | (carry_propagate[32*level+position] & carry_generate[32*level+position-(1<<level)]);
          assign carry_propagate[32*(level+1)+position] = carry_propagate[32*level+position] & carry_propagate[32*level+position-(1<<level)];
        end else begin : pass
          assign carry_generate[32*(level+1)+position] = carry_generate[32*level+position];
          assign carry_propagate[32*(level+1)+position] = carry_propagate[32*level+position];
        end
      end
    end
  endgenerate

  // sum bits
  assign sum[0] = carry_propagate[0];
  assign sum[31:1] = carry_propagate[31:1] ^ carry_generate[190:160];

endmodule
