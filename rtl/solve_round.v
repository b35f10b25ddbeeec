// ------------------------------------------------------------------
// solve_round.v : fixed shift with ties to even and saturation
// ------------------------------------------------------------------
module solve_round #(
  parameter WIDTH = 36,
  parameter DROP  = 15
) (
  input  wire [WIDTH-1:0] value,
  output reg  [15:0]      result
);

  // The value already holds half an LSB of the result, so the shift rounds
  // half up. A tie leaves the dropped bits all zero and only clears the LSB.
  localparam KEEP = WIDTH - DROP;

  wire [KEEP-1:0] shifted = value[WIDTH-1:DROP];
  wire            tie = (value[DROP-1:0] == {DROP{1'b0}});
  wire [KEEP-1:0] rounded = {shifted[KEEP-1:1], shifted[0] & ~tie};
  wire            fits = (rounded[KEEP-1:15] == {(KEEP-15){rounded[KEEP-1]}});

  always @(*) begin
    if (fits) begin
      result = rounded[15:0];
    end else if (rounded[KEEP-1]) begin
      result = 16'h8000;
    end else begin
      result = 16'h7fff;
    end
  end

endmodule
