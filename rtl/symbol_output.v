// ------------------------------------------------------------------
// symbol_output.v : output beats of the solved tone-symbols
// ------------------------------------------------------------------
module symbol_output (
  input  wire        clk,
  input  wire        rst,

  // solved tone-symbols in the back lane files
  input  wire        complete,
  input  wire        complete_thread,
  input  wire        complete_first,
  output wire        read_thread,
  output wire [1:0]  read_beat,
  input  wire [63:0] read_data,
  output wire [1:0]  busy,

  // output stream
  output reg         sym_out_valid_int,
  output reg         sym_out_first,
  output reg  [63:0] sym_out_data,
  input  wire        sym_out_ready
);

  // Files drain in the order their tone-symbols finished. Two can be
  // waiting at most, one per thread.
  reg [1:0] full;
  reg [1:0] first;
  reg       order_head;
  reg       order_next;
  reg [1:0] count;
  reg [1:0] beat;
  reg        skid_valid;
  reg        skid_first;
  reg [63:0] skid_data;

  // A skid register takes the beat that the port refuses, so the files
  // drain on a registered condition and sym_out_ready, which arrives
  // late from across the die, drives only the output registers.
  wire load = (count != 2'd0) && !skid_valid;
  wire done = load && (beat == 2'd3);
  wire load_first = first[order_head] && (beat == 2'd0);
  wire out_free = !sym_out_valid_int || sym_out_ready;

  assign read_thread = order_head;
  assign read_beat = beat;
  assign busy = full;

  always @(posedge clk) begin
    if (rst) begin
      full <= 2'b00;
      count <= 2'd0;
      beat <= 2'd0;
      order_head <= 1'b0;
      order_next <= 1'b0;
      sym_out_valid_int <= 1'b0;
      sym_out_first <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      // order queue
      if (complete && done && count == 2'd1) begin
        order_head <= complete_thread;
      end else if (complete && done) begin
        order_head <= order_next;
        order_next <= complete_thread;
      end else if (complete && count == 2'd0) begin
        order_head <= complete_thread;
      end else if (complete) begin
        order_next <= complete_thread;
      end else if (done) begin
        order_head <= order_next;
      end
      if (complete && !done) begin
        count <= count + 2'd1;
      end else if (done && !complete) begin
        count <= count - 2'd1;
      end

      // file flags
      if (complete) begin
        full[complete_thread] <= 1'b1;
        first[complete_thread] <= complete_first;
      end
      if (done) begin
        full[order_head] <= 1'b0;
      end

      // output and skid registers
      if (load) begin
        beat <= beat + 2'd1;
      end
      if (out_free && skid_valid) begin
        sym_out_valid_int <= 1'b1;
        sym_out_first <= skid_first;
        skid_valid <= 1'b0;
      end else if (out_free && load) begin
        sym_out_valid_int <= 1'b1;
        sym_out_first <= load_first;
      end else if (out_free) begin
        sym_out_valid_int <= 1'b0;
      end else if (load) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (out_free && skid_valid) begin
      sym_out_data <= skid_data;
    end else if (out_free && load) begin
      sym_out_data <= read_data;
    end
    if (!out_free && load) begin
      skid_data <= read_data;
      skid_first <= load_first;
    end
  end

endmodule
