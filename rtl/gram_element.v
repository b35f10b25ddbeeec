// ------------------------------------------------------------------
// gram_element.v : complex multiply-accumulate element of the Gram array
// ------------------------------------------------------------------
module gram_element #(
  parameter ELEMENT  = 0,
  parameter ELEMENTS = 2
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         advance,
  input  wire [191:0] row,
  input  wire [4:0]   issue_entry,
  input  wire         add_regularization,
  input  wire [23:0]  regularization,
  input  wire         restart,
  output wire [63:0]  head,
  output wire [63:0]  sum
);

  localparam ENTRIES = 36 / ELEMENTS;

  // Entry g is G(i,i) for g < 8, then the off-diagonal entries row by row
  function [5:0] entry_position;
    input integer entry;
    integer i;
    integer j;
    integer count;
    begin
      entry_position = 6'd0;
      if (entry < 8) begin
        entry_position = entry * 9;
      end
      count = 8;
      for (i = 1; i < 8; i = i + 1) begin
        for (j = 0; j < i; j = j + 1) begin
          if (count == entry) begin
            entry_position = i * 8 + j;
          end
          count = count + 1;
        end
      end
    end
  endfunction

  // ==================================================================
  // Clock gate
  // ==================================================================

  wire gated_clk;

  clock_gate gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==================================================================
  // Operand select
  // ==================================================================

  wire [3*ENTRIES-1:0] left_table;
  wire [3*ENTRIES-1:0] right_table;

  genvar c;
  generate
    for (c = 0; c < ENTRIES; c = c + 1) begin : map
      localparam [5:0] POSITION = entry_position(c * ELEMENTS + ELEMENT);
      assign left_table[3*c+2:3*c] = POSITION[5:3];
      assign right_table[3*c+2:3*c] = POSITION[2:0];
    end
  endgenerate

  reg [2:0]  left_layer;
  reg [2:0]  right_layer;
  reg [23:0] left_sample;
  reg [23:0] right_sample;

  // AND-OR selects, smaller than the shifters of variable part-selects
  integer slot;
  integer layer;

  always @(*) begin
    left_layer = 3'd0;
    right_layer = 3'd0;
    for (slot = 0; slot < ENTRIES; slot = slot + 1) begin
      if (issue_entry == slot) begin
        left_layer = left_layer | left_table[3*slot +: 3];
        right_layer = right_layer | right_table[3*slot +: 3];
      end
    end
  end

  always @(*) begin
    left_sample = 24'd0;
    right_sample = 24'd0;
    for (layer = 0; layer < 8; layer = layer + 1) begin
      if (left_layer == layer) begin
        left_sample = left_sample | row[24*layer +: 24];
      end
      if (right_layer == layer) begin
        right_sample = right_sample | row[24*layer +: 24];
      end
    end
  end

  reg [11:0] a_re;
  reg [11:0] a_im;
  reg [11:0] b_re;
  reg [11:0] b_im;

  always @(posedge gated_clk) begin
    a_re <= left_sample[11:0];
    a_im <= left_sample[23:12];
    b_re <= right_sample[11:0];
    b_im <= right_sample[23:12];
  end

  // ==================================================================
  // Carry-save products
  // ==================================================================

  wire [25:0] real_sum_next;
  wire [25:0] real_carry_next;
  wire [25:0] imag_sum_next;
  wire [25:0] imag_carry_next;

  factor_booth_sum #(
    .TERMS   (2),
    .A_WIDTH (12),
    .B_WIDTH (12),
    .WIDTH   (26)
  ) real_part (
    .multiplicand ({a_im, a_re}),
    .multiplier   ({b_im, b_re}),
    .subtract     (2'b00),
    .addend       (26'd0),
    .sum          (real_sum_next),
    .carry        (real_carry_next)
  );

  factor_booth_sum #(
    .TERMS   (2),
    .A_WIDTH (12),
    .B_WIDTH (12),
    .WIDTH   (26)
  ) imag_part (
    .multiplicand ({a_im, a_re}),
    .multiplier   ({b_re, b_im}),
    .subtract     (2'b10),
    .addend       (26'd0),
    .sum          (imag_sum_next),
    .carry        (imag_carry_next)
  );

  reg [25:0] real_sum;
  reg [25:0] real_carry;
  reg [25:0] imag_sum;
  reg [25:0] imag_carry;

  always @(posedge gated_clk) begin
    real_sum <= real_sum_next;
    real_carry <= real_carry_next;
    imag_sum <= imag_sum_next;
    imag_carry <= imag_carry_next;
  end

  // ==================================================================
  // Product register
  // ==================================================================

  wire [25:0] regularization_term;
  wire [25:0] product_real_next;
  wire [25:0] product_imag_next;

  assign regularization_term = add_regularization ? {2'b00, regularization} : 26'd0;

  // The regularization enters through one 3:2 level ahead of the adder
  wire [25:0] real_merge_sum;
  wire [25:0] real_merge_majority;
  wire [25:0] real_merge_carry;

  assign real_merge_sum = real_sum ^ real_carry ^ regularization_term;
  assign real_merge_majority = (real_sum & real_carry) | (real_sum & regularization_term) | (real_carry & regularization_term);
  assign real_merge_carry = {real_merge_majority[24:0], 1'b0};

  prefix_adder32 #(
    .WIDTH (26)
  ) real_product_adder (
    .a   (real_merge_sum),
    .b   (real_merge_carry),
    .sum (product_real_next)
  );

  prefix_adder32 #(
    .WIDTH (26)
  ) imag_product_adder (
    .a   (imag_sum),
    .b   (imag_carry),
    .sum (product_imag_next)
  );

  reg [25:0] product_real;
  reg [24:0] product_imag;

  always @(posedge gated_clk) begin
    product_real <= product_real_next;
    product_imag <= product_imag_next[24:0];
  end

  // ==================================================================
  // Accumulator ring
  // ==================================================================

  // The head feeds the adders directly, and the sum enters at the tail
  reg  [64*ENTRIES-1:0] ring;
  wire [31:0]           product_real_wide;
  wire [31:0]           product_imag_wide;
  wire [31:0]           sum_real;
  wire [31:0]           sum_imag;
  wire [63:0]           tail;

  assign product_real_wide = {{6{product_real[25]}}, product_real};
  assign product_imag_wide = {{7{product_imag[24]}}, product_imag};

  prefix_adder32 real_adder (
    .a   (ring[31:0]),
    .b   (product_real_wide),
    .sum (sum_real)
  );

  prefix_adder32 imag_adder (
    .a   (ring[63:32]),
    .b   (product_imag_wide),
    .sum (sum_imag)
  );

  assign sum = {sum_imag, sum_real};
  assign head = ring[63:0];
  assign tail = restart ? {product_imag_wide, product_real_wide} : sum;

  always @(posedge gated_clk) begin
    ring <= {tail, ring[64*ENTRIES-1:64]};
  end

endmodule
