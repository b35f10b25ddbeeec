// ------------------------------------------------------------------
// sram_256x128.v : wrapper of the 256x128 single-port SRAM macro
// ------------------------------------------------------------------
module sram_256x128 (
  input  wire        clk,
  input  wire        enable,
  input  wire        write,
  input  wire [7:0]  addr,
  input  wire [127:0] wdata,
  output wire [127:0] rdata
);

  fakeram_256x128 macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
