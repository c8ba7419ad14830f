// Field positions and codes shared by the core's units.
package occ_pkg;

  // CANDIDATE ENTRY
  // A vector is held clamped, so vx fits 7 bits and vy 5 bits. The geometry
  // fields describe the block that reads with the entry: the slot of its
  // column and how far, in blocks, the frame reaches on each side.
  localparam int VECTOR_BITS   = 12;
  localparam int GEOMETRY_BITS = 14;
  localparam int ENTRY_BITS    = 30;

  localparam int VX_LSB     = 0;    // [6:0]
  localparam int VY_LSB     = 7;    // [11:7]
  localparam int INDEX_LSB  = 12;   // [15:12]
  localparam int COLUMN_LSB = 16;   // [19:16]
  localparam int LEFT_LSB   = 20;   // [22:20], 0 to 7
  localparam int RIGHT_LSB  = 23;   // [25:23], 0 to 7
  localparam int UP_LSB     = 26;   // [27:26], 0 to 2
  localparam int DOWN_LSB   = 28;   // [29:28], 0 to 2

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
  localparam int RECORD_BITS = 42;   // {bilateral error, winning error, label, vector}

endpackage
