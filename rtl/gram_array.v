// ------------------------------------------------------------------
// gram_array.v : Gram matrix accumulation over the channel banks
// ------------------------------------------------------------------
module gram_array #(
  parameter GRAM_ELEMENTS = 2
) (
  input  wire                        clk,
  input  wire                        rst,
  input  wire                        scan_en,
  // channel pair from ingest
  input  wire                        pair_ready,
  input  wire                        pair_index,
  input  wire                        pair_two,
  input  wire [23:0]                 pair_regularization,
  input  wire [5:0]                  pair_anchors,
  input  wire [1:0]                  pair_slot,
  input  wire [5:0]                  pair_base,
  output wire                        pair_release,
  output wire                        read_enable,
  output wire [1:0]                  read_bank,
  output wire [7:0]                  read_address,
  input  wire [255:0]                bank_data,
  // handover to the factor pipeline
  input  wire                        factor_ready,
  output wire                        extract_start,
  output wire                        extract_valid,
  output wire [4:0]                  extract_entry,
  output wire [64*GRAM_ELEMENTS-1:0] extract_data,
  output reg  [3:0]                  result_exponent,
  output reg  [1:0]                  result_slot,
  output reg  [5:0]                  result_anchors,
  output reg  [5:0]                  result_index
);

  localparam ENTRIES = 36 / GRAM_ELEMENTS;
  localparam [4:0] LAST_ENTRY = ENTRIES - 1;

  localparam [1:0] EMPTY   = 2'd0;
  localparam [1:0] FILLING = 2'd1;
  localparam [1:0] FULL    = 2'd2;

  // ==================================================================
  // Row loader
  // ==================================================================

  reg       loading;
  reg [1:0] load_word;
  reg [5:0] load_antenna;
  reg       load_bank;
  reg [1:0] shadow_state;
  reg       shadow_first;
  reg       shadow_last;
  reg [5:0] shadow_index;

  wire load_start;
  wire last_word;
  wire anchor_read;

  assign load_start = (shadow_state == EMPTY) & pair_ready;
  assign last_word = loading & (load_word == 2'd3);
  assign anchor_read = last_word & (load_antenna == 6'd63);
  assign pair_release = anchor_read & (load_bank | ~pair_two);

  assign read_enable = loading;
  assign read_bank = {pair_index, load_bank};
  assign read_address = {load_antenna, load_word};

  always @(posedge clk) begin
    if (rst) begin
      loading <= 1'b0;
      load_word <= 2'd0;
      load_antenna <= 6'd0;
      load_bank <= 1'b0;
    end else begin
      if (load_start) begin
        loading <= 1'b1;
      end else if (last_word) begin
        loading <= 1'b0;
      end

      if (loading) begin
        load_word <= load_word + 2'd1;
      end

      if (anchor_read) begin
        load_antenna <= 6'd0;
        load_bank <= ~pair_release;
      end else if (last_word) begin
        load_antenna <= load_antenna + 6'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (load_start) begin
      shadow_first <= (load_antenna == 6'd0);
      shadow_last <= (load_antenna == 6'd63);
      shadow_index <= pair_base + {5'd0, load_bank};
    end
  end

  // Read data is captured three edges after the request, which passes
  // the bank input register and the macro first.
  reg       fetch1_valid;
  reg       fetch2_valid;
  reg [1:0] fetch1_word;
  reg [1:0] fetch2_word;
  reg [1:0] fetch1_bank;
  reg [1:0] fetch2_bank;

  always @(posedge clk) begin
    if (rst) begin
      fetch1_valid <= 1'b0;
      fetch2_valid <= 1'b0;
    end else begin
      fetch1_valid <= loading;
      fetch2_valid <= fetch1_valid;
    end
  end

  always @(posedge clk) begin
    fetch1_word <= load_word;
    fetch1_bank <= read_bank;
    fetch2_word <= fetch1_word;
    fetch2_bank <= fetch1_bank;
  end

  // ==================================================================
  // Row buffers
  // ==================================================================

  reg [47:0] fetched;

  integer bank;
  integer word;

  always @(*) begin
    fetched = 48'd0;
    for (bank = 0; bank < 4; bank = bank + 1) begin
      if (fetch2_bank == bank) begin
        fetched = fetched | bank_data[64*bank +: 48];
      end
    end
  end

  reg [191:0] shadow_row;
  reg [191:0] active_row;

  always @(posedge clk) begin
    for (word = 0; word < 4; word = word + 1) begin
      if (fetch2_valid & (fetch2_word == word)) begin
        shadow_row[48*word +: 48] <= fetched;
      end
    end
  end

  // ==================================================================
  // Pass control
  // ==================================================================

  // A pass issues every entry once for one antenna. Flush passes extract
  // a finished anchor when no next anchor is waiting, and a drain pass
  // then moves the last extractions out of the product pipeline.
  reg       pass_active;
  reg [4:0] entry;
  reg       pass_data;
  reg       pass_first;
  reg       pass_last;
  reg       pass_extract;
  reg       result_pending;
  reg       drain_needed;

  wire boundary;
  wire shadow_full;
  wire start_data;
  wire start_flush;
  wire start_drain;
  wire start_extract;

  assign boundary = ~pass_active | (entry == LAST_ENTRY);
  assign shadow_full = (shadow_state == FULL);
  assign start_data = shadow_full & (~shadow_first | ~result_pending | factor_ready);
  assign start_flush = ~shadow_full & result_pending & factor_ready;
  assign start_drain = ~shadow_full & ~start_flush & drain_needed;
  assign start_extract = boundary & result_pending & (start_flush | (start_data & shadow_first));
  assign extract_start = start_extract;

  always @(posedge clk) begin
    if (rst) begin
      pass_active <= 1'b0;
      entry <= 5'd0;
      pass_data <= 1'b0;
      pass_first <= 1'b0;
      pass_last <= 1'b0;
      pass_extract <= 1'b0;
      result_pending <= 1'b0;
      drain_needed <= 1'b0;
    end else if (boundary) begin
      pass_active <= start_data | start_flush | start_drain;
      entry <= 5'd0;
      pass_data <= start_data;
      pass_first <= ~start_data | shadow_first;
      pass_last <= start_data & shadow_last;
      pass_extract <= start_extract;
      if (start_data & shadow_last) begin
        result_pending <= 1'b1;
      end else if (start_extract) begin
        result_pending <= 1'b0;
      end
      if (start_flush) begin
        drain_needed <= 1'b1;
      end else if (start_data | start_drain) begin
        drain_needed <= 1'b0;
      end
    end else begin
      entry <= entry + 5'd1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      shadow_state <= EMPTY;
    end else if (boundary & start_data) begin
      shadow_state <= EMPTY;
    end else if (load_start) begin
      shadow_state <= FILLING;
    end else if (fetch2_valid & (fetch2_word == 2'd3)) begin
      shadow_state <= FULL;
    end
  end

  always @(posedge clk) begin
    if (boundary & start_data) begin
      active_row <= shadow_row;
    end
  end

  // Anchor tags
  reg [23:0] anchor_regularization;
  reg [1:0]  anchor_slot;
  reg [5:0]  anchor_anchors;
  reg [5:0]  anchor_index;

  always @(posedge clk) begin
    if (boundary & start_data & shadow_first) begin
      anchor_regularization <= pair_regularization;
      anchor_slot <= pair_slot;
      anchor_anchors <= pair_anchors;
      anchor_index <= shadow_index;
    end
  end

  always @(posedge clk) begin
    if (start_extract) begin
      result_slot <= anchor_slot;
      result_anchors <= anchor_anchors;
      result_index <= anchor_index;
    end
  end

  // ==================================================================
  // Pass flags along the product pipeline
  // ==================================================================

  wire advance;

  assign advance = pass_active;

  reg [3:0] stage1_flags;
  reg [3:0] stage2_flags;
  reg [3:0] stage3_flags;
  reg [4:0] stage1_entry;
  reg [4:0] stage2_entry;
  reg [4:0] stage3_entry;

  always @(posedge clk) begin
    if (rst) begin
      stage1_flags <= 4'd0;
      stage2_flags <= 4'd0;
      stage3_flags <= 4'd0;
    end else if (advance) begin
      stage1_flags <= {pass_extract, pass_last, pass_first, pass_data};
      stage2_flags <= stage1_flags;
      stage3_flags <= stage2_flags;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      stage1_entry <= entry;
      stage2_entry <= stage1_entry;
      stage3_entry <= stage2_entry;
    end
  end

  wire stage2_data;
  wire stage2_first;
  wire stage3_data;
  wire stage3_first;
  wire stage3_last;
  wire stage3_extract;

  assign stage2_data = stage2_flags[0];
  assign stage2_first = stage2_flags[1];
  assign stage3_data = stage3_flags[0];
  assign stage3_first = stage3_flags[1];
  assign stage3_last = stage3_flags[2];
  assign stage3_extract = stage3_flags[3];

  // ==================================================================
  // Elements
  // ==================================================================

  wire [64*GRAM_ELEMENTS-1:0] heads;
  wire [64*GRAM_ELEMENTS-1:0] sums;
  wire [15*GRAM_ELEMENTS-1:0] diagonal_terms;

  genvar p;
  generate
    for (p = 0; p < GRAM_ELEMENTS; p = p + 1) begin : element
      wire stage2_diagonal;
      wire stage3_diagonal;

      assign stage2_diagonal = (stage2_entry * GRAM_ELEMENTS + p < 8);
      assign stage3_diagonal = (stage3_entry * GRAM_ELEMENTS + p < 8);

      gram_element #(
        .ELEMENT  (p),
        .ELEMENTS (GRAM_ELEMENTS)
      ) unit (
        .clk                (clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .advance            (advance),
        .row                (active_row),
        .issue_entry        (entry),
        .add_regularization (stage2_data & stage2_first & stage2_diagonal),
        .regularization     (anchor_regularization),
        .restart            (stage3_first),
        .head               (heads[64*p+63:64*p]),
        .sum                (sums[64*p+63:64*p])
      );

      assign diagonal_terms[15*p+14:15*p] = stage3_diagonal ? sums[64*p+29:64*p+15] : 15'd0;
    end
  endgenerate

  assign extract_valid = advance & stage3_extract;
  assign extract_entry = stage3_entry;
  assign extract_data = heads;

  // ==================================================================
  // Normalization exponent
  // ==================================================================

  // Bits 29:15 of the largest diagonal are the OR of those bits over all
  // diagonals, because every diagonal is positive. The diagonals come
  // first in each element, so the OR is complete well before the pass ends.
  reg  [14:0] diagonal_bits;
  reg  [14:0] arriving_bits;
  reg  [3:0]  exponent_next;

  integer term;
  integer position;

  always @(*) begin
    arriving_bits = 15'd0;
    for (term = 0; term < GRAM_ELEMENTS; term = term + 1) begin
      arriving_bits = arriving_bits | diagonal_terms[15*term +: 15];
    end
  end

  always @(*) begin
    exponent_next = 4'd0;
    for (position = 0; position < 15; position = position + 1) begin
      if (diagonal_bits[position]) begin
        exponent_next = position / 2 + 1;
      end
    end
  end

  wire last_arrival;

  assign last_arrival = advance & stage3_data & stage3_last;

  always @(posedge clk) begin
    if (rst) begin
      diagonal_bits <= 15'd0;
      result_exponent <= 4'd0;
    end else if (last_arrival) begin
      if (stage3_entry == LAST_ENTRY) begin
        diagonal_bits <= 15'd0;
        result_exponent <= exponent_next;
      end else begin
        diagonal_bits <= diagonal_bits | arriving_bits;
      end
    end
  end

endmodule
