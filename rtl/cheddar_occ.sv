// Occlusion classifier and vector refit engine of the frame-rate converter.
module cheddar_occ #(
  parameter int CAND_ENTRIES = 16,
  parameter int SCAN_CHAINS  = 8
) (
  // CORE CLOCK AND RESET
  input  logic                   clk,
  input  logic                   rst_n,

  // FILL PORT
  input  logic                   fill_valid,
  output logic                   fill_ready,
  input  logic [127:0]           fill_data,

  // VECTOR PORT
  input  logic                   vec_valid,
  output logic                   vec_ready,
  input  logic [31:0]            vec_data,

  // RESULT PORT
  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [31:0]            res_data,

  // AHB-LITE
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   hsel,
  input  logic [3:0]             haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic                   hreadyout,
  output logic [31:0]            hrdata,
  output logic                   hresp,

  // SCAN
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  import occ_pkg::*;

  localparam int INDEX_BITS = $clog2(CAND_ENTRIES);   // register file index

  // RESETS
  logic core_rst;

  occ_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_sync  (core_rst)
  );

  // REGISTERS AND THEIR CROSSING
  logic [63:0] cfg_word_h;
  logic        cfg_send_h;
  logic        cfg_pending_h;
  logic        mark_clear_h;
  logic        mark_clear_c;
  logic        stall_clear_h;
  logic        stall_clear_c;
  logic [8:0]  status_word_h;
  logic [63:0] cfg_word_c;
  logic        cfg_valid_c;
  logic [8:0]  status_word_c;

  occ_ahb_regs u_ahb_regs (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hrdata      (hrdata),
    .hresp       (hresp),
    .cfg_word    (cfg_word_h),
    .cfg_send    (cfg_send_h),
    .mark_clear  (mark_clear_h),
    .stall_clear (stall_clear_h),
    .cfg_pending (cfg_pending_h),
    .status_word (status_word_h)
  );

  occ_cfg_cdc u_cfg_cdc (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .cfg_word_h    (cfg_word_h),
    .cfg_send_h    (cfg_send_h),
    .mark_clear_h  (mark_clear_h),
    .stall_clear_h (stall_clear_h),
    .cfg_pending_h (cfg_pending_h),
    .status_word_h (status_word_h),
    .clk           (clk),
    .rst           (core_rst),
    .cfg_word_c    (cfg_word_c),
    .cfg_valid_c   (cfg_valid_c),
    .mark_clear_c  (mark_clear_c),
    .stall_clear_c (stall_clear_c),
    .status_word_c (status_word_c)
  );

  // FILL PORT SLICE
  logic         beat_valid;
  logic         beat_ready;
  logic [127:0] beat_data;

  occ_port_slice #(
    .WIDTH (128)
  ) u_fill_slice (
    .clk       (clk),
    .rst       (core_rst),
    .in_valid  (fill_valid),
    .in_ready  (fill_ready),
    .in_data   (fill_data),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  (beat_data)
  );

  // FILL
  logic [1:0]  fill_window;
  logic        fill_last_beat;
  logic [5:0]  inner_columns;
  logic [5:0]  outer_columns;
  logic [3:0]  fill_write;
  logic [7:0]  fill_even_address;
  logic [7:0]  fill_odd_address;
  logic [63:0] fill_even_data;
  logic [63:0] fill_odd_data;

  occ_fill u_fill (
    .clk           (clk),
    .rst           (core_rst),
    .fill_valid    (beat_valid),
    .fill_ready    (beat_ready),
    .fill_data     (beat_data),
    .window        (fill_window),
    .last_beat     (fill_last_beat),
    .inner_columns (inner_columns),
    .outer_columns (outer_columns),
    .write         (fill_write),
    .even_address  (fill_even_address),
    .odd_address   (fill_odd_address),
    .even_data     (fill_even_data),
    .odd_data      (fill_odd_data)
  );

  // REGISTER FILE READ DATA
  // The ports of F0 to F3 in order, and each reader takes only its fields.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][ENTRY_BITS-1:0] entry;
  /* verilator lint_on UNUSEDSIGNAL */

  // SCHEDULER
  logic                     own_write;
  logic [INDEX_BITS-1:0]    own_index;
  logic [ENTRY_BITS-1:0]    own_entry;
  logic                     handover;
  logic [5:0]               hand_block;
  logic                     hand_bank;
  logic                     hand_side;
  logic [1:0]               hand_slot;
  logic [GEOMETRY_BITS-1:0] hand_geometry;
  logic                     hand_trust_enable;
  logic [12:0]              hand_trust_limit;
  logic                     pending;
  logic                     gather_busy;
  logic                     bank_release;
  logic                     release_bank;
  logic                     slot_release;
  logic [1:0]               release_slot;
  logic                     block_read;
  logic [1:0]               read_block;
  logic                     result;
  logic [1:0]               result_block;
  logic [VECTOR_BITS-1:0]   result_vector;
  logic [3:0]               result_index;
  logic [13:0]              result_score;
  logic                     result_found;
  logic                     commit;
  logic [5:0]               commit_count;
  logic                     commit_row_start;
  logic [RECORD_BITS-1:0]   commit_record;
  logic                     advance;
  logic [8:0]               advance_column;
  logic                     advance_band_zero;
  logic                     read_own;
  logic [INDEX_BITS-1:0]    own_read_index;
  logic                     hold_near;
  logic                     near_valid;
  logic                     near_half;
  logic                     near_anchor;
  logic [2:0]               near_step;
  logic                     anchor_load;
  logic [1:0]               anchor_pair;
  logic [1:0]               anchor_slot_f1;
  logic [1:0]               anchor_slot_f2;
  logic [2:0]               anchor_row;
  logic                     base_bilateral;
  logic                     next_bilateral;
  logic                     base_anchored;
  logic                     base_first;
  logic [13:0]              error_ea;
  logic [13:0]              error_la;
  logic [13:0]              error_bi;
  logic [15:0]              t_match;
  logic [15:0]              t_side;
  logic [1:0]               label;

  occ_sched #(
    .CAND_ENTRIES (CAND_ENTRIES)
  ) u_sched (
    .clk               (clk),
    .rst               (core_rst),
    .vec_valid         (vec_valid),
    .vec_ready         (vec_ready),
    .vec_data          (vec_data),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_data          (res_data),
    .fill_valid        (beat_valid),
    .fill_ready        (beat_ready),
    .fill_window       (fill_window),
    .fill_last_beat    (fill_last_beat),
    .inner_columns     (inner_columns),
    .outer_columns     (outer_columns),
    .fill_write        (fill_write),
    .cfg_word          (cfg_word_c),
    .cfg_valid         (cfg_valid_c),
    .mark_clear        (mark_clear_c),
    .stall_clear       (stall_clear_c),
    .status_word       (status_word_c),
    .own_write         (own_write),
    .own_index         (own_index),
    .own_entry         (own_entry),
    .handover          (handover),
    .hand_block        (hand_block),
    .hand_bank         (hand_bank),
    .hand_side         (hand_side),
    .hand_slot         (hand_slot),
    .hand_geometry     (hand_geometry),
    .hand_trust_enable (hand_trust_enable),
    .hand_trust_limit  (hand_trust_limit),
    .pending           (pending),
    .gather_busy       (gather_busy),
    .bank_release      (bank_release),
    .release_bank      (release_bank),
    .slot_release      (slot_release),
    .release_slot      (release_slot),
    .block_read        (block_read),
    .read_block        (read_block),
    .result            (result),
    .result_block      (result_block),
    .result_vector     (result_vector),
    .result_index      (result_index),
    .result_score      (result_score),
    .result_found      (result_found),
    .commit            (commit),
    .commit_count      (commit_count),
    .commit_row_start  (commit_row_start),
    .commit_record     (commit_record),
    .advance           (advance),
    .advance_column    (advance_column),
    .advance_band_zero (advance_band_zero),
    .read_own          (read_own),
    .read_index        (own_read_index),
    .own_vector        (entry[1][VECTOR_BITS-1:0]),
    .hold              (hold_near),
    .address_valid     (near_valid),
    .address_half      (near_half),
    .address_anchor    (near_anchor),
    .address_step      (near_step),
    .anchor_load       (anchor_load),
    .anchor_pair       (anchor_pair),
    .anchor_slot_f1    (anchor_slot_f1),
    .anchor_slot_f2    (anchor_slot_f2),
    .anchor_row        (anchor_row),
    .base_bilateral    (base_bilateral),
    .next_bilateral    (next_bilateral),
    .base_anchored     (base_anchored),
    .base_first        (base_first),
    .error_bi          (error_bi),
    .t_match           (t_match),
    .t_side            (t_side),
    .label             (label)
  );

  // RE-SEARCH
  logic                     write0;
  logic [INDEX_BITS-1:0]    write0_index;
  logic [ENTRY_BITS-1:0]    write0_data;
  logic                     write1;
  logic [INDEX_BITS-1:0]    write1_index;
  logic [ENTRY_BITS-1:0]    write1_data;
  logic                     read_f0;
  logic                     read_f3;
  logic [INDEX_BITS-1:0]    far_read_index;
  logic                     hold_far;
  logic                     far_valid_f0;
  logic                     far_valid_f3;
  logic [2:0]               far_step;
  logic [4:0][RECORD_BITS-1:0] row_above;
  logic [1:0]               research_anchor_slot;
  logic [2:0]               research_anchor_row;
  logic [2:0]               research_f0;
  logic [2:0]               research_f3;
  logic [2:0][10:0]         lane_sum;
  logic [63:0]              row_f0;
  logic [63:0]              row_f3;
  logic [127:0]             rows_f1;
  logic [127:0]             rows_f2;
  logic [63:0]              anchor_f1;
  logic [63:0]              anchor_f2;
  logic [63:0]              anchor_b;

  occ_research #(
    .CAND_ENTRIES (CAND_ENTRIES)
  ) u_research (
    .clk               (clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .own_write         (own_write),
    .own_index         (own_index),
    .own_entry         (own_entry),
    .handover          (handover),
    .hand_block        (hand_block),
    .hand_bank         (hand_bank),
    .hand_side         (hand_side),
    .hand_slot         (hand_slot),
    .hand_geometry     (hand_geometry),
    .hand_trust_enable (hand_trust_enable),
    .hand_trust_limit  (hand_trust_limit),
    .pending           (pending),
    .gather_busy       (gather_busy),
    .commit            (commit),
    .commit_record     (commit_record),
    .commit_count      (commit_count),
    .row_above         (row_above),
    .write0            (write0),
    .write0_index      (write0_index),
    .write0_data       (write0_data),
    .write1            (write1),
    .write1_index      (write1_index),
    .write1_data       (write1_data),
    .read_f0           (read_f0),
    .read_f3           (read_f3),
    .read_index        (far_read_index),
    .entry_f0          (entry[0]),
    .entry_f3          (entry[3]),
    .outer_columns     (outer_columns),
    .fill_f0           (fill_write[0]),
    .fill_f3           (fill_write[3]),
    .hold              (hold_far),
    .address_f0        (far_valid_f0),
    .address_f3        (far_valid_f3),
    .address_row       (far_step),
    .anchor_slot       (research_anchor_slot),
    .anchor_row        (research_anchor_row),
    .next_bilateral    (next_bilateral),
    .lane_f0           (research_f0),
    .lane_f3           (research_f3),
    .lane_sum          (lane_sum),
    .bank_release      (bank_release),
    .release_bank      (release_bank),
    .slot_release      (slot_release),
    .release_slot      (release_slot),
    .block_read        (block_read),
    .read_block        (read_block),
    .result            (result),
    .result_block      (result_block),
    .result_vector     (result_vector),
    .result_index      (result_index),
    .result_score      (result_score),
    .result_found      (result_found)
  );

  // CANDIDATE REGISTER FILE
  occ_cand_rf #(
    .CAND_ENTRIES (CAND_ENTRIES)
  ) u_cand_rf (
    .clk          (clk),
    .scan_en      (scan_en),
    .write0       (write0),
    .write0_index (write0_index),
    .write0_data  (write0_data),
    .write1       (write1),
    .write1_index (write1_index),
    .write1_data  (write1_data),
    .read_enable  ({read_f3, read_own, read_own, read_f0}),
    .read_index   ({far_read_index, own_read_index, own_read_index, far_read_index}),
    .read_data    (entry)
  );

  // WINDOWS
  logic [3:0]       read_valid;
  logic [3:0][7:0]  read_even_address;
  logic [3:0][7:0]  read_odd_address;
  logic [3:0]       read_swap;
  logic [3:0][2:0]  read_shift;

  occ_addr_gen u_addr_f0 (
    .clk          (clk),
    .rst          (core_rst),
    .hold         (hold_far),
    .valid        (far_valid_f0),
    .half         (1'b0),
    .anchor       (1'b0),
    .step         (far_step),
    .full_origin  (entry[0][F0_LSB +: ORIGIN_BITS]),
    .half_origin  ('0),
    .column       ('0),
    .read_valid   (read_valid[0]),
    .even_address (read_even_address[0]),
    .odd_address  (read_odd_address[0]),
    .swap         (read_swap[0]),
    .shift        (read_shift[0])
  );

  occ_addr_gen u_addr_f1 (
    .clk          (clk),
    .rst          (core_rst),
    .hold         (hold_near),
    .valid        (near_valid),
    .half         (near_half),
    .anchor       (near_anchor),
    .step         (near_step),
    .full_origin  (entry[1][F1_FULL_LSB +: ORIGIN_BITS]),
    .half_origin  (entry[1][F1_HALF_LSB +: ORIGIN_BITS]),
    .column       (entry[1][OWN_SLOT_LSB +: 4]),
    .read_valid   (read_valid[1]),
    .even_address (read_even_address[1]),
    .odd_address  (read_odd_address[1]),
    .swap         (read_swap[1]),
    .shift        (read_shift[1])
  );

  occ_addr_gen u_addr_f2 (
    .clk          (clk),
    .rst          (core_rst),
    .hold         (hold_near),
    .valid        (near_valid),
    .half         (near_half),
    .anchor       (near_anchor),
    .step         (near_step),
    .full_origin  (entry[2][F2_FULL_LSB +: ORIGIN_BITS]),
    .half_origin  (entry[2][F2_HALF_LSB +: ORIGIN_BITS]),
    .column       (entry[2][OWN_SLOT_LSB +: 4]),
    .read_valid   (read_valid[2]),
    .even_address (read_even_address[2]),
    .odd_address  (read_odd_address[2]),
    .swap         (read_swap[2]),
    .shift        (read_shift[2])
  );

  occ_addr_gen u_addr_f3 (
    .clk          (clk),
    .rst          (core_rst),
    .hold         (hold_far),
    .valid        (far_valid_f3),
    .half         (1'b0),
    .anchor       (1'b0),
    .step         (far_step),
    .full_origin  (entry[3][F3_LSB +: ORIGIN_BITS]),
    .half_origin  ('0),
    .column       ('0),
    .read_valid   (read_valid[3]),
    .even_address (read_even_address[3]),
    .odd_address  (read_odd_address[3]),
    .swap         (read_swap[3]),
    .shift        (read_shift[3])
  );

  occ_window #(
    .OUT_BITS (64)
  ) u_window_f0 (
    .clk               (clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .hold              (hold_far),
    .read_valid        (read_valid[0]),
    .read_even_address (read_even_address[0]),
    .read_odd_address  (read_odd_address[0]),
    .read_swap         (read_swap[0]),
    .read_shift        (read_shift[0]),
    .fill_write        (fill_write[0]),
    .fill_even_address (fill_even_address),
    .fill_odd_address  (fill_odd_address),
    .fill_even_data    (fill_even_data),
    .fill_odd_data     (fill_odd_data),
    .read_data         (row_f0)
  );

  occ_window #(
    .OUT_BITS (128)
  ) u_window_f1 (
    .clk               (clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .hold              (hold_near),
    .read_valid        (read_valid[1]),
    .read_even_address (read_even_address[1]),
    .read_odd_address  (read_odd_address[1]),
    .read_swap         (read_swap[1]),
    .read_shift        (read_shift[1]),
    .fill_write        (fill_write[1]),
    .fill_even_address (fill_even_address),
    .fill_odd_address  (fill_odd_address),
    .fill_even_data    (fill_even_data),
    .fill_odd_data     (fill_odd_data),
    .read_data         (rows_f1)
  );

  occ_window #(
    .OUT_BITS (128)
  ) u_window_f2 (
    .clk               (clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .hold              (hold_near),
    .read_valid        (read_valid[2]),
    .read_even_address (read_even_address[2]),
    .read_odd_address  (read_odd_address[2]),
    .read_swap         (read_swap[2]),
    .read_shift        (read_shift[2]),
    .fill_write        (fill_write[2]),
    .fill_even_address (fill_even_address),
    .fill_odd_address  (fill_odd_address),
    .fill_even_data    (fill_even_data),
    .fill_odd_data     (fill_odd_data),
    .read_data         (rows_f2)
  );

  occ_window #(
    .OUT_BITS (64)
  ) u_window_f3 (
    .clk               (clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .hold              (hold_far),
    .read_valid        (read_valid[3]),
    .read_even_address (read_even_address[3]),
    .read_odd_address  (read_odd_address[3]),
    .read_swap         (read_swap[3]),
    .read_shift        (read_shift[3]),
    .fill_write        (fill_write[3]),
    .fill_even_address (fill_even_address),
    .fill_odd_address  (fill_odd_address),
    .fill_even_data    (fill_even_data),
    .fill_odd_data     (fill_odd_data),
    .read_data         (row_f3)
  );

  // ANCHOR STORE
  occ_anchor u_anchor (
    .clk          (clk),
    .scan_en      (scan_en),
    .load         (anchor_load),
    .load_pair    (anchor_pair),
    .load_slot_f1 (anchor_slot_f1),
    .load_slot_f2 (anchor_slot_f2),
    .load_rows_f1 (rows_f1),
    .load_rows_f2 (rows_f2),
    .read_slot_f1 (anchor_slot_f1),
    .read_row_f1  (anchor_row),
    .read_slot_f2 (anchor_slot_f2),
    .read_row_f2  (anchor_row),
    .read_slot_b  (research_anchor_slot),
    .read_row_b   (research_anchor_row),
    .anchor_f1    (anchor_f1),
    .anchor_f2    (anchor_f2),
    .anchor_b     (anchor_b)
  );

  // SAD LANES
  occ_sad_lane u_lane_ea (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .base_valid     (base_anchored),
    .base_first     (base_first),
    .base_a         (anchor_f1),
    .base_b         (rows_f2[63:0]),
    .research_f0    (research_f0[0]),
    .research_f3    (research_f3[0]),
    .research_a     (anchor_b),
    .row_f0         (row_f0),
    .row_f3         (row_f3),
    .row_sum        (lane_sum[0]),
    .error          (error_ea)
  );

  occ_sad_lane u_lane_la (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .base_valid     (base_anchored),
    .base_first     (base_first),
    .base_a         (anchor_f2),
    .base_b         (rows_f1[63:0]),
    .research_f0    (research_f0[1]),
    .research_f3    (research_f3[1]),
    .research_a     (anchor_b),
    .row_f0         (row_f0),
    .row_f3         (row_f3),
    .row_sum        (lane_sum[1]),
    .error          (error_la)
  );

  occ_sad_lane u_lane_bi (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .base_valid     (base_bilateral),
    .base_first     (base_first),
    .base_a         (rows_f1[63:0]),
    .base_b         (rows_f2[63:0]),
    .research_f0    (research_f0[2]),
    .research_f3    (research_f3[2]),
    .research_a     (anchor_b),
    .row_f0         (row_f0),
    .row_f3         (row_f3),
    .row_sum        (lane_sum[2]),
    .error          (error_bi)
  );

  // LABEL
  occ_classify u_classify (
    .error_ea (error_ea),
    .error_la (error_la),
    .error_bi (error_bi),
    .t_match  (t_match),
    .t_side   (t_side),
    .label    (label)
  );

  // ROW STORE
  occ_row_store u_row_store (
    .clk               (clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .advance           (advance),
    .advance_column    (advance_column),
    .advance_band_zero (advance_band_zero),
    .commit            (commit),
    .commit_row_start  (commit_row_start),
    .commit_record     (commit_record),
    .neighbour         (row_above)
  );


  // Chains are stitched on the placed database.
  assign scan_out = '0;

endmodule
