// Fill port register: counts the beats in group order and steers each to its window's macros.
module occ_fill (
  input  logic         clk,
  input  logic         rst,
  input  logic         fill_valid,
  input  logic         fill_ready,
  input  logic [127:0] fill_data,

  // NEXT BEAT
  output logic [1:0]   window,          // F0 to F3
  output logic         last_beat,       // the next beat ends its column
  output logic [5:0]   inner_columns,   // F1 and F2 columns complete, modulo 64
  output logic [5:0]   outer_columns,   // F0 and F3 columns complete, modulo 64

  // BEAT WAITING FOR ITS WINDOW
  output logic [3:0]   write,
  output logic [7:0]   even_address,
  output logic [7:0]   odd_address,
  output logic [63:0]  even_data,
  output logic [63:0]  odd_data
);

  localparam logic [1:0] F0 = 2'd0;
  localparam logic [1:0] F1 = 2'd1;
  localparam logic [1:0] F2 = 2'd2;
  localparam logic [1:0] F3 = 2'd3;

  logic       accept;
  logic [3:0] beat;
  logic [3:0] slot;

  assign accept    = fill_valid & fill_ready;
  assign last_beat = beat == 4'd15;
  assign slot      = (window == F1 || window == F2) ? inner_columns[3:0] : outer_columns[3:0];

  // GROUP ORDER
  always_ff @(posedge clk) begin
    if (rst) begin
      window        <= F1;
      beat          <= 4'd0;
      inner_columns <= 6'd0;
      outer_columns <= 6'd0;
    end else if (accept) begin
      beat <= beat + 4'd1;
      if (last_beat) begin
        case (window)
          F1: begin
            window <= F2;
          end
          F2: begin
            window        <= F0;
            inner_columns <= inner_columns + 6'd1;
          end
          F0: begin
            window <= F3;
          end
          default: begin
            window        <= F1;
            outer_columns <= outer_columns + 6'd1;
          end
        endcase
      end
    end
  end

  // BEAT REGISTER
  // Beat b holds window rows 2b and 2b + 1 of one slot. Row 2b goes to the
  // even macro when the slot is even, so each macro takes one word. The data
  // loads whenever the port is ready, which keeps fill_valid off the enables
  // of 144 flops.
  always_ff @(posedge clk) begin
    if (rst) begin
      write <= 4'd0;
    end else begin
      write <= accept ? 4'(1) << window : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_ready) begin
      even_address <= {beat, slot[0], slot[3:1]};
      odd_address  <= {beat, ~slot[0], slot[3:1]};
      even_data    <= slot[0] ? fill_data[127:64] : fill_data[63:0];
      odd_data     <= slot[0] ? fill_data[63:0] : fill_data[127:64];
    end
  end

endmodule
