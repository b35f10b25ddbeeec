// ------------------------------------------------------------------
// factor_csa_tree.v : 3:2 carry-save reduction of rows to two
// ------------------------------------------------------------------
module factor_csa_tree #(
  parameter ROWS  = 3,
  parameter WIDTH = 32
) (
  input  wire [ROWS*WIDTH-1:0] rows,
  output wire [WIDTH-1:0]      sum,
  output wire [WIDTH-1:0]      carry
);

  // rows left after a number of 3:2 levels
  function integer remaining;
    input integer count;
    input integer levels;
    integer level;
    begin
      remaining = count;
      for (level = 0; level < levels; level = level + 1) begin
        remaining = remaining - remaining / 3;
      end
    end
  endfunction

  function integer depth;
    input integer count;
    integer level;
    begin
      depth = 0;
      for (level = 0; level < 16; level = level + 1) begin
        if (remaining(count, level) > 2) begin
          depth = level + 1;
        end
      end
    end
  endfunction

  function integer base;
    input integer count;
    input integer levels;
    integer level;
    begin
      base = 0;
      for (level = 0; level < levels; level = level + 1) begin
        base = base + remaining(count, level);
      end
    end
  endfunction

  localparam LEVELS = depth(ROWS);

  wire [base(ROWS, LEVELS + 1)*WIDTH-1:0] node;

  assign node[ROWS*WIDTH-1:0] = rows;

  genvar level;
  genvar group;
  genvar spare;
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : layer
      localparam integer COUNT = remaining(ROWS, level);
      localparam integer SOURCE = base(ROWS, level);
      localparam integer TARGET = base(ROWS, level + 1);
      for (group = 0; group < COUNT / 3; group = group + 1) begin : adder
        wire [WIDTH-1:0] x = node[WIDTH*(SOURCE+3*group) +: WIDTH];
        wire [WIDTH-1:0] y = node[WIDTH*(SOURCE+3*group+1) +: WIDTH];
        wire [WIDTH-1:0] z = node[WIDTH*(SOURCE+3*group+2) +: WIDTH];
        wire [WIDTH-1:0] majority = (x & y) | (x & z) | (y & z);
        assign node[WIDTH*(TARGET+2*group) +: WIDTH] = x ^ y ^ z;
        assign node[WIDTH*(TARGET+2*group+1) +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
      end
      for (spare = 0; spare < COUNT % 3; spare = spare + 1) begin : pass
        assign node[WIDTH*(TARGET+2*(COUNT/3)+spare) +: WIDTH] = node[WIDTH*(SOURCE+3*(COUNT/3)+spare) +: WIDTH];
      end
    end
  endgenerate

  assign sum = node[WIDTH*base(ROWS, LEVELS) +: WIDTH];
  assign carry = node[WIDTH*(base(ROWS, LEVELS)+1) +: WIDTH];

endmodule
