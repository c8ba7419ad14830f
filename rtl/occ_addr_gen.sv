// Read position of one window: clamped offset from the block, then the even and odd macro addresses.
module occ_addr_gen
  import occ_pkg::*;
#(
  parameter bit NEGATE = 1'b0   // the window is read at p - v rather than p + v
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  hold,
  input  logic                  valid,
  input  logic                  half,       // ceil of half the offset
  input  logic                  anchor,     // two aligned rows of the block's own column
  input  logic [2:0]            step,       // row of the block, or row pair of an anchor
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ENTRY_BITS-1:0] entry,      // the neighbour index is not needed here
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  read_valid,
  output logic [7:0]            even_address,
  output logic [7:0]            odd_address,
  output logic                  swap,       // the first word lies in the odd macro
  output logic [2:0]            shift       // first pixel within the first word
);

  // ENTRY FIELDS
  logic signed [6:0] vector_x;
  logic signed [4:0] vector_y;
  logic [3:0]        column;
  logic [2:0]        room_left;
  logic [2:0]        room_right;
  logic [1:0]        room_up;
  logic [1:0]        room_down;

  assign vector_x   = entry[VX_LSB +: 7];
  assign vector_y   = entry[VY_LSB +: 5];
  assign column     = entry[COLUMN_LSB +: 4];
  assign room_left  = entry[LEFT_LSB +: 3];
  assign room_right = entry[RIGHT_LSB +: 3];
  assign room_up    = entry[UP_LSB +: 2];
  assign room_down  = entry[DOWN_LSB +: 2];

  // OFFSET
  // Vectors are clamped to 56 and 12, so a negated one still fits.
  logic signed [6:0] full_x;
  logic signed [4:0] full_y;
  logic signed [6:0] half_x;
  logic signed [4:0] half_y;
  logic signed [6:0] offset_x;
  logic signed [4:0] offset_y;

  if (NEGATE) begin : g_negate
    assign full_x = -vector_x;
    assign full_y = -vector_y;
  end else begin : g_direct
    assign full_x = vector_x;
    assign full_y = vector_y;
  end

  assign half_x = (full_x + 7'sd1) >>> 1;
  assign half_y = (full_y + 5'sd1) >>> 1;

  always_comb begin
    if (anchor) begin
      offset_x = '0;
      offset_y = '0;
    end else if (half) begin
      offset_x = half_x;
      offset_y = half_y;
    end else begin
      offset_x = full_x;
      offset_y = full_y;
    end
  end

  // FRAME EDGES
  // A room of two bands reaches past the 12 rows of the search range, so
  // the vertical bounds saturate at 15 and never bind there.
  logic signed [6:0] low_x;
  logic signed [6:0] high_x;
  logic signed [4:0] low_y;
  logic signed [4:0] high_y;
  logic signed [6:0] clamped_x;
  logic signed [4:0] clamped_y;

  assign low_x  = -$signed({1'b0, room_left, 3'b000});
  assign high_x = $signed({1'b0, room_right, 3'b000});
  assign low_y  = room_up[1] ? -5'sd15 : -$signed({1'b0, room_up[0], 3'b000});
  assign high_y = room_down[1] ? 5'sd15 : $signed({1'b0, room_down[0], 3'b000});

  always_comb begin
    if (offset_x < low_x) begin
      clamped_x = low_x;
    end else if (offset_x > high_x) begin
      clamped_x = high_x;
    end else begin
      clamped_x = offset_x;
    end

    if (offset_y < low_y) begin
      clamped_y = low_y;
    end else if (offset_y > high_y) begin
      clamped_y = high_y;
    end else begin
      clamped_y = offset_y;
    end
  end

  // STAGE 1 REGISTER
  logic              stage_valid;
  logic              stage_anchor;
  logic [2:0]        stage_step;
  logic [3:0]        stage_column;
  logic signed [6:0] stage_x;
  logic signed [4:0] stage_y;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else if (!hold) begin
      stage_valid <= valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      stage_anchor <= anchor;
      stage_step   <= step;
      stage_column <= column;
      stage_x      <= clamped_x;
      stage_y      <= clamped_y;
    end
  end

  // WORDS
  // The first word is the left one of a row, or the upper row of an anchor pair.
  // Each macro address is the row and half the slot number.
  logic [3:0] first_slot;
  logic [2:0] second_half_slot;
  logic [4:0] first_row;
  logic [4:0] second_row;
  logic [4:0] row_step;
  logic [7:0] first_address;
  logic [7:0] second_address;

  assign first_slot = stage_column + 4'(stage_x >>> 3);
  assign row_step   = stage_anchor ? {1'b0, stage_step, 1'b0} : {2'b00, stage_step};
  assign first_row  = 5'd12 + 5'(stage_y) + row_step;

  always_comb begin
    if (stage_anchor) begin
      second_half_slot = first_slot[3:1];
      second_row       = first_row + 5'd1;
    end else begin
      second_half_slot = first_slot[3:1] + 3'(first_slot[0]);
      second_row       = first_row;
    end
  end

  assign first_address  = {first_row, first_slot[3:1]};
  assign second_address = {second_row, second_half_slot};

  // MACRO ADDRESSES
  assign read_valid   = stage_valid;
  assign swap         = first_row[0] ^ first_slot[0];
  assign even_address = swap ? second_address : first_address;
  assign odd_address  = swap ? first_address : second_address;
  assign shift        = stage_x[2:0];

endmodule
