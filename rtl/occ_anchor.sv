// Anchor-block store: three 8x8 slots taken by pointer, loaded two rows a cycle from F1 and F2.
module occ_anchor (
  input  logic         clk,
  input  logic         scan_en,

  // LOAD, ONE ROW PAIR OF EACH ANCHOR
  input  logic         load,
  input  logic [1:0]   load_pair,
  input  logic [1:0]   load_slot_f1,
  input  logic [1:0]   load_slot_f2,
  input  logic [127:0] load_rows_f1,    // {row 2p + 1, row 2p}
  input  logic [127:0] load_rows_f2,

  // READ PORTS, REGISTERED
  input  logic [1:0]   read_slot_f1,
  input  logic [2:0]   read_row_f1,
  input  logic [1:0]   read_slot_f2,
  input  logic [2:0]   read_row_f2,
  input  logic [1:0]   read_slot_b,
  input  logic [2:0]   read_row_b,
  output logic [63:0]  anchor_f1,
  output logic [63:0]  anchor_f2,
  output logic [63:0]  anchor_b
);

  logic [63:0] rows [3][8];

  // SLOTS
  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    logic from_f1;
    logic from_f2;
    logic slot_clk;

    assign from_f1 = load & (load_slot_f1 == 2'(slot));
    assign from_f2 = load & (load_slot_f2 == 2'(slot));

    occ_clock_gate u_gate (
      .clk         (clk),
      .enable      (from_f1 | from_f2),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [127:0] pair_rows [4];

    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
      always_ff @(posedge slot_clk) begin
        if (load_pair == 2'(pair)) begin
          pair_rows[pair] <= from_f1 ? load_rows_f1 : load_rows_f2;
        end
      end

      assign rows[slot][2 * pair]     = pair_rows[pair][63:0];
      assign rows[slot][2 * pair + 1] = pair_rows[pair][127:64];
    end
  end

  // READ REGISTERS
  // The read registers load every cycle, which keeps an enable off the wide
  // row multiplexers. Slot numbers run 0 to 2, and the slot is chosen last.
  function automatic logic [63:0] anchor_row(input logic [1:0] slot, input logic [2:0] row);
    logic [63:0] row_0;
    logic [63:0] row_1;
    logic [63:0] row_2;
    row_0 = rows[0][row];
    row_1 = rows[1][row];
    row_2 = rows[2][row];
    return slot[1] ? row_2 : (slot[0] ? row_1 : row_0);
  endfunction

  always_ff @(posedge clk) begin
    anchor_f1 <= anchor_row(read_slot_f1, read_row_f1);
  end

  always_ff @(posedge clk) begin
    anchor_f2 <= anchor_row(read_slot_f2, read_row_f2);
  end

  always_ff @(posedge clk) begin
    anchor_b <= anchor_row(read_slot_b, read_row_b);
  end

endmodule
