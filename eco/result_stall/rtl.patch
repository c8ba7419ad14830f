diff -ru a/rtl/cheddar_occ.sv b/rtl/cheddar_occ.sv
--- a/rtl/cheddar_occ.sv	2026-12-21 13:10:37.370705644 +0000
+++ b/rtl/cheddar_occ.sv	2026-12-21 13:10:37.551567910 +0000
@@ -63,10 +63,12 @@
   logic        cfg_pending_h;
   logic        mark_clear_h;
   logic        mark_clear_c;
-  logic [7:0]  status_word_h;
+  logic        stall_clear_h;
+  logic        stall_clear_c;
+  logic [8:0]  status_word_h;
   logic [63:0] cfg_word_c;
   logic        cfg_valid_c;
-  logic [7:0]  status_word_c;
+  logic [8:0]  status_word_c;
 
   occ_ahb_regs u_ahb_regs (
     .hclk        (hclk),
@@ -84,6 +86,7 @@
     .cfg_word    (cfg_word_h),
     .cfg_send    (cfg_send_h),
     .mark_clear  (mark_clear_h),
+    .stall_clear (stall_clear_h),
     .cfg_pending (cfg_pending_h),
     .status_word (status_word_h)
   );
@@ -94,6 +97,7 @@
     .cfg_word_h    (cfg_word_h),
     .cfg_send_h    (cfg_send_h),
     .mark_clear_h  (mark_clear_h),
+    .stall_clear_h (stall_clear_h),
     .cfg_pending_h (cfg_pending_h),
     .status_word_h (status_word_h),
     .clk           (clk),
@@ -101,6 +105,7 @@
     .cfg_word_c    (cfg_word_c),
     .cfg_valid_c   (cfg_valid_c),
     .mark_clear_c  (mark_clear_c),
+    .stall_clear_c (stall_clear_c),
     .status_word_c (status_word_c)
   );
 
@@ -233,6 +238,7 @@
     .cfg_word          (cfg_word_c),
     .cfg_valid         (cfg_valid_c),
     .mark_clear        (mark_clear_c),
+    .stall_clear       (stall_clear_c),
     .status_word       (status_word_c),
     .own_write         (own_write),
     .own_index         (own_index),
diff -ru a/rtl/occ_ahb_regs.sv b/rtl/occ_ahb_regs.sv
--- a/rtl/occ_ahb_regs.sv	2026-12-21 13:10:37.370862909 +0000
+++ b/rtl/occ_ahb_regs.sv	2026-12-21 13:10:37.545212103 +0000
@@ -17,8 +17,9 @@
   output logic [63:0] cfg_word,      // {trust_enable, trust_limit, height, width, t_side, t_match}
   output logic        cfg_send,      // THRESH, FRAME_SIZE or TRUST was written
   output logic        mark_clear,    // STATUS written with bit 8 set
+  output logic        stall_clear,   // STATUS written with bit 9 set
   input  logic        cfg_pending,
-  input  logic [7:0]  status_word    // {mark_error, frame_tag}
+  input  logic [8:0]  status_word    // {result_stall, mark_error, frame_tag}
 );
 
   // REGISTER MAP
@@ -69,8 +70,9 @@
   assign thresh_value = write_thresh ? hwdata : {t_side, t_match};
   assign frame_size_value = write_frame_size ? {7'd0, hwdata[24:16], 7'd0, hwdata[8:0]} : {7'd0, height, 7'd0, width};
   assign pending = cfg_pending | cfg_send | write_thresh | write_frame_size | write_trust;
-  assign status_value = {15'd0, pending, 7'd0, status_word[7], 1'b0, status_word[6:0]};
+  assign status_value = {15'd0, pending, 6'd0, status_word[8:7], 1'b0, status_word[6:0]};
   assign mark_clear = write_status & hwdata[8];
+  assign stall_clear = write_status & hwdata[9];
   assign trust_value = write_trust ? {15'd0, hwdata[16], 3'd0, hwdata[12:0]} : {15'd0, trust_enable, 3'd0, trust_limit};
 
   always_comb begin
diff -ru a/rtl/occ_cfg_cdc.sv b/rtl/occ_cfg_cdc.sv
--- a/rtl/occ_cfg_cdc.sv	2026-12-21 13:10:37.371024671 +0000
+++ b/rtl/occ_cfg_cdc.sv	2026-12-21 13:10:37.548481703 +0000
@@ -6,8 +6,9 @@
   input  logic [63:0] cfg_word_h,
   input  logic        cfg_send_h,
   input  logic        mark_clear_h,
+  input  logic        stall_clear_h,
   output logic        cfg_pending_h,
-  output logic [7:0]  status_word_h,
+  output logic [8:0]  status_word_h,
 
   // CLK SIDE
   input  logic        clk,
@@ -15,7 +16,8 @@
   output logic [63:0] cfg_word_c,
   output logic        cfg_valid_c,
   output logic        mark_clear_c,
-  input  logic [7:0]  status_word_c
+  output logic        stall_clear_c,
+  input  logic [8:0]  status_word_c
 );
 
   // Each direction is a four-phase handshake of held data. A sender loads the
@@ -39,6 +41,8 @@
   logic        cfg_dirty;        // a write not yet loaded into cfg_hold
   logic        clear_request;    // a clear of MARK_ERROR not yet loaded
   logic        clear_hold;
+  logic        stall_clear_request;   // a clear of RESULT_STALL not yet loaded
+  logic        stall_clear_hold;
   logic [63:0] cfg_hold;
   logic        cfg_armed_h;
   logic        cfg_valid_h;
@@ -46,8 +50,10 @@
   logic        cfg_done;
 
   // A core without a set since its own reset asks for the whole set again. A
-  // clear of MARK_ERROR is sent with the set, which the core takes unchanged.
-  assign cfg_start = cfg_online & ~cfg_request & cfg_armed_h & (cfg_dirty | clear_request | ~cfg_valid_h);
+  // clear of MARK_ERROR or RESULT_STALL is sent with the set, which the core
+  // takes unchanged.
+  assign cfg_start = cfg_online & ~cfg_request & cfg_armed_h
+                   & (cfg_dirty | clear_request | stall_clear_request | ~cfg_valid_h);
   assign cfg_done = cfg_release & cfg_armed_h;
 
   always_ff @(posedge hclk) begin
@@ -58,6 +64,7 @@
       cfg_release <= 1'b0;
       cfg_dirty <= 1'b1;
       clear_request <= 1'b0;
+      stall_clear_request <= 1'b0;
       cfg_pending_h <= 1'b0;
     end else begin
       if (cfg_offline_count != 3'd0) begin
@@ -93,6 +100,11 @@
       end else if (cfg_start | ~cfg_valid_h) begin
         clear_request <= 1'b0;
       end
+      if (stall_clear_h & cfg_valid_h) begin
+        stall_clear_request <= 1'b1;
+      end else if (cfg_start | ~cfg_valid_h) begin
+        stall_clear_request <= 1'b0;
+      end
 
       // PENDING clears when a set loaded after the last write has been taken
       // by a core that has not been reset since.
@@ -108,6 +120,7 @@
     if (hresetn & cfg_start) begin
       cfg_hold <= cfg_word_h;
       clear_hold <= clear_request;
+      stall_clear_hold <= stall_clear_request;
     end
   end
 
@@ -140,12 +153,13 @@
   end
 
   assign mark_clear_c = cfg_capture & clear_hold;
+  assign stall_clear_c = cfg_capture & stall_clear_hold;
 
   // STATUS SENDER
   logic [4:0] status_offline_count;
   logic       status_online;
   logic       status_request;
-  logic [7:0] status_hold;
+  logic [8:0] status_hold;
   logic       status_armed_c;
   logic       status_start;
 
diff -ru a/rtl/occ_sched.sv b/rtl/occ_sched.sv
--- a/rtl/occ_sched.sv	2026-12-21 13:10:37.371658968 +0000
+++ b/rtl/occ_sched.sv	2026-12-21 13:10:37.549441650 +0000
@@ -30,7 +30,8 @@
   input  logic [63:0]                     cfg_word,        // {trust_enable, trust_limit, height, width, t_side, t_match}
   input  logic                            cfg_valid,
   input  logic                            mark_clear,      // MARK_ERROR clear taken from hclk
-  output logic [7:0]                      status_word,     // {mark_error, frame_tag}
+  input  logic                            stall_clear,     // RESULT_STALL clear taken from hclk
+  output logic [8:0]                      status_word,     // {result_stall, mark_error, frame_tag}
 
   // OWN ENTRY OF A STARTING BLOCK
   output logic                            own_write,
@@ -160,7 +161,7 @@
       in_valid    <= 1'b0;
       column      <= 9'd0;
       band        <= 9'd0;
-      status_word <= 8'd0;
+      status_word <= 9'd0;
     end else begin
       vec_ready <= cfg_valid & ~accept & ~(in_valid & ~start);
       if (accept) begin
@@ -189,6 +190,13 @@
       end else if (mark_clear) begin
         status_word[7] <= 1'b0;
       end
+
+      // A result offered and not taken sets RESULT_STALL, also at the clear's edge.
+      if (res_valid & ~res_ready) begin
+        status_word[8] <= 1'b1;
+      end else if (stall_clear) begin
+        status_word[8] <= 1'b0;
+      end
     end
   end
 
