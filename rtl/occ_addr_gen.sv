// Read position of one window: the origin stored for the read, then the even and odd macro addresses.
module occ_addr_gen
  import occ_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   hold,
  input  logic                   valid,
  input  logic                   half,          // the bilateral read
  input  logic                   anchor,        // two aligned rows of the block's own column
  input  logic [2:0]             step,          // row of the block, or row pair of an anchor
  input  logic [ORIGIN_BITS-1:0] full_origin,
  input  logic [ORIGIN_BITS-1:0] half_origin,
  input  logic [3:0]             column,        // slot of the block's column
  output logic                   read_valid,
  output logic [7:0]             even_address,
  output logic [7:0]             odd_address,
  output logic                   swap,          // the first word lies in the odd macro
  output logic [2:0]             shift          // first pixel within the first word
);

  // ORIGIN
  logic [ORIGIN_BITS-1:0] origin;

  always_comb begin
    if (anchor) begin
      origin = {5'd12, column, 3'd0};
    end else if (half) begin
      origin = half_origin;
    end else begin
      origin = full_origin;
    end
  end

  // STAGE 1 REGISTER
  logic                   stage_valid;
  logic                   stage_anchor;
  logic [2:0]             stage_step;
  logic [ORIGIN_BITS-1:0] stage_origin;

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
      stage_origin <= origin;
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

  assign first_slot = stage_origin[SLOT_LSB +: 4];
  assign row_step   = stage_anchor ? {1'b0, stage_step, 1'b0} : {2'b00, stage_step};
  assign first_row  = stage_origin[ROW_LSB +: 5] + row_step;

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
  assign shift        = stage_origin[SHIFT_LSB +: 3];

endmodule
