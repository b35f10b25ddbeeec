// ------------------------------------------------------------------
// slot_control.v : ownership ring of the two factor pairs
// ------------------------------------------------------------------
module slot_control (
  input  wire       clk,
  input  wire       rst,
  output wire       write_grant,
  output wire       write_pair,
  input  wire       write_take,
  input  wire       write_done,
  input  wire [1:0] write_slot,
  input  wire [5:0] write_anchors,
  output wire       set_valid,
  output wire       set_pair,
  output wire [1:0] set_slot,
  output wire [5:0] set_anchors,
  input  wire       set_accept,
  input  wire       set_drop,
  input  wire       release_valid,
  input  wire       release_pair
);

  localparam [1:0] FREE    = 2'd0;
  localparam [1:0] WRITING = 2'd1;
  localparam [1:0] READY   = 2'd2;
  localparam [1:0] IN_USE  = 2'd3;

  reg write_pointer;
  reg read_pointer;

  wire [1:0] write_select;
  wire [1:0] read_select;
  wire [1:0] release_select;

  assign write_select = {write_pointer, ~write_pointer};
  assign read_select = {read_pointer, ~read_pointer};
  assign release_select = {release_pair, ~release_pair} & {2{release_valid}};

  // ==================================================================
  // Pair states
  // ==================================================================

  wire [3:0]  states;
  wire [3:0]  slot_numbers;
  wire [11:0] anchor_counts;

  genvar p;
  generate
    for (p = 0; p < 2; p = p + 1) begin : pair
      reg [1:0] state;
      reg [1:0] slot;
      reg [5:0] anchors;

      always @(posedge clk) begin
        if (rst) begin
          state <= FREE;
        end else begin
          case (state)
            FREE: begin
              if (write_take & write_select[p]) begin
                state <= WRITING;
              end
            end
            WRITING: begin
              if (write_done & write_select[p]) begin
                state <= READY;
              end
            end
            READY: begin
              if (set_accept & read_select[p]) begin
                state <= IN_USE;
              end else if (set_drop & read_select[p]) begin
                state <= FREE;
              end
            end
            default: begin
              if (release_select[p]) begin
                state <= FREE;
              end
            end
          endcase
        end
      end

      always @(posedge clk) begin
        if (rst) begin
          slot <= 2'd0;
          anchors <= 6'd0;
        end else if (write_done & write_select[p] & (state == WRITING)) begin
          slot <= write_slot;
          anchors <= write_anchors;
        end
      end

      assign states[2*p+1:2*p] = state;
      assign slot_numbers[2*p+1:2*p] = slot;
      assign anchor_counts[6*p+5:6*p] = anchors;
    end
  endgenerate

  // ==================================================================
  // Write and read order
  // ==================================================================

  wire [1:0] write_state;
  wire [1:0] read_state;

  assign write_state = write_pointer ? states[3:2] : states[1:0];
  assign read_state = read_pointer ? states[3:2] : states[1:0];

  assign write_grant = (write_state == FREE);
  assign write_pair = write_pointer;

  assign set_valid = (read_state == READY);
  assign set_pair = read_pointer;
  assign set_slot = read_pointer ? slot_numbers[3:2] : slot_numbers[1:0];
  assign set_anchors = read_pointer ? anchor_counts[11:6] : anchor_counts[5:0];

  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      if (write_done & (write_state == WRITING)) begin
        write_pointer <= ~write_pointer;
      end
      if ((set_accept | set_drop) & (read_state == READY)) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

endmodule
