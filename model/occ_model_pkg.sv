package occ_model_pkg;

  // LIMITS
  localparam int BLOCK_SIZE   = 8;
  localparam int VX_LIMIT     = 56;
  localparam int VY_LIMIT     = 12;
  localparam int OWN_VECTOR   = 15;
  localparam int NEIGHBOURS   = 8;
`ifdef OCC_CAND_ENTRIES
  localparam int CAND_ENTRIES = `OCC_CAND_ENTRIES;   // a build at another entry count
`else
  localparam int CAND_ENTRIES = 16;
`endif
  localparam int ERROR_CEILING = 8191;    // 13 bits, as the trust rule reads an error

  // PICTURES OF A FRAME STEP
  localparam int F0 = 0;
  localparam int F1 = 1;
  localparam int F2 = 2;
  localparam int F3 = 3;

  // LABELS
  localparam int NORMAL    = 0;
  localparam int COVERED   = 1;
  localparam int UNCOVERED = 2;

  // NEIGHBOUR PRIORITY ORDER
  // Index 0 (L) is the result of the block just before, so it is scored last.
  localparam int NEIGHBOUR_DX [NEIGHBOURS] = '{-1,  0, -1,  1, -2, -2,  2, -3};
  localparam int NEIGHBOUR_DY [NEIGHBOURS] = '{ 0, -1, -1, -1,  0, -1, -1,  0};

  typedef struct {
    int x;
    int y;
  } occ_vector_t;

  // VECTOR ARITHMETIC
  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int floor_half(int value);
    return value >>> 1;
  endfunction

  function automatic occ_vector_t decode_vector(logic [23:0] bits);
    occ_vector_t v;
    v.x = int'($signed(bits[11:0]));
    v.y = int'($signed(bits[23:12]));
    return v;
  endfunction

  function automatic logic [23:0] encode_vector(occ_vector_t v);
    return {12'(v.y), 12'(v.x)};
  endfunction

  function automatic occ_vector_t clamp_vector(occ_vector_t v);
    occ_vector_t clamped;
    clamped.x = clamp(v.x, -VX_LIMIT, VX_LIMIT);
    clamped.y = clamp(v.y, -VY_LIMIT, VY_LIMIT);
    return clamped;
  endfunction

  function automatic int effective_width(int width_field);
    return (width_field < 8) ? 8 : width_field;
  endfunction

  function automatic int effective_height(int height_field);
    return (height_field < 1) ? 1 : height_field;
  endfunction

  function automatic int saturate(int error);
    return (error > ERROR_CEILING) ? ERROR_CEILING : error;
  endfunction

  // TRUST RULE
  // Whether a flagged block with the given label may take a neighbour's vector, from the
  // neighbour's record. Both errors are read saturated.
  function automatic bit trusted(bit enable, int limit, int label, int neighbour_label,
                                 int winning_error, int bilateral_error);
    int winning;
    int bilateral;
    if (!enable)
      return 1'b1;
    winning   = saturate(winning_error);
    bilateral = saturate(bilateral_error);
    if (neighbour_label == NORMAL)
      return bilateral <= limit;
    if (neighbour_label == label)
      return winning <= limit && winning < bilateral;
    return 1'b0;
  endfunction

  // RESULT WORD
  function automatic logic [31:0] result_word(occ_vector_t final_vector, int label, int winner,
                                              bit first, bit last);
    return {last, first, 4'(winner), 2'(label), encode_vector(final_vector)};
  endfunction

  // CANDIDATE LIST
  // Returns the neighbour indices of a block in the order they are scored.
  function automatic void candidate_order(int bx, int by, int width, int height, int entries,
                                          output int order[$]);
    int listed[$];
    order = {};
    for (int i = 0; i < NEIGHBOURS; i++) begin
      int nx;
      int ny;
      nx = bx + NEIGHBOUR_DX[i];
      ny = by + NEIGHBOUR_DY[i];
      if (nx >= 0 && nx < width && ny >= 0 && ny < height && listed.size() < entries / 2)
        listed.push_back(i);
    end
    foreach (listed[k])
      if (listed[k] != 0)
        order.push_back(listed[k]);
    if (listed.size() > 0 && listed[0] == 0)
      order.push_back(0);
  endfunction

  // FRAME STEP PIXELS
  // The four pictures F0 to F3 of one frame step. A frame of W x H blocks may be stored
  // only in part (columns x rows of pixels from the top left) when a run uses only its first
  // blocks, and reading outside the stored part is a bench fault.
  class occ_frames;
    int width;
    int height;
    int columns;
    int rows;
    byte unsigned pixels[];

    function new(int width_blocks, int height_blocks, int stored_columns = 0, int stored_rows = 0);
      width   = width_blocks;
      height  = height_blocks;
      columns = (stored_columns > 0) ? stored_columns : BLOCK_SIZE * width;
      rows    = (stored_rows > 0) ? stored_rows : BLOCK_SIZE * height;
      pixels = new[4 * this.columns * this.rows];
      foreach (pixels[i])
        pixels[i] = 0;
    endfunction

    function bit stored(int x, int y);
      return x >= 0 && x < columns && y >= 0 && y < rows;
    endfunction

    function void set(int picture, int x, int y, int value);
      if (!stored(x, y))
        $fatal(1, "occ_frames: write at (%0d, %0d) outside the stored part", x, y);
      pixels[(picture * rows + y) * columns + x] = byte'(value);
    endfunction

    function int get(int picture, int x, int y);
      if (!stored(x, y))
        $fatal(1, "occ_frames: read at (%0d, %0d) outside the stored part", x, y);
      return int'(pixels[(picture * rows + y) * columns + x]);
    endfunction

    // Exact SAD of two 8x8 blocks, each moved inside the frame first.
    function int sad(int picture_a, int ax, int ay, int picture_b, int bx, int by);
      int sum;
      int x_high;
      int y_high;
      x_high = BLOCK_SIZE * width - BLOCK_SIZE;
      y_high = BLOCK_SIZE * height - BLOCK_SIZE;
      ax = clamp(ax, 0, x_high);
      ay = clamp(ay, 0, y_high);
      bx = clamp(bx, 0, x_high);
      by = clamp(by, 0, y_high);
      sum = 0;
      for (int j = 0; j < BLOCK_SIZE; j++)
        for (int i = 0; i < BLOCK_SIZE; i++) begin
          int difference;
          difference = get(picture_a, ax + i, ay + j) - get(picture_b, bx + i, by + j);
          sum += (difference < 0) ? -difference : difference;
        end
      return sum;
    endfunction
  endclass

  // FRAME MODEL
  // Takes the vectors of one frame in raster order and gives each block's result word.
  // Every block's record stays readable, and the details of the last block too.
  class occ_model;
    occ_frames   frames;
    int          width;
    int          height;
    int          t_match;
    int          t_side;
    int          entries;
    bit          trust_enable;
    int          trust_limit;

    // records, one a block
    occ_vector_t final_vectors[];
    int          labels[];
    int          winners[];
    int          winning_errors[];
    int          bilateral_errors[];

    occ_vector_t own;
    int          error_ea;
    int          error_la;
    int          error_bi;
    int          label;
    int          winner;
    int          winning_error;
    int          order[$];
    int          scores[NEIGHBOURS];
    bit          trust[NEIGHBOURS];

    function new(occ_frames pictures, int match_threshold, int side_threshold,
                 int list_entries = CAND_ENTRIES, bit enable = 1'b0, int limit = ERROR_CEILING);
      frames           = pictures;
      width            = pictures.width;
      height           = pictures.height;
      t_match          = match_threshold;
      t_side           = side_threshold;
      entries          = list_entries;
      trust_enable     = enable;
      trust_limit      = limit;
      final_vectors    = new[width * height];
      labels           = new[width * height];
      winners          = new[width * height];
      winning_errors   = new[width * height];
      bilateral_errors = new[width * height];
    endfunction

    function int neighbour_block(int index, int neighbour);
      return index + NEIGHBOUR_DY[neighbour] * width + NEIGHBOUR_DX[neighbour];
    endfunction

    function int classify(int ea, int la, int bi);
      if (ea > la + t_side && bi > t_match)
        return COVERED;
      if (la > ea + t_side && bi > t_match)
        return UNCOVERED;
      return NORMAL;
    endfunction

    function logic [31:0] block(int index, logic [23:0] vector_bits);
      int          bx;
      int          by;
      int          px;
      int          py;
      occ_vector_t half;
      occ_vector_t final_vector;
      int          best;

      bx = index % width;
      by = index / width;
      px = BLOCK_SIZE * bx;
      py = BLOCK_SIZE * by;

      // base errors
      own    = clamp_vector(decode_vector(vector_bits));
      half.x = floor_half(own.x);
      half.y = floor_half(own.y);
      error_ea = frames.sad(F1, px, py, F2, px + own.x, py + own.y);
      error_la = frames.sad(F2, px, py, F1, px - own.x, py - own.y);
      error_bi = frames.sad(F1, px - half.x, py - half.y,
                            F2, px + own.x - half.x, py + own.y - half.y);
      label = classify(error_ea, error_la, error_bi);

      // re-scoring
      // Every listed candidate is scored, and only a trusted one can win.
      final_vector = own;
      winner       = OWN_VECTOR;
      best         = 0;
      order        = {};
      foreach (scores[i]) begin
        scores[i] = -1;
        trust[i]  = 1'b0;
      end
      if (label != NORMAL) begin
        candidate_order(bx, by, width, height, entries, order);
        foreach (order[k]) begin
          int          neighbour;
          int          source;
          occ_vector_t candidate;
          int          score;
          neighbour = order[k];
          source    = neighbour_block(index, neighbour);
          candidate = clamp_vector(final_vectors[source]);
          if (label == COVERED)
            score = frames.sad(F1, px, py, F0, px - candidate.x, py - candidate.y);
          else
            score = frames.sad(F2, px, py, F3, px + candidate.x, py + candidate.y);
          scores[neighbour] = score;
          trust[neighbour]  = trusted(trust_enable, trust_limit, label, labels[source],
                                      winning_errors[source], bilateral_errors[source]);
          if (trust[neighbour] && (winner == OWN_VECTOR || score < best)) begin
            best         = score;
            winner       = neighbour;
            final_vector = candidate;
          end
        end
      end
      winning_error = (winner == OWN_VECTOR) ? error_bi : best;

      final_vectors[index]    = final_vector;
      labels[index]           = label;
      winners[index]          = winner;
      winning_errors[index]   = winning_error;
      bilateral_errors[index] = error_bi;
      return result_word(final_vector, label, winner, index == 0, index == width * height - 1);
    endfunction
  endclass

  // STATUS
  // FRAME_TAG, MARK_ERROR and RESULT_STALL as the core holds them. The block position is
  // counted from the frame size that applies at each block (0, 0). A clear is applied at the
  // edge at which it takes effect, before a mark error or a stall of the same edge, so that
  // either leaves its flag set.
  localparam real HCLK_PERIOD_NS    = 2.5;
  localparam int  CLEAR_HCLK_CYCLES = 8;    // a clear reaches the core within these hclk cycles
  localparam int  CLEAR_CLK_CYCLES  = 12;   // and these clk cycles after its data phase ends
  localparam int  STATUS_LAG_CYCLES = 16;   // hclk cycles from the core to STATUS
  localparam int  DEFAULTS_HCLK_CYCLES = 100;  // from hresetn rising to the core holding the defaults

  // Latest time after the end of a write's data phase at which its clear takes effect in the
  // core, and at which STATUS shows it.
  function automatic real clear_deadline_ns(real clk_period_ns);
    return CLEAR_HCLK_CYCLES * HCLK_PERIOD_NS + CLEAR_CLK_CYCLES * clk_period_ns;
  endfunction

  function automatic real clear_status_ns(real clk_period_ns);
    return clear_deadline_ns(clk_period_ns) + STATUS_LAG_CYCLES * HCLK_PERIOD_NS;
  endfunction

  class occ_status;
    int frame_tag;
    bit mark_error;
    bit result_stall;
    int position;                        // blocks of the frame accepted so far
    int frame_blocks;

    function new();
      core_reset();
    endfunction

    function void core_reset();
      frame_tag    = 0;
      mark_error   = 0;
      result_stall = 0;
      position     = 0;
      frame_blocks = 1;
    endfunction

    // A vector accepted by the core, with the frame size that the core holds at the time.
    // Returns whether its frame mark is wrong.
    function bit vector(logic [31:0] word, int width_field, int height_field);
      bit origin;
      bit wrong;
      origin = (position == 0);
      if (origin) begin
        frame_blocks = effective_width(width_field) * effective_height(height_field);
        frame_tag    = word[31:25];
      end
      wrong = (word[24] != origin);
      if (wrong)
        mark_error = 1'b1;
      position = (position + 1 == frame_blocks) ? 0 : position + 1;
      return wrong;
    endfunction

    // An edge of clk at which a result is offered and not taken.
    function void stall();
      result_stall = 1'b1;
    endfunction

    function void clear();
      mark_error = 1'b0;
    endfunction

    function void clear_stall();
      result_stall = 1'b0;
    endfunction

    // A word write of STATUS that got OKAY: bit 8 clears MARK_ERROR and bit 9 RESULT_STALL.
    function void write(logic [31:0] data);
      if (data[8])
        clear();
      if (data[9])
        clear_stall();
    endfunction

    function logic [31:0] word(bit pending);
      return {15'd0, pending, 6'd0, result_stall, mark_error, 1'b0, 7'(frame_tag)};
    endfunction
  endclass

endpackage
