diff -ruN a/model/occ_model_pkg.sv b/model/occ_model_pkg.sv
--- a/model/occ_model_pkg.sv
+++ b/model/occ_model_pkg.sv
@@ -306,4 +306,67 @@
     endfunction
   endclass
 
+  // STATUS
+  // FRAME_TAG and MARK_ERROR as the core holds them. The block position is counted from the
+  // frame size that applies at each block (0, 0). A clear is applied at the edge at which it
+  // takes effect, before a mark error of the same edge, so that error leaves the flag set.
+  localparam real HCLK_PERIOD_NS    = 2.5;
+  localparam int  CLEAR_HCLK_CYCLES = 8;    // a clear reaches the core within these hclk cycles
+  localparam int  CLEAR_CLK_CYCLES  = 12;   // and these clk cycles after its data phase ends
+  localparam int  STATUS_LAG_CYCLES = 16;   // hclk cycles from the core to STATUS
+  localparam int  DEFAULTS_HCLK_CYCLES = 100;  // from hresetn rising to the core holding the defaults
+
+  // Latest time after the end of a write's data phase at which its clear takes effect in the
+  // core, and at which STATUS shows it.
+  function automatic real clear_deadline_ns(real clk_period_ns);
+    return CLEAR_HCLK_CYCLES * HCLK_PERIOD_NS + CLEAR_CLK_CYCLES * clk_period_ns;
+  endfunction
+
+  function automatic real clear_status_ns(real clk_period_ns);
+    return clear_deadline_ns(clk_period_ns) + STATUS_LAG_CYCLES * HCLK_PERIOD_NS;
+  endfunction
+
+  class occ_status;
+    int frame_tag;
+    bit mark_error;
+    int position;                        // blocks of the frame accepted so far
+    int frame_blocks;
+
+    function new();
+      core_reset();
+    endfunction
+
+    function void core_reset();
+      frame_tag    = 0;
+      mark_error   = 0;
+      position     = 0;
+      frame_blocks = 1;
+    endfunction
+
+    // A vector accepted by the core, with the frame size that the core holds at the time.
+    // Returns whether its frame mark is wrong.
+    function bit vector(logic [31:0] word, int width_field, int height_field);
+      bit origin;
+      bit wrong;
+      origin = (position == 0);
+      if (origin) begin
+        frame_blocks = effective_width(width_field) * effective_height(height_field);
+        frame_tag    = word[31:25];
+      end
+      wrong = (word[24] != origin);
+      if (wrong)
+        mark_error = 1'b1;
+      position = (position + 1 == frame_blocks) ? 0 : position + 1;
+      return wrong;
+    endfunction
+
+    function void clear();
+      mark_error = 1'b0;
+    endfunction
+
+    function logic [31:0] word(bit pending);
+      return {15'd0, pending, 7'd0, mark_error, 1'b0, 7'(frame_tag)};
+    endfunction
+  endclass
+
 endpackage
diff -ruN a/tb/cheddar_occ_tb.sv b/tb/cheddar_occ_tb.sv
--- a/tb/cheddar_occ_tb.sv
+++ b/tb/cheddar_occ_tb.sv
@@ -89,6 +89,15 @@
   bit         core_open   = 1'b0;      // transfers count, rst_n high
   occ_prng    stimulus    = new(1);
 
+  // STATUS MODEL
+  // Every accepted vector goes to the model. A clear is exact when no mark error can meet it,
+  // and a mark error found between its write and the latest time at which it takes effect is
+  // then a bench fault.
+  occ_status  status_model      = new();
+  real        clear_window_end  = -1.0;
+  real        last_mark_time    = -1.0;
+  real        clear_status_max  = 0.0;   // longest wait for STATUS to show an exact clear
+
   // stream settings
   int         fill_gap        = 0;     // percent of cycles a free source holds back
   int         vector_gap      = 0;
@@ -182,6 +191,16 @@
     return 1'b1;
   endfunction
 
+  function automatic void note_vector(int index);
+    occ_frame_plan plan;
+    plan = segment.plans[segment.vector_plan[index]];
+    if (status_model.vector(segment.vector_words[index], plan.width_field, plan.height_field)) begin
+      last_mark_time = $realtime;
+      if ($realtime <= clear_window_end)
+        fail($sformatf("bench: the mark error of vector %0d met an exact clear", index));
+    end
+  endfunction
+
   always @(posedge clk) begin : vector_source
     bit taken;
     taken = vec_valid && vec_ready && core_open && vector_epoch == epoch;
@@ -189,6 +208,7 @@
       segment.accept_cycle[vector_next] = cycle;
       if (segment.vector_block[vector_next] == 0)
         segment.plans[segment.vector_plan[vector_next]].started = 1'b1;
+      note_vector(vector_next);
       vector_next++;
       vectors_taken <= vector_next;
     end
@@ -582,6 +602,7 @@
     #(clk_period_ns * 0.2);
     rst_n     = 1'b0;
     core_open = 1'b0;
+    status_model.core_reset();
     repeat (3)
       @(posedge clk);
     @(negedge clk);
@@ -2203,6 +2224,290 @@
     expect_status('h0E, 1'b0, "frame after the core reset");
   endtask
 
+  // MARK_ERROR CLEAR
+  // STATUS against the model, read once every change has had time to cross.
+  task automatic expect_model_status(bit pending, string what);
+    logic [31:0] data;
+    ahb_read(STATUS, data);
+    if (data !== status_model.word(pending))
+      fail($sformatf("%s: STATUS reads %08h, the model %08h", what, data, status_model.word(pending)));
+  endtask
+
+  task automatic settle_status(bit pending, string what);
+    hclk_cycles(STATUS_LAG_CYCLES + 2);
+    expect_model_status(pending, what);
+  endtask
+
+  // Writes STATUS with a read of STATUS right behind it, which must still show the old
+  // MARK_ERROR and the given PENDING. An exact write then waits for STATUS to show the
+  // model's value, for no longer than the specification allows from the end of its data
+  // phase. A free write only checks the responses, as mark errors may meet it.
+  task automatic write_status(logic [31:0] data, bit exact, bit pending, string what);
+    logic [31:0] previous;
+    logic [31:0] status;
+    real         written;
+    real         limit;
+    real         waited;
+    previous = status_model.word(pending);
+    ahb_list.delete();
+    ahb_list.push_back(ahb_item(1'b1, NONSEQ, 1'b1, 3'd2, STATUS, data));
+    ahb_list.push_back(ahb_item(1'b1, NONSEQ, 1'b0, 3'd2, STATUS));
+    ahb_run();
+    written = $realtime - 1.5 * HCLK_PERIOD_NS;
+    foreach (ahb_list[k])
+      if (!okay(ahb_list[k]))
+        fail($sformatf("%s: transfer %0d got response %b after %0d wait states", what, k, ahb_list[k].resp,
+                       ahb_list[k].waits));
+    if (exact && ahb_list[1].rdata !== previous)
+      fail($sformatf("%s: STATUS right behind the write reads %08h, expected %08h", what,
+                     ahb_list[1].rdata, previous));
+    if (data[8])
+      status_model.clear();
+    if (!exact)
+      return;
+    limit = clear_status_ns(clk_period_ns);
+    clear_window_end = written + clear_deadline_ns(clk_period_ns);
+
+    // A write with bit 8 clear must leave STATUS alone for the whole time.
+    forever begin
+      ahb_read(STATUS, status);
+      waited = $realtime - 1.5 * HCLK_PERIOD_NS - written;
+      if (!data[8] && status !== previous) begin
+        fail($sformatf("%s: STATUS reads %08h after %0.1f ns, expected %08h", what, status, waited, previous));
+        break;
+      end
+      if (data[8] && (status & ~32'h0001_0000) === (status_model.word(1'b0) & ~32'h0001_0000)) begin
+        if (waited > clear_status_max)
+          clear_status_max = waited;
+        break;
+      end
+      if (waited > limit) begin
+        if (data[8])
+          fail($sformatf("%s: STATUS reads %08h %0.1f ns after the write, expected %08h within %0.1f ns", what,
+                         status, waited, status_model.word(1'b0), limit));
+        break;
+      end
+    end
+  endtask
+
+  // The clear must not take the frame's results or the register set with it, so the frames
+  // after each clear carry other sets and are checked whole. Vectors stop where STATUS is
+  // read, so that no frame start changes FRAME_TAG meanwhile.
+  task automatic run_mark_clear_traffic();
+    occ_segment    s;
+    occ_frame_plan p0;
+    occ_frame_plan p1;
+    occ_frame_plan p2;
+    occ_frame_plan p3;
+    int            first [4];
+    int            taken;
+    int            results;
+    int            beats;
+    real           free_end;
+
+    s  = new(seed + 50);
+    p0 = scene_plan(12, 3, 'h300, 'h100, 'h41);
+    p1 = scene_plan(10, 3, 'h400, 'h200, 'h42);
+    p2 = scene_plan(12, 2, 'h380, 'h180, 'h43);
+    p2.set_trust(1'b1, 'h0ABC);
+    p3 = scene_plan(20, 4, 'h300, 'h100, 'h44);
+    p0.flip_frame_start(5);
+    p0.flip_frame_start(20);
+    p2.flip_frame_start(9);
+    for (int i = 0; i < p3.blocks; i++)
+      p3.flip_frame_start(i);
+    s.add(p0);
+    s.add(p1);
+    s.add(p2);
+    s.add(p3);
+    foreach (s.plans[p])
+      s.plans[p].predict();
+    s.finish();
+    foreach (first[p])
+      first[p] = s.first_vector(p);
+
+    // frame 0 stops after its mark error at block 5
+    vector_limit = first[0] + 10;
+    core_reset(s, 12);
+    settle_status(1'b0, "after the core reset");
+    program_plan(p0);
+    wait_vectors(vector_limit);
+    settle_status(1'b0, "mark error at block 5");
+
+    // a write with bit 8 clear is ignored, and a clear then takes the flag in the same frame
+    write_status(32'hFFFF_FEFF, 1'b1, 1'b0, "write with bit 8 clear");
+    write_status(32'h0000_0100, 1'b1, 1'b0, "clear in the frame of the mark error");
+    settle_status(1'b0, "after the clear in frame 0");
+    program_plan(p1);
+
+    // the same frame's next mark error, at block 20, sets the flag again
+    vector_limit = first[1] + 6;
+    wait_vectors(vector_limit);
+    settle_status(1'b0, "mark error at block 20 after the clear");
+
+    // a clear in mid-traffic, right behind frame 2's set, which is then in flight
+    vector_limit = 32'h7fff_ffff;
+    repeat (150)
+      @(posedge clk);
+    taken   = vectors_taken;
+    results = results_taken;
+    beats   = fill_beats;
+    ahb_write(THRESH, p2.thresh_word());
+    ahb_write(FRAME_SIZE, p2.size_word());
+    ahb_write(TRUST, p2.trust_word());
+    write_status(32'h0000_0100, 1'b1, 1'b1, "clear in mid-traffic with a set in flight");
+    if (vectors_taken == taken && results_taken == results && fill_beats == beats)
+      fail("bench: the streams stood still during the clear in mid-traffic");
+    if (p2.started)
+      fail("bench: frame 2 started before its set was written");
+    wait_pending_clear();
+    p2.set_cycle    = cycle;
+    p2.config_ready = 1'b1;
+
+    // frame 2 finds a mark error at block 9 after the clear
+    vector_limit = first[2] + 12;
+    wait_vectors(vector_limit);
+    settle_status(1'b0, "mark error at block 9 of frame 2 after the clear");
+    program_plan(p3);
+
+    // Every block of frame 3 has a wrong mark while clears follow one another, so some meet
+    // a mark error at the same edge. The last blocks come well after the last clear.
+    vector_limit = 32'h7fff_ffff;
+    wait_started(p3);
+    while (vectors_taken < first[3] + p3.blocks - 4) begin
+      write_status(32'h0000_0100, 1'b0, 1'b0, "clear among mark errors");
+      hclk_cycles(stimulus.range(2, 14));
+    end
+    free_end = $realtime + clear_deadline_ns(clk_period_ns);
+    drain(s);
+    if (last_mark_time <= free_end)
+      fail("bench: no mark error after the last clear of frame 3");
+    settle_status(1'b0, "after frame 3");
+    write_status(32'h0000_0100, 1'b1, 1'b0, "clear after the streams ended");
+    expect_register(THRESH, p3.thresh_word(), "after the clears");
+    expect_register(FRAME_SIZE, p3.size_word(), "after the clears");
+    expect_register(TRUST, p3.trust_word(), "after the clears");
+    $display("mark clear: STATUS showed each exact clear within %0.1f ns of the write (limit %0.1f ns)",
+             clear_status_max, clear_status_ns(clk_period_ns));
+  endtask
+
+  // A clear in the middle of a core reset finds nothing to clear and must not wait for the
+  // core's first frame. A clear in the first hclk cycle after the reset ends is held apart
+  // from any mark error, since either outcome is allowed there.
+  task automatic run_mark_clear_core_reset();
+    occ_segment    marked;
+    occ_segment    restarted;
+    occ_segment    held;
+    occ_frame_plan plan;
+
+    marked    = new(seed + 60);
+    plan      = scene_plan(12, 2, 'h300, 'h100, 'h61);
+    plan.flip_frame_start(3);
+    plan.predict();
+    marked.add(plan);
+    marked.finish();
+    restarted = new(seed + 61);
+    plan      = scene_plan(12, 2, 'h300, 'h100, 'h62);
+    plan.flip_frame_start(0);
+    plan.predict();
+    plan.config_ready = 1'b1;
+    restarted.add(plan);
+    restarted.finish();
+    held      = new(seed + 62);
+    plan      = scene_plan(12, 2, 'h300, 'h100, 'h63);
+    plan.flip_frame_start(2);
+    plan.predict();
+    plan.config_ready = 1'b1;
+    held.add(plan);
+    held.finish();
+
+    core_reset(marked, 12);
+    program_plan(marked.plans[0]);
+    drain(marked);
+    settle_status(1'b0, "mark error before the core reset");
+
+    // Clear in the middle of a core reset of 200 cycles. The first vector after it has no
+    // frame_start, so its mark error is found as soon as the core has its set.
+    fork
+      core_reset(restarted, 200);
+      begin
+        repeat (60)
+          @(posedge clk);
+        write_status(32'h0000_0100, 1'b1, 1'b0, "clear while the core is in reset");
+      end
+    join
+    drain(restarted);
+    settle_status(1'b0, "mark error at block 0 after the clear in the core reset");
+
+    // clear in the first hclk cycle after the core reset ends, vectors held back meanwhile
+    vector_limit = 0;
+    fork
+      core_reset(held, 40);
+      begin
+        @(posedge rst_n);
+        if (hclk)
+          @(negedge hclk);
+        ahb_list.delete();
+        ahb_list.push_back(ahb_item(1'b1, NONSEQ, 1'b1, 3'd2, STATUS, 32'h0000_0100));
+        ahb_list.push_back(ahb_item(1'b1, NONSEQ, 1'b0, 3'd2, STATUS));
+        ahb_run(1'b1);
+        foreach (ahb_list[k])
+          if (!okay(ahb_list[k]))
+            fail($sformatf("transfer %0d after the core reset: response %b", k, ahb_list[k].resp));
+        status_model.clear();
+      end
+    join
+    hclk_cycles(CLEAR_HCLK_CYCLES + STATUS_LAG_CYCLES + 8);
+    expect_model_status(1'b0, "clear in the first cycle after the core reset");
+    vector_limit = 32'h7fff_ffff;
+    drain(held);
+    settle_status(1'b0, "mark error at block 2 after that clear");
+    write_status(32'h0000_0100, 1'b1, 1'b0, "clear after the core resets");
+  endtask
+
+  // A clear in the first hclk cycle after hresetn rises rides the default set, so it takes
+  // effect by the time that set reaches the core.
+  task automatic run_mark_clear_ahb_reset();
+    occ_segment    s;
+    occ_frame_plan plan;
+
+    s    = new(seed + 70);
+    plan = scene_plan(12, 2, 'h300, 'h100, 'h71);
+    plan.flip_frame_start(2);
+    plan.predict();
+    s.add(plan);
+    s.finish();
+
+    vector_limit = 6;
+    core_reset(s, 12);
+    program_plan(plan);
+    wait_vectors(vector_limit);
+    settle_status(1'b0, "mark error before hresetn");
+
+    // STATUS may read 0 right after hresetn, until the core's status has crossed again
+    @(negedge hclk);
+    hreset_pulse(3);
+    hresetn = 1'b1;
+    ahb_list.delete();
+    ahb_list.push_back(ahb_item(1'b1, NONSEQ, 1'b1, 3'd2, STATUS, 32'h0000_0100));
+    ahb_list.push_back(ahb_item(1'b1, NONSEQ, 1'b0, 3'd2, STATUS));
+    ahb_run(1'b1);
+    foreach (ahb_list[k])
+      if (!okay(ahb_list[k]))
+        fail($sformatf("transfer %0d after hresetn: response %b", k, ahb_list[k].resp));
+    if (ahb_list[1].rdata !== 32'd0 && ahb_list[1].rdata !== status_model.word(1'b0))
+      fail($sformatf("STATUS right after hresetn reads %08h", ahb_list[1].rdata));
+    status_model.clear();
+    hclk_cycles(DEFAULTS_HCLK_CYCLES + STATUS_LAG_CYCLES);
+    expect_model_status(1'b0, "clear in the first cycle after hresetn");
+
+    // the frame ends on its own set, with the default set waiting for the next frame start
+    vector_limit = 32'h7fff_ffff;
+    drain(s);
+    settle_status(1'b0, "end of the frame after hresetn");
+    expect_register(THRESH, THRESH_DEFAULT, "after hresetn");
+  endtask
+
   // STALLS
   task automatic run_stalls();
     occ_segment s;
@@ -2281,6 +2586,18 @@
       "ahb_reset":  run_ahb_reset();
       "ahb":        run_ahb();
       "stalls":     run_stalls();
+      "core_reset_mark_clear": begin
+        run_core_reset();
+        run_mark_clear_core_reset();
+      end
+      "ahb_reset_mark_clear": begin
+        run_ahb_reset();
+        run_mark_clear_ahb_reset();
+      end
+      "ahb_mark_clear": begin
+        run_ahb();
+        run_mark_clear_traffic();
+      end
       default:      fail($sformatf("no run named %s", test_name));
     endcase
     finish_bench();
diff -ruN a/tb/occ_internal_checks.sv b/tb/occ_internal_checks.sv
--- a/tb/occ_internal_checks.sv
+++ b/tb/occ_internal_checks.sv
@@ -122,6 +122,43 @@
 
 endmodule
 
+// MARK ERROR AGAINST A CLEAR
+// A clear of MARK_ERROR drops the flag, and a mark error at the same edge leaves it set.
+module occ_mark_check (
+  input logic clk,
+  input logic rst,
+  input logic mark,                     // a vector with a wrong frame mark is accepted
+  input logic clear,
+  input logic flag
+);
+
+  logic mark_before  = 1'b0;
+  logic clear_before = 1'b0;
+  logic rst_before   = 1'b1;
+  int   met          = 0;
+
+  always @(posedge clk) begin
+    mark_before  <= mark;
+    clear_before <= clear;
+    rst_before   <= rst;
+  end
+
+  always @(negedge clk) begin
+    if (rst_before === 1'b0) begin
+      if (mark_before === 1'b1 && flag !== 1'b1)
+        $error("mark error not kept, clear %b", clear_before);
+      if (clear_before === 1'b1 && mark_before !== 1'b1 && flag !== 1'b0)
+        $error("clear did not drop MARK_ERROR");
+      if (mark_before === 1'b1 && clear_before === 1'b1) begin
+        if (met == 0)
+          $display("internal: a clear met a mark error at the same edge");
+        met++;
+      end
+    end
+  end
+
+endmodule
+
 // PLACES
 bind occ_anchor occ_gate_check #("anchor slots", 3) u_gate_check (
   .clk   (clk),
@@ -187,3 +224,11 @@
   .armed  (status_armed_c),
   .online (status_online)
 );
+
+bind occ_sched occ_mark_check u_mark_check (
+  .clk   (clk),
+  .rst   (rst),
+  .mark  (accept & (vec_data[24] != at_origin)),
+  .clear (mark_clear),
+  .flag  (status_word[7])
+);
diff -ruN a/tests/cases/ahb/occ_cfg_tb.sv b/tests/cases/ahb/occ_cfg_tb.sv
--- a/tests/cases/ahb/occ_cfg_tb.sv
+++ b/tests/cases/ahb/occ_cfg_tb.sv
@@ -85,6 +85,8 @@
   logic [31:0] hrdata;
   logic        hresp;
   logic          cfg_send_h;
+  logic          mark_clear_h;
+  logic          mark_clear_c;
   logic          cfg_pending_h;
   logic          cfg_valid_c;
   logic [7:0]    status_word_h;
@@ -114,6 +116,7 @@
     .hresp       (hresp),
     .cfg_word    (cfg_word_h),
     .cfg_send    (cfg_send_h),
+    .mark_clear  (mark_clear_h),
     .cfg_pending (cfg_pending_h),
     .status_word (status_word_h)
   );
@@ -123,12 +126,14 @@
     .hresetn       (hresetn),
     .cfg_word_h    (cfg_word_h),
     .cfg_send_h    (cfg_send_h),
+    .mark_clear_h  (mark_clear_h),
     .cfg_pending_h (cfg_pending_h),
     .status_word_h (status_word_h),
     .clk           (clk),
     .rst           (core_rst),
     .cfg_word_c    (cfg_word_c),
     .cfg_valid_c   (cfg_valid_c),
+    .mark_clear_c  (mark_clear_c),
     .status_word_c (status_word_c)
   );
 
@@ -158,7 +163,8 @@
 
   // CORE STATUS
   // A level that changes every few hundred cycles, sometimes twice in quick
-  // succession. MARK_ERROR is sticky until a core reset, as in the core.
+  // succession. MARK_ERROR falls on a clear from the crossing, unless a mark
+  // error comes at the same edge, and on a core reset, as in the core.
   real status_history_time[$];
   logic [7:0] status_history_value[$];
   int status_gap = 100;
@@ -171,9 +177,14 @@
       status_word_c[6:0] <= 7'($urandom);
       if ($urandom_range(0, 7) == 0) begin
         status_word_c[7] <= 1'b1;
+      end else if (mark_clear_c) begin
+        status_word_c[7] <= 1'b0;
       end
       status_gap <= ($urandom_range(0, 5) == 0) ? int'($urandom_range(2, 30)) : int'($urandom_range(60, 400));
     end else begin
+      if (mark_clear_c) begin
+        status_word_c[7] <= 1'b0;
+      end
       status_gap <= status_gap - 1;
     end
   end
@@ -323,6 +334,9 @@
         end
         default: ;
       endcase
+      if (x.addr[3:2] == 2'd2 && x.data[8]) begin
+        clear_written(x.data);
+      end
       if (x.addr[3:2] != 2'd2) begin
         written = 1'b1;
         written_time = $realtime;
@@ -740,6 +754,130 @@
     end
   end
 
+  // MARK_ERROR CLEARS
+  // Each write of STATUS with bit 8 set asks for a clear, and clears that wait together
+  // may reach the core as one. The core must see no clear that was not asked for.
+  // - A clear written more than 3 hclk cycles and 1 clk cycle after the core took its
+  //   first set must reach it within 8 hclk and 12 clk cycles of its data phase, unless a
+  //   reset comes first. Before the first start after hresetn it rides the default set,
+  //   which reaches the core within 11 hclk and 8 clk cycles of the first edge with
+  //   hresetn high, whichever is later.
+  // - One written earlier may also be dropped.
+  // - One written while the core has no set, or overtaken by a core reset, may also
+  //   come with the core's first set since the reset, before any vector can be taken,
+  //   however late that is.
+  // - One overtaken by hresetn may only come before the next start of a set.
+  localparam real CLEAR_LIMIT = 8.0 * HCLK_PERIOD + 12.0 * CLK_PERIOD;
+  localparam real CLEAR_AFTER_HRESETN = 12.0 * HCLK_PERIOD + 8.0 * CLK_PERIOD;   // from the rise, one edge before R
+  localparam real CLEAR_KEPT_AFTER = 3.0 * HCLK_PERIOD + CLK_PERIOD;
+  localparam int  CLEAR_REQUIRED = 0;
+  localparam int  CLEAR_OPTIONAL = 1;
+  localparam int  CLEAR_VOID = 2;
+  localparam int  CLEAR_LOST = 3;
+
+  real clear_time[$];
+  real clear_deadline[$];
+  int  clear_kind[$];
+  real valid_rise_time = 1.0e9;
+  real clear_latency_max = 0.0;
+  int  clears_asked = 0;
+  int  clears_taken = 0;
+  int  clears_required = 0;
+  int  clears_void = 0;
+
+  always @(posedge cfg_valid_c) begin
+    valid_rise_time = $realtime;
+  end
+
+  function automatic void clear_written(logic [31:0] data);
+    clears_asked++;
+    clear_time.push_back($realtime);
+    clear_deadline.push_back(cfg_started ? $realtime + CLEAR_LIMIT
+                                         : ($realtime + CLEAR_LIMIT > hresetn_rise_time + CLEAR_AFTER_HRESETN
+                                            ? $realtime + CLEAR_LIMIT : hresetn_rise_time + CLEAR_AFTER_HRESETN));
+    if (!cfg_valid_c || core_rst) begin
+      clear_deadline[$] = $realtime + CLEAR_LIMIT;
+      clear_kind.push_back(CLEAR_VOID);
+      clears_void++;
+    end else if ($realtime - valid_rise_time > CLEAR_KEPT_AFTER) begin
+      clear_kind.push_back(CLEAR_REQUIRED);
+      clears_required++;
+    end else begin
+      clear_kind.push_back(CLEAR_OPTIONAL);
+    end
+  endfunction
+
+  always @(posedge core_rst) begin
+    foreach (clear_kind[i]) begin
+      if (clear_kind[i] != CLEAR_LOST) begin
+        clear_kind[i] = CLEAR_VOID;
+      end
+    end
+  end
+
+  always @(negedge hresetn) begin
+    foreach (clear_kind[i]) begin
+      clear_kind[i] = CLEAR_LOST;
+    end
+  end
+
+  // Clears overtaken by hresetn expire at the first start after it.
+  always @(posedge hclk) begin
+    if (hresetn && u_cfg_cdc.cfg_start) begin
+      for (int i = clear_kind.size() - 1; i >= 0; i--) begin
+        if (clear_kind[i] == CLEAR_LOST) begin
+          clear_time.delete(i);
+          clear_deadline.delete(i);
+          clear_kind.delete(i);
+        end
+      end
+    end
+  end
+
+  // A clear comes with a capture and carries the clears written before its set's start.
+  // The first capture after a core reset ends the wait of every void clear.
+  always @(posedge clk) begin
+    bit first_set;
+    int carried;
+    first_set = !cfg_valid_c;
+    if (mark_clear_c) begin
+      check(u_cfg_cdc.cfg_capture, "clear without a capture");
+      carried = 0;
+      for (int i = clear_kind.size() - 1; i >= 0; i--) begin
+        if (clear_time[i] < cfg_start_time) begin
+          if (clear_kind[i] == CLEAR_REQUIRED && clear_deadline[i] - clear_time[i] <= CLEAR_LIMIT
+              && $realtime - clear_time[i] > clear_latency_max) begin
+            clear_latency_max = $realtime - clear_time[i];
+          end
+          carried++;
+          clear_time.delete(i);
+          clear_deadline.delete(i);
+          clear_kind.delete(i);
+        end
+      end
+      check(carried > 0, "clear reached the core with no write of STATUS bit 8 before its set");
+      clears_taken++;
+    end
+    if (u_cfg_cdc.cfg_capture && first_set) begin
+      foreach (clear_kind[i]) begin
+        if (clear_kind[i] == CLEAR_VOID) begin
+          clear_kind[i] = CLEAR_OPTIONAL;
+        end
+      end
+    end
+  end
+
+  always @(negedge clk) begin
+    for (int i = clear_kind.size() - 1; i >= 0; i--) begin
+      if ((clear_kind[i] == CLEAR_REQUIRED || clear_kind[i] == CLEAR_OPTIONAL) && $realtime > clear_deadline[i]) begin
+        check(clear_kind[i] != CLEAR_REQUIRED, $sformatf("clear written at %0.3f ns not taken by the core within %0.2f ns", clear_time[i], clear_deadline[i] - clear_time[i]));
+        clear_time.delete(i);
+        clear_deadline.delete(i);
+        clear_kind.delete(i);
+      end
+    end
+  end
+
   // TRANSFERS
   function automatic transfer_t make(logic ours, logic [1:0] trans, logic write, logic [3:0] addr, logic [2:0] size, logic [31:0] data);
     transfer_t x;
@@ -950,6 +1088,64 @@
     settle("error responses");
   endtask
 
+  task automatic clear_case();
+    transfer_t x;
+    // A clear alone leaves PENDING at 0, and a write with bit 8 clear asks for nothing
+    send(write_word(4'h8, 32'h0000_0100));
+    x = read_word(4'h8);
+    x.expect_settled = 1'b1;
+    send(x);
+    send(write_word(4'h8, 32'hffff_feff));
+    settle("clear alone");
+
+    // a clear right behind a set write, and another while that set is in flight
+    send(write_word(4'h0, $urandom));
+    send(write_word(4'h8, 32'h0000_0100));
+    x = read_word(4'h8);
+    x.expect_pending = 1'b1;
+    send(x);
+    idle(3);
+    send(write_word(4'h8, 32'hffff_ffff));
+    settle("clear with a set in flight");
+
+    // clears in the first hclk cycle after each reset
+    for (int round = 0; round < 8; round++) begin
+      @(negedge hclk);
+      x = write_word(4'h8, 32'h0000_0100);
+      x.first_cycle = 1'b1;
+      send(x);
+      send(read_word(4'h8));
+      if (round % 2 == 0) begin
+        hreset_length = int'($urandom_range(1, 6));
+        bus_resets++;
+        drain();
+      end else begin
+        fork
+          core_reset(uniform(1, 40) * CLK_PERIOD * 0.5);
+          begin
+            @(posedge rst_n);
+            send(write_word(4'h8, 32'h0000_0100));
+          end
+        join
+        drain();
+      end
+      settle("clear after a reset");
+    end
+
+    // a clear in the middle of a long core reset, after the set has been sent again
+    for (int round = 0; round < 4; round++) begin
+      fork
+        core_reset(200.0 * CLK_PERIOD);
+        begin
+          #(uniform(20, 150) * CLK_PERIOD);
+          send(write_word(4'h8, 32'h0000_0100));
+        end
+      join
+      drain();
+      settle("clear in a long core reset");
+    end
+  endtask
+
   task automatic first_cycle_case();
     transfer_t x;
     // A write, then a read, each in the first cycle after hresetn rises
@@ -1111,6 +1307,7 @@
 
     basic_access();
     error_responses_case();
+    clear_case();
     first_cycle_case();
     reset_after_write_case();
     idle_reset_case();
@@ -1119,6 +1316,7 @@
 
     check(first_cycle_transfers >= 2, "first-cycle transfers did not run");
     check(forwarded_reads >= 3, "reads behind writes did not run");
+    check(clears_required > 0 && clears_void > 0 && clears_taken > 0, "clears of each kind did not run");
 
     $display("RESULT clk/hclk drift %0.2f ps a half period", hclk_drift * 1000.0);
     $display("RESULT captures: %0d sets, %0d status words", cfg_captures, status_captures);
@@ -1136,6 +1334,8 @@
     $display("FIGURE status_to_hclk_cycles %0.2f", status_latency_max / HCLK_PERIOD);
     $display("FIGURE set_disarm_hclk_cycles %0.1f", cfg_disarm_cycles_max);
     $display("FIGURE status_disarm_clk_cycles %0.1f", status_disarm_cycles_max);
+    $display("RESULT clears of MARK_ERROR: %0d asked, %0d reached the core, %0d written with the core in reset", clears_asked, clears_taken, clears_void);
+    $display("FIGURE clear_to_core_ns %0.2f", clear_latency_max);
     $display("%0d passed, %0d failed", checks - failures, failures);
     if (failures > 0) begin
       $fatal(1, "occ_cfg_tb failed");
