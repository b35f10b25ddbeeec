// ------------------------------------------------------------------
// solve_csa_tree.v : carry-save tree reducing rows to two
// ------------------------------------------------------------------
module solve_csa_tree #(
  parameter ROWS  = 3,
  parameter WIDTH = 32
) (
  input  wire [ROWS*WIDTH-1:0] rows,
  output wire [WIDTH-1:0]      sum,
  output wire [WIDTH-1:0]      carry
);

  function integer rows_after;
    input integer count;
    input integer layers;
    integer index;
    begin
      rows_after = count;
      for (index = 0; index < layers; index = index + 1) begin
        rows_after = 2 * (rows_after / 3) + (rows_after % 3);
      end
    end
  endfunction

  function integer layer_count;
    input integer count;
    integer index;
    begin
      layer_count = 0;
      for (index = 0; index < 32; index = index + 1) begin
        if (rows_after(count, index) > 2) begin
          layer_count = index + 1;
        end
      end
    end
  endfunction

  function integer layer_offset;
    input integer count;
    input integer layer;
    integer index;
    begin
      layer_offset = 0;
      for (index = 0; index < layer; index = index + 1) begin
        layer_offset = layer_offset + rows_after(count, index);
      end
    end
  endfunction

  localparam LAYERS      = layer_count(ROWS);
  localparam TOTAL       = layer_offset(ROWS, LAYERS + 1);
  localparam FINAL_BASE  = layer_offset(ROWS, LAYERS);
  localparam FINAL_COUNT = rows_after(ROWS, LAYERS);

  wire [TOTAL*WIDTH-1:0] node;

  assign node[ROWS*WIDTH-1:0] = rows;

  // 3:2 layers
  genvar layer;
  genvar group;
  genvar rest;
  generate
    for (layer = 0; layer < LAYERS; layer = layer + 1) begin : csa_layer
      localparam integer COUNT    = rows_after(ROWS, layer);
      localparam integer IN_BASE  = layer_offset(ROWS, layer);
      localparam integer OUT_BASE = layer_offset(ROWS, layer + 1);
      for (group = 0; group < COUNT / 3; group = group + 1) begin : adder
        wire [WIDTH-1:0] x = node[(IN_BASE+3*group)*WIDTH +: WIDTH];
        wire [WIDTH-1:0] y = node[(IN_BASE+3*group+1)*WIDTH +: WIDTH];
        wire [WIDTH-1:0] z = node[(IN_BASE+3*group+2)*WIDTH +: WIDTH];
        wire [WIDTH-1:0] majority = (x & y) | (x & z) | (y & z);
        assign node[(OUT_BASE+2*group)*WIDTH +: WIDTH] = x ^ y ^ z;
        assign node[(OUT_BASE+2*group+1)*WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
      end
      for (rest = 0; rest < COUNT % 3; rest = rest + 1) begin : pass
        assign node[(OUT_BASE+2*(COUNT/3)+rest)*WIDTH +: WIDTH] = node[(IN_BASE+3*(COUNT/3)+rest)*WIDTH +: WIDTH];
      end
    end
  endgenerate

  // last two rows
  assign sum = node[FINAL_BASE*WIDTH +: WIDTH];
  generate
    if (FINAL_COUNT == 2) begin : two_rows
      assign carry = node[(FINAL_BASE+1)*WIDTH +: WIDTH];
    end else begin : one_row
      assign carry = {WIDTH{1'b0}};
    end
  endgenerate

endmodule
