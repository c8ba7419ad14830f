// Stage B: gathers a flagged block's candidates, reads them on F0 or F3 and keeps the lowest trusted score.
module occ_research
  import occ_pkg::*;
#(
  parameter int CAND_ENTRIES = 16
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,

  // OWN ENTRY OF A STARTING BLOCK
  input  logic                            own_write,
  input  logic [$clog2(CAND_ENTRIES)-1:0] own_index,
  input  logic [ENTRY_BITS-1:0]           own_entry,

  // FLAGGED BLOCK FROM STAGE A
  input  logic                            handover,
  input  logic [5:0]                      hand_block,
  input  logic                            hand_bank,
  input  logic                            hand_side,       // 0 covered (F0), 1 uncovered (F3)
  input  logic [1:0]                      hand_slot,       // its F1 or F2 anchor
  input  logic [GEOMETRY_BITS-1:0]        hand_geometry,
  input  logic                            hand_trust_enable,
  input  logic [12:0]                     hand_trust_limit,
  output logic                            pending,         // a block waits for stage B
  output logic                            gather_busy,

  // RESULTS IN BLOCK ORDER
  input  logic                            commit,
  input  logic [RECORD_BITS-1:0]          commit_record,
  input  logic [5:0]                      commit_count,    // blocks committed since reset, modulo 64

  // NEIGHBOURS
  input  logic [4:0][RECORD_BITS-1:0]     row_above,       // columns bx - 2 to bx + 2

  // REGISTER FILE
  output logic                            write0,
  output logic [$clog2(CAND_ENTRIES)-1:0] write0_index,
  output logic [ENTRY_BITS-1:0]           write0_data,
  output logic                            write1,
  output logic [$clog2(CAND_ENTRIES)-1:0] write1_index,
  output logic [ENTRY_BITS-1:0]           write1_data,
  output logic                            read_f0,
  output logic                            read_f3,
  output logic [$clog2(CAND_ENTRIES)-1:0] read_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ENTRY_BITS-1:0]           entry_f0,        // the origins are read by the address generators
  input  logic [ENTRY_BITS-1:0]           entry_f3,
  /* verilator lint_on UNUSEDSIGNAL */

  // WINDOWS F0 AND F3
  input  logic [5:0]                      outer_columns,
  input  logic                            fill_f0,
  input  logic                            fill_f3,
  output logic                            hold,
  output logic                            address_f0,      // token valid at each address generator
  output logic                            address_f3,
  output logic [2:0]                      address_row,

  // ANCHOR AND LANES
  output logic [1:0]                      anchor_slot,
  output logic [2:0]                      anchor_row,
  input  logic                            next_bilateral,  // the base pass takes the bilateral lane next cycle
  output logic [2:0]                      lane_f0,         // {bilateral, later, earlier}
  output logic [2:0]                      lane_f3,
  input  logic [2:0][10:0]                lane_sum,

  // RELEASES AND RESULT
  output logic                            bank_release,
  output logic                            release_bank,
  output logic                            slot_release,
  output logic [1:0]                      release_slot,
  output logic                            block_read,      // the block's last read reached its window
  output logic [1:0]                      read_block,
  output logic                            result,
  output logic [1:0]                      result_block,
  output logic [VECTOR_BITS-1:0]          result_vector,
  output logic [3:0]                      result_index,
  output logic [13:0]                     result_score,
  output logic                            result_found     // a trusted candidate won
);

  localparam int HALF       = CAND_ENTRIES / 2;
  localparam int INDEX_BITS = $clog2(CAND_ENTRIES);

  localparam int LANE_EA = 0;
  localparam int LANE_LA = 1;
  localparam int LANE_BI = 2;

  function automatic logic [INDEX_BITS-1:0] file_index(input logic bank, input logic [2:0] entry);
    return bank ? INDEX_BITS'(HALF) + INDEX_BITS'(entry) : INDEX_BITS'(entry);
  endfunction

  // Block numbers run modulo 64; a is at or past b when a - b wraps below 32.
  function automatic logic reached(input logic [5:0] a, input logic [5:0] b);
    return 6'(a - b) < 6'd32;
  endfunction

  // An entry carries the neighbour's record with its errors saturated.
  function automatic logic [SATURATED_BITS-1:0] saturate(input logic [13:0] error);
    return error[13] ? '1 : error[SATURATED_BITS-1:0];
  endfunction

  function automatic logic [ENTRY_BITS-1:0] candidate(input logic [RECORD_BITS-1:0] record,
                                                      input logic [ORIGIN_BITS-1:0] origin_f0,
                                                      input logic [ORIGIN_BITS-1:0] origin_f3);
    return {saturate(record[RECORD_BILATERAL_LSB +: 14]), saturate(record[RECORD_WINNING_LSB +: 14]),
            record[RECORD_LABEL_LSB +: 2], origin_f3, origin_f0, record[VECTOR_BITS-1:0]};
  endfunction

  // CHAIN OF COMMITTED RECORDS
  logic [RECORD_BITS-1:0] chain [3];   // the last three committed blocks, latest first

  always_ff @(posedge clk) begin
    if (commit) begin
      chain[0] <= commit_record;
      chain[1] <= chain[0];
      chain[2] <= chain[1];
    end
  end

  // PENDING BLOCK
  logic                     pend_valid;
  logic [5:0]               pend_block;
  logic                     pend_bank;
  logic                     pend_side;
  logic [1:0]               pend_slot;
  logic [GEOMETRY_BITS-1:0] pend_geometry;
  logic                     pend_trust_enable;
  logic [12:0]              pend_trust_limit;
  logic [2:0]               gather_step;
  logic [3:0]               gathered;       // entries written before the left neighbour
  logic [7:1]               gathered_mask;  // neighbours among them
  logic                     gather_done;

  logic [2:0] room_left;
  logic [2:0] room_right;
  logic       row_above_valid;
  logic [7:0] counted;
  logic [3:0] limit;
  logic       chain_ready;
  logic       chain_current;     // block pend_block - 1 is committed
  logic       gather_write;
  logic       gather_last;
  logic [RECORD_BITS-1:0] gather_record;

  assign room_left       = pend_geometry[LEFT_LSB +: 3];
  assign room_right      = pend_geometry[RIGHT_LSB +: 3];
  assign row_above_valid = pend_geometry[UP_LSB +: 2] != 2'd0;

  // Neighbour order: L, U, UL, UR, LL, UL2, UR2, LLL.
  assign counted[0] = room_left >= 3'd1;
  assign counted[1] = row_above_valid;
  assign counted[2] = row_above_valid & (room_left >= 3'd1);
  assign counted[3] = row_above_valid & (room_right >= 3'd1);
  assign counted[4] = room_left >= 3'd2;
  assign counted[5] = row_above_valid & (room_left >= 3'd2);
  assign counted[6] = row_above_valid & (room_right >= 3'd2);
  assign counted[7] = room_left >= 3'd3;

  assign limit         = 4'(HALF) - 4'(counted[0]);
  assign chain_current = commit_count == pend_block;
  assign chain_ready   = chain_current | (commit_count == pend_block - 6'd1);
  assign pending       = pend_valid;
  assign gather_busy   = pend_valid & ~gather_done;
  assign gather_last   = gather_step == 3'd7;
  assign gather_write  = gather_busy & chain_ready & counted[gather_step] & (gathered < limit);

  always_comb begin
    case (gather_step)
      3'd1:    gather_record = row_above[2];
      3'd2:    gather_record = row_above[1];
      3'd3:    gather_record = row_above[3];
      3'd4:    gather_record = chain_current ? chain[1] : chain[0];
      3'd5:    gather_record = row_above[0];
      3'd6:    gather_record = row_above[4];
      default: gather_record = chain_current ? chain[2] : chain[1];
    endcase
  end

  // ORIGINS OF A GATHERED CANDIDATE
  logic [ORIGIN_BITS-1:0] gather_f0;
  logic [ORIGIN_BITS-1:0] gather_f3;

  occ_origin #(
    .NEGATE (1'b1),
    .HALF   (1'b0)
  ) u_gather_f0 (
    .vector   (gather_record[VECTOR_BITS-1:0]),
    .geometry (pend_geometry),
    .origin   (gather_f0)
  );

  occ_origin #(
    .NEGATE (1'b0),
    .HALF   (1'b0)
  ) u_gather_f3 (
    .vector   (gather_record[VECTOR_BITS-1:0]),
    .geometry (pend_geometry),
    .origin   (gather_f3)
  );

  // STAGE B SEQUENCE
  logic                     b_active;
  logic [5:0]               b_block;
  logic                     b_bank;
  logic                     b_side;
  logic [1:0]               b_slot;
  logic [GEOMETRY_BITS-1:0] b_geometry;
  logic                     b_trust_enable;
  logic [12:0]              b_trust_limit;
  logic [2:0]               b_last;          // entry of the last candidate
  logic                     b_left;          // the left neighbour is the last candidate
  logic                     b_left_written;
  logic [2:0]               b_candidate;
  logic [2:0]               b_row;

  logic far_ready;
  logic start;
  logic left_waiting;
  logic issue;
  logic issue_last;

  assign far_ready    = reached(outer_columns, pend_block + 6'd1 + 6'(room_right));
  assign left_waiting = b_left & ~b_left_written & (b_candidate == b_last);
  assign issue        = b_active & ~left_waiting & ~hold;
  assign issue_last   = issue & (b_row == 3'd7) & (b_candidate == b_last);
  assign start        = pend_valid & gather_done & far_ready & (~b_active | issue_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_valid <= 1'b0;
      b_active   <= 1'b0;
    end else begin
      if (handover) begin
        pend_valid <= 1'b1;
      end else if (start) begin
        pend_valid <= 1'b0;
      end

      if (start) begin
        b_active <= 1'b1;
      end else if (issue_last) begin
        b_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (handover) begin
      pend_block        <= hand_block;
      pend_bank         <= hand_bank;
      pend_side         <= hand_side;
      pend_slot         <= hand_slot;
      pend_geometry     <= hand_geometry;
      pend_trust_enable <= hand_trust_enable;
      pend_trust_limit  <= hand_trust_limit;
      gather_step       <= 3'd1;
      gathered          <= 4'd0;
      gathered_mask     <= '0;
      gather_done       <= 1'b0;
    end else if (gather_busy & chain_ready) begin
      gather_step <= gather_step + 3'd1;
      gather_done <= gather_last;
      if (gather_write) begin
        gathered                   <= gathered + 4'd1;
        gathered_mask[gather_step] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      b_block        <= pend_block;
      b_bank         <= pend_bank;
      b_side         <= pend_side;
      b_slot         <= pend_slot;
      b_geometry     <= pend_geometry;
      b_trust_enable <= pend_trust_enable;
      b_trust_limit  <= pend_trust_limit;
      b_left         <= counted[0];
      b_left_written <= 1'b0;
      b_last         <= 3'(gathered + 4'(counted[0]) - 4'd1);
      b_candidate    <= 3'd0;
      b_row          <= 3'd0;
    end else begin
      if (write1) begin
        b_left_written <= 1'b1;
      end
      if (issue) begin
        b_row <= b_row + 3'd1;
        if (b_row == 3'd7) begin
          b_candidate <= b_candidate + 3'd1;
        end
      end
    end
  end

  // REGISTER FILE WRITES
  // Port 0 takes a starting block's own entry and the gathered candidates,
  // which never meet because a block starts only while no gather runs. Port 1
  // writes the left neighbour once the block before has its result.
  assign write0       = own_write | gather_write;
  assign write0_index = own_write ? own_index : file_index(pend_bank, gathered[2:0]);
  assign write0_data  = own_write ? own_entry : candidate(gather_record, gather_f0, gather_f3);

  // Both origins of the left neighbour are written, so that no label selects
  // between the commit and the register file read in the next cycle.
  logic [ORIGIN_BITS-1:0] left_f0;
  logic [ORIGIN_BITS-1:0] left_f3;

  occ_origin #(
    .NEGATE (1'b1),
    .HALF   (1'b0)
  ) u_left_f0 (
    .vector   (chain[0][VECTOR_BITS-1:0]),
    .geometry (b_geometry),
    .origin   (left_f0)
  );

  occ_origin #(
    .NEGATE (1'b0),
    .HALF   (1'b0)
  ) u_left_f3 (
    .vector   (chain[0][VECTOR_BITS-1:0]),
    .geometry (b_geometry),
    .origin   (left_f3)
  );

  assign write1       = b_active & b_left & ~b_left_written & (commit_count == b_block);
  assign write1_index = file_index(b_bank, b_last);
  assign write1_data  = candidate(chain[0], left_f0, left_f3);

  // TOKEN PIPELINE
  // Stages 0 to 3 reach the window's address register and hold together
  // while a fill beat takes the window. Later stages never stall.
  typedef struct packed {
    logic       valid;
    logic       bank;
    logic [2:0] entry;
    logic [2:0] row;
    logic       side;
    logic [1:0] slot;
    logic [1:0] block;       // result slot
    logic       first_row;
    logic       last_row;
    logic       first_candidate;
    logic       last_candidate;
    logic [1:0] lane;
  } token_t;

  /* verilator lint_off UNUSEDSIGNAL */
  token_t stage [10];
  /* verilator lint_on UNUSEDSIGNAL */
  token_t issued;
  logic [1:0] steer_lane;

  always_comb begin
    issued                 = '0;
    issued.valid           = issue;
    issued.bank            = b_bank;
    issued.entry           = b_candidate;
    issued.row             = b_row;
    issued.side            = b_side;
    issued.slot            = b_slot;
    issued.block           = b_block[1:0];
    issued.first_row       = b_row == 3'd0;
    issued.last_row        = b_row == 3'd7;
    issued.first_candidate = b_candidate == 3'd0;
    issued.last_candidate  = b_candidate == b_last;
  end

  assign hold = stage[3].valid & (stage[3].side ? fill_f3 : fill_f0);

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
      stage[6].lane  <= steer_lane;
      stage[7]       <= stage[6];
      stage[8]       <= stage[7];
      stage[9]       <= stage[8];
    end
  end

  // Stage 0 addresses the register file, and stage 1 the address generators.
  assign read_index  = file_index(stage[0].bank, stage[0].entry);
  assign read_f0     = stage[0].valid & ~stage[0].side & ~hold;
  assign read_f3     = stage[0].valid & stage[0].side & ~hold;
  assign address_f0  = stage[1].valid & ~stage[1].side;
  assign address_f3  = stage[1].valid & stage[1].side;
  assign address_row = stage[1].row;

  assign bank_release = stage[1].valid & stage[1].last_row & stage[1].last_candidate & ~hold;
  assign release_bank = stage[1].bank;

  // Stage 4 has read its window, stage 5 addresses the anchor store and stage 6 feeds a lane.
  assign block_read  = stage[4].valid & stage[4].last_row & stage[4].last_candidate;
  assign read_block  = stage[4].block;
  assign anchor_slot = stage[5].slot;
  assign anchor_row  = stage[5].row;

  assign slot_release = stage[6].valid & stage[6].last_row & stage[6].last_candidate;
  assign release_slot = stage[6].slot;

  // LANE STEERING
  // The base pass leaves the anchored lanes idle on a bilateral row and the
  // bilateral lane idle on the others. The lane is chosen a cycle ahead so
  // that the lanes' operand selects start from flops.
  always_comb begin
    if (!next_bilateral) begin
      steer_lane = 2'(LANE_BI);
    end else if (stage[5].side) begin
      steer_lane = 2'(LANE_LA);
    end else begin
      steer_lane = 2'(LANE_EA);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_f0 <= 3'd0;
      lane_f3 <= 3'd0;
    end else begin
      lane_f0 <= (stage[5].valid & ~stage[5].side) ? 3'(1) << steer_lane : 3'd0;
      lane_f3 <= (stage[5].valid & stage[5].side) ? 3'(1) << steer_lane : 3'd0;
    end
  end

  // CANDIDATES IN FLIGHT
  // At most two candidates lie between the register file read and the score.
  typedef struct packed {
    logic                   trusted;
    logic [2:0]             neighbour;
    logic [VECTOR_BITS-1:0] vector;
  } flight_t;

  flight_t               flight [2];
  logic                  flight_write;
  logic                  flight_read;
  flight_t               flight_head;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ENTRY_BITS-1:0] read_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  push;
  logic                  pop;

  assign push        = stage[1].valid & stage[1].first_row & ~hold;
  assign pop         = stage[9].valid & stage[9].last_row;
  assign flight_head = flight[flight_read];
  assign read_entry  = stage[1].side ? entry_f3 : entry_f0;

  // NEIGHBOUR INDEX
  // The list holds the gathered neighbours in index order and then L, so a
  // candidate read is the lowest gathered neighbour not yet read, or L once
  // none is left. A block's reads all come after its start and before the
  // next block's.
  logic [7:1] unread;
  logic [2:0] read_neighbour;

  always_comb begin
    read_neighbour = 3'd0;
    for (int i = 7; i >= 1; i--) begin
      if (unread[i]) begin
        read_neighbour = 3'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      unread <= gathered_mask;
    end else if (push) begin
      unread <= unread & (unread - 7'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_write <= 1'b0;
      flight_read  <= 1'b0;
    end else begin
      if (push) begin
        flight_write <= ~flight_write;
      end
      if (pop) begin
        flight_read <= ~flight_read;
      end
    end
  end

  // TRUST
  // With the rule on, a normal neighbour is trusted when its bilateral error
  // is within the limit, and a flagged one of the block's own side when its
  // winner scored within the limit and below its bilateral error. The rule is
  // applied as the entry is read, so that one bit follows the candidate to
  // the running minimum.
  logic [1:0]                read_label;
  logic [SATURATED_BITS-1:0] read_winning;
  logic [SATURATED_BITS-1:0] read_bilateral;
  logic                      normal_trusted;
  logic                      same_side_trusted;
  logic                      trusted;

  assign read_label        = read_entry[LABEL_LSB +: 2];
  assign read_winning      = read_entry[WINNING_LSB +: SATURATED_BITS];
  assign read_bilateral    = read_entry[BILATERAL_LSB +: SATURATED_BITS];
  assign normal_trusted    = (read_label == LABEL_NORMAL) & (read_bilateral <= b_trust_limit);
  assign same_side_trusted = (read_label == (stage[1].side ? LABEL_UNCOVERED : LABEL_COVERED))
                           & (read_winning <= b_trust_limit) & (read_winning < read_bilateral);
  assign trusted           = ~b_trust_enable | normal_trusted | same_side_trusted;

  always_ff @(posedge clk) begin
    if (push) begin
      flight[flight_write].trusted   <= trusted;
      flight[flight_write].neighbour <= read_neighbour;
      flight[flight_write].vector    <= read_entry[VECTOR_BITS-1:0];
    end
  end

  // SCORE
  logic        score_clk;
  logic [10:0] row_sum;
  logic [13:0] score;

  assign row_sum = stage[8].lane[1] ? lane_sum[LANE_BI] : lane_sum[stage[8].lane[0]];

  occ_clock_gate u_score_gate (
    .clk         (clk),
    .enable      (stage[8].valid),
    .test_enable (scan_en),
    .gated_clk   (score_clk)
  );

  always_ff @(posedge score_clk) begin
    score <= stage[8].first_row ? 14'(row_sum) : score + 14'(row_sum);
  end

  // RUNNING MINIMUM
  // Only a trusted candidate can win, and a tie keeps the one scored earlier.
  logic [13:0]            best_score;
  logic [VECTOR_BITS-1:0] best_vector;
  logic [2:0]             best_index;
  logic                   found;
  logic                   held;           // a trusted candidate of this block is held
  logic                   better;

  assign held   = found & ~stage[9].first_candidate;
  assign better = flight_head.trusted & (~held | (score < best_score));

  always_ff @(posedge clk) begin
    if (pop) begin
      found <= held | better;
    end
  end

  always_ff @(posedge clk) begin
    if (pop & better) begin
      best_score  <= score;
      best_vector <= flight_head.vector;
      best_index  <= flight_head.neighbour;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result <= 1'b0;
    end else begin
      result <= pop & stage[9].last_candidate;
    end
  end

  always_ff @(posedge clk) begin
    if (pop & stage[9].last_candidate) begin
      result_block  <= stage[9].block;
      result_vector <= better ? flight_head.vector : best_vector;
      result_index  <= better ? 4'(flight_head.neighbour) : 4'(best_index);
      result_score  <= better ? score : best_score;
      result_found  <= held | better;
    end
  end

endmodule
