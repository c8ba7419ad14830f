// Field positions and codes shared by the core's units.
package occ_pkg;

  // BLOCK GEOMETRY
  // The slot of the block's column and how far, in blocks, the frame reaches
  // on each side of it.
  localparam int GEOMETRY_BITS = 14;

  localparam int COLUMN_LSB = 0;    // [3:0]
  localparam int LEFT_LSB   = 4;    // [6:4], 0 to 7
  localparam int RIGHT_LSB  = 7;    // [9:7], 0 to 7
  localparam int UP_LSB     = 10;   // [11:10], 0 to 2
  localparam int DOWN_LSB   = 12;   // [13:12], 0 to 2

  // READ ORIGIN
  // A read block already moved inside the frame, as the window row, word
  // slot and pixel shift of its top-left pixel.
  localparam int ORIGIN_BITS = 12;

  localparam int SHIFT_LSB = 0;     // [2:0]
  localparam int SLOT_LSB  = 3;     // [6:3]
  localparam int ROW_LSB   = 7;     // [11:7], 0 to 24

  // CANDIDATE REGISTER FILE ENTRY
  // Vectors are held clamped, so vx fits 7 bits and vy 5 bits.
  localparam int ENTRY_BITS  = 64;
  localparam int VECTOR_BITS = 12;
  localparam int VX_LSB      = 0;     // [6:0]
  localparam int VY_LSB      = 7;     // [11:7]

  // OWN ENTRY OF THE STAGE A BLOCK
  localparam int F1_FULL_LSB  = 12;   // F1 at p - v
  localparam int F2_FULL_LSB  = 24;   // F2 at p + v
  localparam int F1_HALF_LSB  = 36;   // F1 at p - floor(v/2)
  localparam int F2_HALF_LSB  = 48;   // F2 at p + v - floor(v/2)
  localparam int OWN_SLOT_LSB = 60;   // [63:60], slot of the block's column

  // CANDIDATE ENTRY OF THE STAGE B BLOCK
  // The neighbour's errors saturate at 8191 here.
  localparam int SATURATED_BITS = 13;
  localparam int F0_LSB         = 12;   // F0 at p - c
  localparam int F3_LSB         = 24;   // F3 at p + c
  localparam int LABEL_LSB      = 36;   // [37:36]
  localparam int WINNING_LSB    = 38;   // [50:38]
  localparam int BILATERAL_LSB  = 51;   // [63:51]

  localparam logic [3:0] OWN_INDEX = 4'd15;

  // LABELS
  localparam logic [1:0] LABEL_NORMAL    = 2'd0;
  localparam logic [1:0] LABEL_COVERED   = 2'd1;
  localparam logic [1:0] LABEL_UNCOVERED = 2'd2;

  // STAGE A TOKENS
  localparam logic [1:0] KIND_ANCHOR    = 2'd0;   // two aligned rows of the anchor column
  localparam logic [1:0] KIND_BILATERAL = 2'd1;   // F1 at p - h and F2 at p + v - h
  localparam logic [1:0] KIND_ANCHORED  = 2'd2;   // F1 at p - v and F2 at p + v

  // ROW STORE RECORD
  // {bilateral error, winning error, label, vector}
  localparam int RECORD_BITS          = 42;
  localparam int RECORD_LABEL_LSB     = 12;   // [13:12]
  localparam int RECORD_WINNING_LSB   = 14;   // [27:14]
  localparam int RECORD_BILATERAL_LSB = 28;   // [41:28]

endpackage
