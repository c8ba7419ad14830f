// Block scheduler: block position, stage A issue, fill pacing, result order and row store access.
module occ_sched
  import occ_pkg::*;
#(
  parameter int CAND_ENTRIES = 16
) (
  input  logic                            clk,
  input  logic                            rst,

  // VECTOR PORT
  input  logic                            vec_valid,
  output logic                            vec_ready,
  input  logic [31:0]                     vec_data,

  // RESULT PORT
  output logic                            res_valid,
  input  logic                            res_ready,
  output logic [31:0]                     res_data,

  // FILL PORT
  input  logic                            fill_valid,
  output logic                            fill_ready,
  input  logic [1:0]                      fill_window,
  input  logic                            fill_last_beat,
  input  logic [5:0]                      inner_columns,
  input  logic [5:0]                      outer_columns,
  input  logic [3:0]                      fill_write,

  // CONFIGURATION AND STATUS
  input  logic [63:0]                     cfg_word,        // {trust_enable, trust_limit, height, width, t_side, t_match}
  input  logic                            cfg_valid,
  input  logic                            mark_clear,      // MARK_ERROR clear taken from hclk
  input  logic                            stall_clear,     // RESULT_STALL clear taken from hclk
  output logic [8:0]                      status_word,     // {result_stall, mark_error, frame_tag}

  // OWN ENTRY OF A STARTING BLOCK
  output logic                            own_write,
  output logic [$clog2(CAND_ENTRIES)-1:0] own_index,
  output logic [ENTRY_BITS-1:0]           own_entry,

  // FLAGGED BLOCK TO STAGE B
  output logic                            handover,
  output logic [5:0]                      hand_block,
  output logic                            hand_bank,
  output logic                            hand_side,
  output logic [1:0]                      hand_slot,
  output logic [GEOMETRY_BITS-1:0]        hand_geometry,
  output logic                            hand_trust_enable,
  output logic [12:0]                     hand_trust_limit,
  input  logic                            pending,
  input  logic                            gather_busy,

  // STAGE B EVENTS
  input  logic                            bank_release,
  input  logic                            release_bank,
  input  logic                            slot_release,
  input  logic [1:0]                      release_slot,
  input  logic                            block_read,
  input  logic [1:0]                      read_block,
  input  logic                            result,
  input  logic [1:0]                      result_block,
  input  logic [VECTOR_BITS-1:0]          result_vector,
  input  logic [3:0]                      result_index,
  input  logic [13:0]                     result_score,
  input  logic                            result_found,    // a trusted candidate won

  // COMMIT IN BLOCK ORDER
  output logic                            commit,
  output logic [5:0]                      commit_count,
  output logic                            commit_row_start,
  output logic [RECORD_BITS-1:0]          commit_record,

  // ROW STORE READS
  output logic                            advance,
  output logic [8:0]                      advance_column,
  output logic                            advance_band_zero,

  // STAGE A READS OF F1 AND F2
  output logic                            read_own,
  output logic [$clog2(CAND_ENTRIES)-1:0] read_index,
  input  logic [VECTOR_BITS-1:0]          own_vector,      // from the F1 read register
  output logic                            hold,
  output logic                            address_valid,
  output logic                            address_half,
  output logic                            address_anchor,
  output logic [2:0]                      address_step,

  // ANCHOR STORE
  output logic                            anchor_load,
  output logic [1:0]                      anchor_pair,
  output logic [1:0]                      anchor_slot_f1,
  output logic [1:0]                      anchor_slot_f2,
  output logic [2:0]                      anchor_row,

  // LANES AND LABEL
  output logic                            base_bilateral,
  output logic                            next_bilateral,  // base_bilateral a cycle ahead
  output logic                            base_anchored,
  output logic                            base_first,
  input  logic [13:0]                     error_bi,
  output logic [15:0]                     t_match,
  output logic [15:0]                     t_side,
  input  logic [1:0]                      label
);

  localparam int HALF       = CAND_ENTRIES / 2;
  localparam int INDEX_BITS = $clog2(CAND_ENTRIES);

  localparam logic [1:0] F0 = 2'd0;
  localparam logic [1:0] F1 = 2'd1;
  localparam logic [1:0] F2 = 2'd2;

  // Counts run modulo 64; a is at or past b when a - b wraps below 32.
  function automatic logic reached(input logic [5:0] a, input logic [5:0] b);
    return 6'(a - b) < 6'd32;
  endfunction

  // Fewer than four blocks lie between b and a.
  function automatic logic within_slots(input logic [5:0] a, input logic [5:0] b);
    return 6'(a - b) < 6'd4;
  endfunction

  // WORKING SET
  logic [8:0]  cfg_width;
  logic [8:0]  cfg_height;
  logic [8:0]  width;
  logic [8:0]  height;
  logic [15:0] work_t_match;
  logic [15:0] work_t_side;
  logic        work_trust_enable;
  logic [12:0] work_trust_limit;

  assign cfg_width  = (cfg_word[40:32] < 9'd8) ? 9'd8 : cfg_word[40:32];
  assign cfg_height = (cfg_word[49:41] == 9'd0) ? 9'd1 : cfg_word[49:41];

  // VECTOR PORT
  logic       accept;
  logic       at_origin;
  logic [8:0] column;
  logic [8:0] band;
  logic [8:0] frame_width;
  logic [8:0] frame_height;
  logic       start;

  logic        in_valid;
  logic [23:0] in_vector;
  logic [8:0]  in_column;
  logic [8:0]  in_band;
  logic [8:0]  accept_right;   // columns right of the accepted block in its band
  logic [2:0]  in_reach;       // columns right of the block that its reads can reach

  assign accept       = vec_valid & vec_ready;
  assign at_origin    = (column == 9'd0) & (band == 9'd0);
  assign frame_width  = at_origin ? cfg_width : width;
  assign frame_height = at_origin ? cfg_height : height;
  assign accept_right = frame_width - 9'd1 - column;

  always_ff @(posedge clk) begin
    if (rst) begin
      vec_ready   <= 1'b0;
      in_valid    <= 1'b0;
      column      <= 9'd0;
      band        <= 9'd0;
      status_word <= 9'd0;
    end else begin
      vec_ready <= cfg_valid & ~accept & ~(in_valid & ~start);
      if (accept) begin
        in_valid <= 1'b1;
      end else if (start) begin
        in_valid <= 1'b0;
      end

      if (accept) begin
        if (column + 9'd1 == frame_width) begin
          column <= 9'd0;
          band   <= (band + 9'd1 == frame_height) ? 9'd0 : band + 9'd1;
        end else begin
          column <= column + 9'd1;
        end

        // A mark that disagrees with the count is reported and changes nothing else.
        if (at_origin) begin
          status_word[6:0] <= vec_data[31:25];
        end
      end

      // A mark error at the clear's own edge sets the flag again.
      if (accept & (vec_data[24] != at_origin)) begin
        status_word[7] <= 1'b1;
      end else if (mark_clear) begin
        status_word[7] <= 1'b0;
      end

      // A result offered and not taken sets RESULT_STALL, also at the clear's edge.
      if (res_valid & ~res_ready) begin
        status_word[8] <= 1'b1;
      end else if (stall_clear) begin
        status_word[8] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_vector <= vec_data[23:0];
      in_column <= column;
      in_band   <= band;
      in_reach  <= (accept_right > 9'd7) ? 3'd7 : accept_right[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (accept & at_origin) begin
      width             <= cfg_width;
      height            <= cfg_height;
      work_t_match      <= cfg_word[15:0];
      work_t_side       <= cfg_word[31:16];
      work_trust_limit  <= cfg_word[62:50];
      work_trust_enable <= cfg_word[63];
    end
  end

  // OWN ENTRY
  logic signed [11:0] raw_x;
  logic signed [11:0] raw_y;
  logic [6:0]         clamped_x;
  logic [4:0]         clamped_y;
  logic [8:0]         bands_below;
  logic [2:0]         room_left;
  logic [2:0]         room_right;
  logic [1:0]         room_up;
  logic [1:0]         room_down;
  logic [5:0]         next_block;
  logic [GEOMETRY_BITS-1:0] geometry;
  logic [VECTOR_BITS-1:0]   start_vector;
  logic [ORIGIN_BITS-1:0]   full_f1;
  logic [ORIGIN_BITS-1:0]   full_f2;
  logic [ORIGIN_BITS-1:0]   half_f1;
  logic [ORIGIN_BITS-1:0]   half_f2;

  assign raw_x = in_vector[11:0];
  assign raw_y = in_vector[23:12];

  always_comb begin
    if (raw_x < -12'sd56) begin
      clamped_x = 7'(-56);
    end else if (raw_x > 12'sd56) begin
      clamped_x = 7'd56;
    end else begin
      clamped_x = raw_x[6:0];
    end

    if (raw_y < -12'sd12) begin
      clamped_y = 5'(-12);
    end else if (raw_y > 12'sd12) begin
      clamped_y = 5'd12;
    end else begin
      clamped_y = raw_y[4:0];
    end
  end

  assign bands_below   = height - 9'd1 - in_band;
  assign room_left     = (in_column > 9'd7) ? 3'd7 : in_column[2:0];
  assign room_right    = in_reach;
  assign room_up       = (in_band > 9'd2) ? 2'd2 : in_band[1:0];
  assign room_down     = (bands_below > 9'd2) ? 2'd2 : bands_below[1:0];
  assign geometry      = {room_down, room_up, room_right, room_left, next_block[3:0]};
  assign start_vector  = {clamped_y, clamped_x};

  // READ ORIGINS OF THE BASE PASS
  occ_origin #(
    .NEGATE (1'b1),
    .HALF   (1'b0)
  ) u_full_f1 (
    .vector   (start_vector),
    .geometry (geometry),
    .origin   (full_f1)
  );

  occ_origin #(
    .NEGATE (1'b0),
    .HALF   (1'b0)
  ) u_full_f2 (
    .vector   (start_vector),
    .geometry (geometry),
    .origin   (full_f2)
  );

  occ_origin #(
    .NEGATE (1'b1),
    .HALF   (1'b1)
  ) u_half_f1 (
    .vector   (start_vector),
    .geometry (geometry),
    .origin   (half_f1)
  );

  occ_origin #(
    .NEGATE (1'b0),
    .HALF   (1'b1)
  ) u_half_f2 (
    .vector   (start_vector),
    .geometry (geometry),
    .origin   (half_f2)
  );

  // BANKS AND ANCHOR SLOTS
  logic [1:0] bank_free;
  logic [2:0] slot_free;
  logic       new_bank;
  logic [1:0] new_slot_f1;
  logic [1:0] new_slot_f2;
  logic       slots_available;

  assign new_bank = ~bank_free[0];

  always_comb begin
    slots_available = 1'b1;
    new_slot_f1     = 2'd0;
    new_slot_f2     = 2'd1;
    case (slot_free)
      3'b111: begin new_slot_f1 = 2'd0; new_slot_f2 = 2'd1; end
      3'b011: begin new_slot_f1 = 2'd0; new_slot_f2 = 2'd1; end
      3'b101: begin new_slot_f1 = 2'd0; new_slot_f2 = 2'd2; end
      3'b110: begin new_slot_f1 = 2'd1; new_slot_f2 = 2'd2; end
      default: slots_available = 1'b0;
    endcase
  end

  // STAGE A STATE
  typedef enum logic [1:0] {
    A_IDLE,
    A_ISSUE,
    A_DRAIN,
    A_HAND
  } a_state_t;

  a_state_t    a_state;
  logic [4:0]  a_token;
  logic        a_bank;
  logic [1:0]  a_slot_f1;
  logic [1:0]  a_slot_f2;
  logic [5:0]  a_block;
  logic        a_first;
  logic        a_last;
  logic        a_row_start;
  logic [GEOMETRY_BITS-1:0] a_geometry;
  logic        a_trust_enable;
  logic [12:0] a_trust_limit;
  logic        a_side;

  logic [5:0] out_count;
  logic [5:0] clear_count;
  logic [5:0] read_count;       // blocks whose stage A reads all reached F1 and F2

  // Commits and clears never fall behind the results that have left, so a
  // slot whose result has left is free. A block waits only for the columns
  // of its own band that its reads can reach, so the last blocks of a frame
  // never wait for the next frame's fill.
  assign start = (a_state == A_IDLE) & in_valid & (bank_free != 2'b00) & slots_available
               & within_slots(next_block, out_count)
               & reached(inner_columns, next_block + 6'd1 + 6'(in_reach))
               & ~gather_busy;

  assign own_write = start;
  assign own_index = new_bank ? INDEX_BITS'(HALF) : '0;
  assign own_entry = {next_block[3:0], half_f2, half_f1, full_f2, full_f1, start_vector};

  assign advance           = start;
  assign advance_column    = in_column;
  assign advance_band_zero = in_band == 9'd0;

  // TOKENS
  // Four anchor row pairs, then eight pairs of a bilateral and an anchored row.
  typedef struct packed {
    logic       valid;
    logic [1:0] kind;
    logic [2:0] step;
    logic       last;
  } token_t;

  token_t issued;
  token_t stage [10];
  logic   issue;
  logic   classified;

  assign issue = ((a_state == A_ISSUE) & ~hold) | start;

  always_comb begin
    logic [4:0] number;
    number = start ? 5'd0 : a_token;
    issued.valid = issue;
    issued.last  = number == 5'd19;
    if (number < 5'd4) begin
      issued.kind = KIND_ANCHOR;
      issued.step = number[2:0];
    end else begin
      issued.kind = number[0] ? KIND_ANCHORED : KIND_BILATERAL;
      issued.step = 3'(5'(number - 5'd4) >> 1);
    end
  end

  assign hold = stage[3].valid & (fill_write[F1] | fill_write[F2]);

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 10; i++) begin
        stage[i].valid <= 1'b0;
      end
    end else begin
      if (!hold) begin
        stage[0] <= issued;
        stage[1] <= stage[0];
        stage[2] <= stage[1];
        stage[3] <= stage[2];
      end
      stage[4]       <= stage[3];
      stage[4].valid <= stage[3].valid & ~hold;
      stage[5]       <= stage[4];
      stage[6]       <= stage[5];
      stage[7]       <= stage[6];
      stage[8]       <= stage[7];
      stage[9]       <= stage[8];
    end
  end

  // Stage 0 addresses the register file, stage 1 the address generators,
  // stage 5 the anchor store, and stage 6 feeds the lanes.
  assign read_own       = stage[0].valid & ~hold;
  assign read_index     = a_bank ? INDEX_BITS'(HALF) : '0;
  assign address_valid  = stage[1].valid;
  assign address_half   = stage[1].kind == KIND_BILATERAL;
  assign address_anchor = stage[1].kind == KIND_ANCHOR;
  assign address_step   = stage[1].step;

  assign anchor_row     = stage[5].step;
  assign anchor_slot_f1 = a_slot_f1;
  assign anchor_slot_f2 = a_slot_f2;
  assign anchor_load    = stage[6].valid & (stage[6].kind == KIND_ANCHOR);
  assign anchor_pair    = stage[6].step[1:0];

  assign next_bilateral = stage[5].valid & (stage[5].kind == KIND_BILATERAL);
  assign base_bilateral = stage[6].valid & (stage[6].kind == KIND_BILATERAL);
  assign base_anchored  = stage[6].valid & (stage[6].kind == KIND_ANCHORED);
  assign base_first     = stage[6].step == 3'd0;

  // The last anchored row has reached all three accumulators.
  assign classified = stage[9].valid & stage[9].last;

  // LABEL
  logic flagged;
  logic has_neighbours;
  logic research;

  assign flagged        = label != LABEL_NORMAL;
  assign has_neighbours = (a_geometry[LEFT_LSB +: 3] != 3'd0) | (a_geometry[UP_LSB +: 2] != 2'd0);
  assign research       = flagged & has_neighbours;

  assign handover          = (a_state == A_HAND) & ~pending;
  assign hand_block        = a_block;
  assign hand_bank         = a_bank;
  assign hand_side         = a_side;
  assign hand_slot         = a_side ? a_slot_f2 : a_slot_f1;
  assign hand_geometry     = a_geometry;
  assign hand_trust_enable = a_trust_enable;
  assign hand_trust_limit  = a_trust_limit;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_state <= A_IDLE;
    end else begin
      case (a_state)
        A_IDLE: begin
          if (start) begin
            a_state <= A_ISSUE;
          end
        end
        A_ISSUE: begin
          if (!hold & (a_token == 5'd19)) begin
            a_state <= A_DRAIN;
          end
        end
        A_DRAIN: begin
          if (classified) begin
            a_state <= research ? A_HAND : A_IDLE;
          end
        end
        default: begin
          if (!pending) begin
            a_state <= A_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      a_token        <= 5'd1;
      a_bank         <= new_bank;
      a_slot_f1      <= new_slot_f1;
      a_slot_f2      <= new_slot_f2;
      a_block        <= next_block;
      a_first        <= (in_column == 9'd0) & (in_band == 9'd0);
      a_last         <= (in_column == width - 9'd1) & (in_band == height - 9'd1);
      a_row_start    <= in_column == 9'd0;
      a_geometry     <= geometry;
      a_trust_enable <= work_trust_enable;
      a_trust_limit  <= work_trust_limit;
      t_match        <= work_t_match;
      t_side         <= work_t_side;
    end else if ((a_state == A_ISSUE) & ~hold) begin
      a_token <= a_token + 5'd1;
    end

    if (classified) begin
      a_side <= label == LABEL_UNCOVERED;
    end
  end

  // ALLOCATION
  logic [1:0] bank_taken;
  logic [1:0] bank_given;
  logic [2:0] slot_taken;
  logic [2:0] slot_given;
  logic       finish;

  assign finish = classified & ~research;

  always_comb begin
    bank_taken = '0;
    bank_given = '0;
    slot_taken = '0;
    slot_given = '0;
    if (start) begin
      bank_taken[new_bank]    = 1'b1;
      slot_taken[new_slot_f1] = 1'b1;
      slot_taken[new_slot_f2] = 1'b1;
    end
    if (finish) begin
      bank_given[a_bank]    = 1'b1;
      slot_given[a_slot_f1] = 1'b1;
      slot_given[a_slot_f2] = 1'b1;
    end
    if (classified & research) begin
      slot_given[(label == LABEL_UNCOVERED) ? a_slot_f1 : a_slot_f2] = 1'b1;
    end
    if (bank_release) begin
      bank_given[release_bank] = 1'b1;
    end
    if (slot_release) begin
      slot_given[release_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_free <= 2'b11;
      slot_free <= 3'b111;
    end else begin
      bank_free <= (bank_free & ~bank_taken) | bank_given;
      slot_free <= (slot_free & ~slot_taken) | slot_given;
    end
  end

  // RESULT SLOTS
  // A block takes slot (block number mod 4) at its start and frees it once
  // its result has left and been committed.
  logic [VECTOR_BITS-1:0] slot_vector    [4];
  logic [3:0]             slot_index     [4];
  logic [1:0]             slot_label     [4];
  logic [13:0]            slot_winning   [4];
  logic [13:0]            slot_bilateral [4];
  logic [3:0]             slot_first;
  logic [3:0]             slot_last;
  logic [3:0]             slot_row_start;
  logic [3:0]             filled;
  logic [3:0]             cleared;        // no read of F0 or F3 is left for the block

  logic [1:0] new_result;
  logic [1:0] out_slot;
  logic [1:0] commit_slot;
  logic [1:0] clear_slot;
  logic       take_out;
  logic       clear_advance;

  assign new_result  = next_block[1:0];
  assign out_slot    = out_count[1:0];
  assign commit_slot = commit_count[1:0];
  assign clear_slot  = clear_count[1:0];

  assign commit        = filled[commit_slot] & (commit_count != next_block);
  assign take_out      = filled[out_slot] & (out_count != next_block) & (~res_valid | res_ready);
  assign clear_advance = cleared[clear_slot] & (clear_count != next_block);

  always_ff @(posedge clk) begin
    if (rst) begin
      filled  <= 4'd0;
      cleared <= 4'd0;
    end else begin
      if (start) begin
        filled[new_result]  <= 1'b0;
        cleared[new_result] <= 1'b0;
      end
      if (finish) begin
        filled[a_block[1:0]]  <= 1'b1;
        cleared[a_block[1:0]] <= 1'b1;
      end
      if (block_read) begin
        cleared[read_block] <= 1'b1;
      end
      if (result) begin
        filled[result_block] <= 1'b1;
      end
    end
  end

  // A labelled block holds its own vector until a winner replaces it. The
  // F1 read register still holds the block's own entry then, since no
  // other block starts before.
  always_ff @(posedge clk) begin
    if (classified) begin
      slot_vector[a_block[1:0]]    <= own_vector;
      slot_index[a_block[1:0]]     <= OWN_INDEX;
      slot_label[a_block[1:0]]     <= label;
      slot_winning[a_block[1:0]]   <= error_bi;
      slot_bilateral[a_block[1:0]] <= error_bi;
      slot_first[a_block[1:0]]     <= a_first;
      slot_last[a_block[1:0]]      <= a_last;
      slot_row_start[a_block[1:0]] <= a_row_start;
    end
    if (result & result_found) begin
      slot_vector[result_block]  <= result_vector;
      slot_index[result_block]   <= result_index;
      slot_winning[result_block] <= result_score;
    end
  end

  // BLOCK COUNTS
  always_ff @(posedge clk) begin
    if (rst) begin
      next_block   <= 6'd0;
      read_count   <= 6'd0;
      out_count    <= 6'd0;
      commit_count <= 6'd0;
      clear_count  <= 6'd0;
    end else begin
      if (start) begin
        next_block <= next_block + 6'd1;
      end
      if (stage[3].valid & stage[3].last & ~hold) begin
        read_count <= read_count + 6'd1;
      end
      if (take_out) begin
        out_count <= out_count + 6'd1;
      end
      if (commit) begin
        commit_count <= commit_count + 6'd1;
      end
      if (clear_advance) begin
        clear_count <= clear_count + 6'd1;
      end
    end
  end

  // COMMIT
  assign commit_row_start = slot_row_start[commit_slot];
  assign commit_record    = {slot_bilateral[commit_slot], slot_winning[commit_slot],
                             slot_label[commit_slot], slot_vector[commit_slot]};

  // RESULT PORT
  logic [VECTOR_BITS-1:0] out_vector;

  assign out_vector = slot_vector[out_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      res_data  <= 32'd0;
    end else if (take_out) begin
      res_valid <= 1'b1;
      res_data  <= {slot_last[out_slot], slot_first[out_slot], slot_index[out_slot],
                    slot_label[out_slot],
                    {{7{out_vector[11]}}, out_vector[11:7]},
                    {{5{out_vector[6]}}, out_vector[6:0]}};
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  // FILL PACING
  // Column n of F1 or F2 may replace column n - 16 once stage A of block
  // n - 9 has read its last row, and column n of F0 or F3 once stage B of
  // that block has, since blocks n - 23 to n - 9 may still read the slot.
  // During F0 and F3 of column n the F1 and F2 count already stands at n + 1.
  logic inner_now;
  logic outer_now;
  logic allow_current;
  logic allow_after;

  assign inner_now = reached(read_count + 6'd8, inner_columns);
  assign outer_now = reached(clear_count + 6'd8, outer_columns);

  always_comb begin
    case (fill_window)
      F1: begin
        allow_current = inner_now;
        allow_after   = inner_now;
      end
      F2: begin
        allow_current = inner_now;
        allow_after   = outer_now;
      end
      F0: begin
        allow_current = outer_now;
        allow_after   = outer_now;
      end
      default: begin
        allow_current = outer_now;
        allow_after   = inner_now;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_ready <= 1'b0;
    end else if (fill_valid & fill_ready & fill_last_beat) begin
      fill_ready <= allow_after;
    end else begin
      fill_ready <= allow_current;
    end
  end

endmodule
