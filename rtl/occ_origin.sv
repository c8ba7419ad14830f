// Read origin of one window at an offset from the block, moved inside the frame.
module occ_origin
  import occ_pkg::*;
#(
  parameter bit NEGATE = 1'b0,   // the window is read at p - v rather than p + v
  parameter bit HALF   = 1'b0    // ceil of half the offset
) (
  input  logic [VECTOR_BITS-1:0]   vector,     // clamped
  input  logic [GEOMETRY_BITS-1:0] geometry,   // of the block that reads
  output logic [ORIGIN_BITS-1:0]   origin
);

  // GEOMETRY FIELDS
  logic [3:0] column;
  logic [2:0] room_left;
  logic [2:0] room_right;
  logic [1:0] room_up;
  logic [1:0] room_down;

  assign column     = geometry[COLUMN_LSB +: 4];
  assign room_left  = geometry[LEFT_LSB +: 3];
  assign room_right = geometry[RIGHT_LSB +: 3];
  assign room_up    = geometry[UP_LSB +: 2];
  assign room_down  = geometry[DOWN_LSB +: 2];

  // OFFSET
  // Vectors are clamped to 56 and 12, so a negated one still fits.
  logic signed [6:0] vector_x;
  logic signed [4:0] vector_y;
  logic signed [6:0] full_x;
  logic signed [4:0] full_y;
  logic signed [6:0] offset_x;
  logic signed [4:0] offset_y;

  assign vector_x = vector[VX_LSB +: 7];
  assign vector_y = vector[VY_LSB +: 5];

  if (NEGATE) begin : g_negate
    assign full_x = -vector_x;
    assign full_y = -vector_y;
  end else begin : g_direct
    assign full_x = vector_x;
    assign full_y = vector_y;
  end

  if (HALF) begin : g_half
    assign offset_x = (full_x + 7'sd1) >>> 1;
    assign offset_y = (full_y + 5'sd1) >>> 1;
  end else begin : g_full
    assign offset_x = full_x;
    assign offset_y = full_y;
  end

  // FRAME EDGES
  // A room of two bands reaches past the 12 rows of the search range, so
  // the vertical bounds saturate at 15 and never bind there.
  logic signed [6:0] low_x;
  logic signed [6:0] high_x;
  logic signed [4:0] low_y;
  logic signed [4:0] high_y;
  logic signed [6:0] moved_x;
  logic signed [4:0] moved_y;

  assign low_x  = -$signed({1'b0, room_left, 3'b000});
  assign high_x = $signed({1'b0, room_right, 3'b000});
  assign low_y  = room_up[1] ? -5'sd15 : -$signed({1'b0, room_up[0], 3'b000});
  assign high_y = room_down[1] ? 5'sd15 : $signed({1'b0, room_down[0], 3'b000});

  always_comb begin
    if (offset_x < low_x) begin
      moved_x = low_x;
    end else if (offset_x > high_x) begin
      moved_x = high_x;
    end else begin
      moved_x = offset_x;
    end

    if (offset_y < low_y) begin
      moved_y = low_y;
    end else if (offset_y > high_y) begin
      moved_y = high_y;
    end else begin
      moved_y = offset_y;
    end
  end

  // WINDOW POSITION
  // The moved offset stays within 12 rows, so the row is 0 to 24.
  assign origin[ROW_LSB +: 5]   = 5'd12 + 5'(moved_y);
  assign origin[SLOT_LSB +: 4]  = column + 4'(moved_x >>> 3);
  assign origin[SHIFT_LSB +: 3] = moved_x[2:0];

endmodule
