module occ_throughput_tb;

  import occ_model_pkg::*;
  import occ_bench_pkg::*;

  // FRAME AND STREAM
  localparam int WIDTH       = 480;      // 8K at half resolution, the FRAME_SIZE default
  localparam int HEIGHT      = 270;
  localparam int T_MATCH     = 'h400;    // THRESH defaults
  localparam int T_SIDE      = 'h200;
  localparam int FIRST_FULL  = 3;        // columns whose blocks have all eight neighbours
  localparam int LAST_FULL   = WIDTH - 3;
  localparam int GROUP_BEATS = 64;
  localparam int LEVEL       = 100;
  localparam int RISE        = 64;
  localparam int TRIES       = 200;
  localparam int QUIET_LIMIT = 8000;

  // A block with all eight neighbours lists E/2 of them, at most eight, and its stage B takes
  // the F0 or F3 window for 16 fill beats and eight rows a candidate.
  localparam int LISTED       = (CAND_ENTRIES / 2 < NEIGHBOURS) ? CAND_ENTRIES / 2 : NEIGHBOURS;
  localparam int BLOCK_CYCLES = 16 + BLOCK_SIZE * LISTED;

  real clk_period_ns = 0.8;
  int  seed          = 1;
  int  bands         = HEIGHT;
  real limit_cycles  = 80.0;
  int  model_entries = CAND_ENTRIES;     // another count is a model that the design must not match

  // CLOCKS
  logic clk  = 1'b0;
  logic hclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // The fabric clock starts at an odd phase so that its edges walk across the core clock.
  initial begin
    #0.731;
    forever #1.25 hclk = ~hclk;
  end

  // PORTS
  logic         rst_n      = 1'b0;
  logic         hresetn    = 1'b0;
  logic         fill_valid = 1'b0;
  logic [127:0] fill_data  = '0;
  logic         vec_valid  = 1'b0;
  logic [31:0]  vec_data   = '0;
  logic         res_ready  = 1'b0;

  wire          fill_ready;
  wire          vec_ready;
  wire          res_valid;
  wire  [31:0]  res_data;
  wire          hreadyout;
  wire  [31:0]  hrdata;
  wire          hresp;
  wire  [7:0]   scan_out;

  // DESIGN
  // The register set stays at its reset values, which the core receives after hresetn
  // without a write.
  cheddar_occ dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .fill_valid (fill_valid),
    .fill_ready (fill_ready),
    .fill_data  (fill_data),
    .vec_valid  (vec_valid),
    .vec_ready  (vec_ready),
    .vec_data   (vec_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (1'b0),
    .haddr      (4'h0),
    .htrans     (2'b00),
    .hwrite     (1'b0),
    .hsize      (3'd2),
    .hwdata     (32'd0),
    .hready     (hreadyout),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // RUN STATE
  occ_frame_plan plan;
  occ_segment    stream;
  longint        cycle      = 0;
  longint        open_cycle = 0;      // cycle of the first edge with the sources running
  bit            open       = 1'b0;
  int            errors     = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $error("%s", message);
  endfunction

  // FILL SOURCE
  int fill_group = 0;
  int fill_index = 0;
  int fill_beats = 0;

  always @(posedge clk) begin : fill_source
    if (open) begin
      if (fill_valid && fill_ready) begin
        fill_beats++;
        fill_index++;
        if (fill_index == GROUP_BEATS) begin
          fill_group++;
          fill_index = 0;
        end
        fill_data <= stream.beat(fill_group, fill_index);
      end
      fill_valid <= 1'b1;
    end
  end

  // VECTOR SOURCE
  int vectors_taken      = 0;
  int first_vector_beats = 0;

  always @(posedge clk) begin : vector_source
    if (open) begin
      if (vec_valid && vec_ready) begin
        stream.accept_cycle[vectors_taken] = cycle;
        if (vectors_taken == 0)
          first_vector_beats = fill_beats;
        vectors_taken++;
      end
      if (vectors_taken < stream.vectors()) begin
        vec_data  <= stream.vector_words[vectors_taken];
        vec_valid <= 1'b1;
      end else begin
        vec_valid <= 1'b0;
      end
    end
  end

  // RESULT SINK
  int results_taken = 0;
  int quiet_cycles  = 0;

  function automatic string describe(logic [31:0] word);
    return $sformatf("%08h (vx %0d vy %0d label %0d winner %0d)", word, $signed(word[11:0]),
                     $signed(word[23:12]), word[25:24], word[29:26]);
  endfunction

  always @(posedge clk) begin : result_sink
    if (open) begin
      if ($isunknown(res_valid))
        fail("res_valid unknown");
      if (res_valid === 1'b1 && res_ready) begin
        if (results_taken >= vectors_taken) begin
          fail($sformatf("result with no vector outstanding: %s", describe(res_data)));
        end else begin
          if (res_data !== stream.expected_words[results_taken])
            fail($sformatf("block (%0d, %0d): got %s, expected %s", results_taken % WIDTH,
                           results_taken / WIDTH, describe(res_data),
                           describe(stream.expected_words[results_taken])));
          stream.result_cycle[results_taken] = cycle;
          results_taken++;
        end
      end
      quiet_cycles = (results_taken < vectors_taken && !(res_valid === 1'b1)) ? quiet_cycles + 1 : 0;
      res_ready <= 1'b1;
    end
  end

  // STAGE B ACCOUNT
  // Reads stage B's own state, so that a lost cycle can be put down to its cause: a fill beat
  // taking the window, the wait for the left neighbour's entry, or no block ready to start.
  localparam byte ISSUE      = 0;
  localparam byte FILL_BEAT  = 1;
  localparam byte LEFT_WAIT  = 2;
  localparam byte NO_BLOCK   = 3;
  localparam int  CAUSES     = 4;

  localparam string CAUSE_NAMES [CAUSES] = '{"issue", "fill beat", "left neighbour", "no block"};

  byte stage_b [$];

  always @(posedge clk) begin : stage_b_account
    if (open) begin
      if (!dut.u_research.b_active)
        stage_b.push_back(NO_BLOCK);
      else if (dut.u_research.hold)
        stage_b.push_back(FILL_BEAT);
      else if (dut.u_research.left_waiting)
        stage_b.push_back(LEFT_WAIT);
      else
        stage_b.push_back(ISSUE);
    end
  end

  // PICTURES AND VECTORS
  // F1 is flat and F2 flat within each block at one of two levels, both with a little grain.
  // A block whose F2 level is low can only come out covered and one whose level is high only
  // uncovered. The blocks of each column pair take opposite levels in a random order, which
  // mixes the labels and leaves every block a neighbour of the other level one block across.
  // Each block draws vectors until the model gives it its label, and the vector to that
  // neighbour is the last resort. F0 and F3 carry full-range grain, so candidates score apart.
  //
  // Band 0 is low and normal. With the trust rule off a flagged block always takes a
  // candidate, so the final vectors of a flagged frame are all copies of the vectors that
  // normal blocks kept. Without band 0 every block would end with block (0, 0)'s vector and
  // every list would tie.
  function automatic bit raised(int unsigned level_seed, int bx, int by);
    return by > 0 && ((mix(level_seed, bx / 2, by) ^ bx) & 1) != 0;
  endfunction

  function automatic occ_frame_plan flagged_plan(int band_count, occ_prng prng);
    occ_frame_plan result;
    occ_model      trial;
    int unsigned   level_seed;
    int unsigned   grain_seed;
    int            rows;
    rows       = BLOCK_SIZE * band_count + 12;
    result     = new(WIDTH, HEIGHT, T_MATCH, T_SIDE, 'h5A, WIDTH * band_count, 0,
                     (rows < BLOCK_SIZE * HEIGHT) ? rows : BLOCK_SIZE * HEIGHT);
    level_seed = prng.next();
    grain_seed = prng.next();
    for (int y = 0; y < result.frames.rows; y++)
      for (int x = 0; x < result.frames.columns; x++) begin
        int rise;
        rise = raised(level_seed, x / BLOCK_SIZE, y / BLOCK_SIZE) ? RISE : 0;
        result.frames.set(F1, x, y, LEVEL + grain(grain_seed, x, y) % 4);
        result.frames.set(F2, x, y, LEVEL + rise + grain(grain_seed ^ 32'h0000_f2f2, x, y) % 4);
        result.frames.set(F0, x, y, grain(grain_seed ^ 32'h00f0_00f0, x, y));
        result.frames.set(F3, x, y, grain(grain_seed ^ 32'hf3f3_0000, x, y));
      end

    // The trial model takes the blocks in raster order, so its records match the final vectors.
    trial = new(result.frames, T_MATCH, T_SIDE);
    for (int i = 0; i < result.blocks; i++) begin
      bit found;
      found = 1'b0;
      for (int k = 0; k <= TRIES && !found; k++) begin
        if (k < TRIES)
          result.set_vector(i, prng.range(-VX_LIMIT, VX_LIMIT), prng.range(-VY_LIMIT, VY_LIMIT), prng);
        else
          result.set_vector(i, (i % 2 == 0) ? BLOCK_SIZE : -BLOCK_SIZE, 0, prng);
        void'(trial.block(i, result.vectors[i][23:0]));
        found = (trial.label == NORMAL) == (i < WIDTH);
      end
      if (!found)
        fail($sformatf("bench: no vector gives block (%0d, %0d) its label", i % WIDTH, i / WIDTH));
    end
    return result;
  endfunction

  // STIMULUS
  // Every block below band 0 is flagged, both labels are common, every measured block lists
  // a full list, and each listed neighbour wins somewhere, so that a result depends on the whole
  // list. The last two hold only for a model of the design's own entry count.
  function automatic void check_stimulus();
    int wins [NEIGHBOURS];
    int full;
    int flagged;
    string line;
    foreach (wins[n])
      wins[n] = 0;
    full = 0;
    for (int i = 0; i < plan.blocks; i++) begin
      if ((plan.labels[i] == NORMAL) != (i < WIDTH))
        fail($sformatf("bench: block (%0d, %0d) has label %0d", i % WIDTH, i / WIDTH, plan.labels[i]));
      if (measured(i) && plan.candidates[i] == LISTED)
        full++;
      if (measured(i) && plan.winners[i] != OWN_VECTOR)
        wins[plan.winners[i]]++;
    end
    flagged = plan.blocks - plan.count_label(NORMAL);
    $display("frame %0d x %0d, bands 0 to %0d sent, %0d blocks: normal %0d, covered %0d, uncovered %0d",
             WIDTH, HEIGHT, bands - 1, plan.blocks, plan.count_label(NORMAL), plan.count_label(COVERED),
             plan.count_label(UNCOVERED));
    $display("measured: bands 1 to %0d, columns %0d to %0d, %0d blocks with %0d candidates",
             bands - 1, FIRST_FULL, LAST_FULL, full, LISTED);
    line = "winners of the measured blocks by neighbour index:";
    foreach (wins[n])
      line = {line, $sformatf(" %0d", wins[n])};
    $display("%s", line);
    if (plan.count_label(COVERED) < flagged / 4 || plan.count_label(UNCOVERED) < flagged / 4)
      fail("bench: the labels are not mixed");
    if (model_entries != CAND_ENTRIES)
      return;
    if (full != (bands - 1) * (LAST_FULL - FIRST_FULL + 1))
      fail($sformatf("bench: only %0d measured blocks have %0d candidates", full, LISTED));
    foreach (wins[n])
      if (n < LISTED && wins[n] == 0)
        fail($sformatf("bench: neighbour %0d wins no measured block", n));
  endfunction

  // MEASUREMENT
  function automatic bit measured(int index);
    return index / WIDTH >= 1 && index % WIDTH >= FIRST_FULL && index % WIDTH <= LAST_FULL;
  endfunction

  function automatic longint span_cycles(longint cycles[$]);
    longint span;
    span = 0;
    for (int by = 1; by < bands; by++)
      span += cycles[by * WIDTH + LAST_FULL] - cycles[by * WIDTH + FIRST_FULL];
    return span;
  endfunction

  task automatic report_stage_b();
    longint counts [CAUSES];
    int     blocks;
    string  line;
    foreach (counts[c])
      counts[c] = 0;
    blocks = 0;
    for (int by = 1; by < bands; by++) begin
      for (longint t = stream.result_cycle[by * WIDTH + FIRST_FULL];
           t < stream.result_cycle[by * WIDTH + LAST_FULL]; t++)
        counts[stage_b[t - open_cycle]]++;
      blocks += LAST_FULL - FIRST_FULL;
    end
    line = "stage B cycles a block over the same spans:";
    foreach (counts[c])
      line = {line, $sformatf(" %s %0.3f", CAUSE_NAMES[c], real'(counts[c]) / real'(blocks))};
    $display("%s", line);
  endtask

  // MAIN
  initial begin : main
    occ_prng prng;
    int      intervals;
    longint  accept_span;
    longint  result_span;
    real     accept_mean;
    real     result_mean;
    real     whole_rows;
    real     figure;
    longint  frame_cycles;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("bands=%d", bands));
    void'($value$plusargs("limit=%f", limit_cycles));
    void'($value$plusargs("model_entries=%d", model_entries));
    $display("throughput, seed %0d, clk period %0.5f ns, %0d bands, limit %0.1f cycles a block",
             seed, clk_period_ns, bands, limit_cycles);
    $display("register file entries: design %0d, model %0d, so %0d candidates and %0d cycles a block",
             dut.CAND_ENTRIES, CAND_ENTRIES, LISTED, BLOCK_CYCLES);
    if (dut.CAND_ENTRIES != CAND_ENTRIES)
      fail($sformatf("bench: the design has %0d register file entries and the model package %0d",
                     dut.CAND_ENTRIES, CAND_ENTRIES));
    if (bands < 3 || bands > HEIGHT) begin
      fail($sformatf("bench: %0d bands, where 3 to %0d give two rows or more of blocks with eight neighbours",
                     bands, HEIGHT));
      $display("BENCH FAIL");
      $finish;
    end

    prng = new(seed);
    plan = flagged_plan(bands, prng);
    if (model_entries != CAND_ENTRIES)
      $display("model predicts with %0d entries, the design has %0d", model_entries, CAND_ENTRIES);
    plan.predict(model_entries);

    check_stimulus();

    stream = new(seed);
    stream.add(plan);
    stream.finish();
    fill_data = stream.beat(0, 0);

    // resets, the sources start with rst_n
    repeat (8)
      @(negedge hclk);
    hresetn = 1'b1;
    repeat (12)
      @(posedge clk);
    @(negedge clk);
    #(clk_period_ns * 0.3);
    rst_n      = 1'b1;
    open       = 1'b1;
    open_cycle = cycle;

    while (results_taken < stream.vectors() && quiet_cycles < QUIET_LIMIT)
      @(posedge clk);
    @(negedge clk);
    if (results_taken < stream.vectors()) begin
      fail($sformatf("%0d of %0d results, none for %0d cycles", results_taken, stream.vectors(),
                     QUIET_LIMIT));
    end else begin
      $display("results: %0d checked against the model", results_taken);

      // Band 0 is left out, since its blocks have three candidates at most and the pipeline
      // fills there, and so are the columns at each band's ends, whose lists are shorter. Every
      // measured interval lies between two blocks with eight candidates.
      intervals   = (bands - 1) * (LAST_FULL - FIRST_FULL);
      accept_span = span_cycles(stream.accept_cycle);
      result_span = span_cycles(stream.result_cycle);
      accept_mean = real'(accept_span) / real'(intervals);
      result_mean = real'(result_span) / real'(intervals);
      whole_rows  = real'(stream.result_cycle[bands * WIDTH - 1] - stream.result_cycle[WIDTH - 1])
                    / real'((bands - 1) * WIDTH);
      $display("%0d intervals: vectors accepted over %0d cycles, %0.3f each, results over %0d cycles, %0.3f each",
               intervals, accept_span, accept_mean, result_span, result_mean);
      $display("bands 1 to %0d whole, row turns and short lists included: results every %0.3f cycles",
               bands - 1, whole_rows);

      // The register set crosses from hclk before the first vector is taken, so the start
      // in clk cycles, and the frame's time from it, move a little with the clock ratio.
      frame_cycles = stream.result_cycle[plan.blocks - 1] - stream.accept_cycle[0];
      $display("first vector taken %0d cycles after the core reset with %0d fill beats in",
               stream.accept_cycle[0] - open_cycle, first_vector_beats);
      $display("first vector to last result: %0d cycles, %0.3f a block", frame_cycles,
               real'(frame_cycles) / real'(plan.blocks));
      report_stage_b();
      figure = (accept_mean > result_mean) ? accept_mean : result_mean;
      $display("FIGURE stream_cycles_per_block %0.3f", figure);
      if ($sformatf("%0.3f", figure) != $sformatf("%0.3f", real'(BLOCK_CYCLES)))
        fail($sformatf("stream runs at %0.3f cycles a block, where %0d candidates take %0d", figure,
                       LISTED, BLOCK_CYCLES));
      if (figure > limit_cycles)
        fail($sformatf("stream runs at %0.3f cycles a block, over the limit of %0.1f", figure,
                       limit_cycles));
    end

    $display("%0d errors", errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Ends a run that hangs with results outstanding, at 100 cycles a block. The main block
  // reads the plusargs at time 0.
  initial begin : watchdog
    longint limit;
    #1;
    limit = 100 * longint'(WIDTH) * bands + 10_000;
    repeat (limit)
      @(posedge clk);
    fail($sformatf("watchdog: run not finished after %0d cycles", limit));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
