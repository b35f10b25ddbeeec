// ------------------------------------------------------------------
// factor_select.v : AND-OR read port of the working matrix
// ------------------------------------------------------------------
module factor_select #(
  parameter COUNT = 28,
  parameter WIDTH = 32,
  parameter INDEX = 5
) (
  input  wire [COUNT*WIDTH-1:0] data,
  input  wire [INDEX-1:0]       index,
  output reg  [WIDTH-1:0]       selected
);

  // An AND-OR tree maps far smaller than the shifter that a variable
  // part-select becomes.
  integer n;

  always @(*) begin
    selected = {WIDTH{1'b0}};
    for (n = 0; n < COUNT; n = n + 1) begin
      if (index == n) begin
        selected = selected | data[WIDTH*n +: WIDTH];
      end
    end
  end

endmodule
