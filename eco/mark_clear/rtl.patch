diff -ru a/rtl/cheddar_occ.sv b/rtl/cheddar_occ.sv
--- a/rtl/cheddar_occ.sv
+++ b/rtl/cheddar_occ.sv
@@ -59,6 +59,8 @@
   logic [63:0] cfg_word_h;
   logic        cfg_send_h;
   logic        cfg_pending_h;
+  logic        mark_clear_h;
+  logic        mark_clear_c;
   logic [7:0]  status_word_h;
   logic [63:0] cfg_word_c;
   logic        cfg_valid_c;
@@ -79,6 +81,7 @@
     .hresp       (hresp),
     .cfg_word    (cfg_word_h),
     .cfg_send    (cfg_send_h),
+    .mark_clear  (mark_clear_h),
     .cfg_pending (cfg_pending_h),
     .status_word (status_word_h)
   );
@@ -88,12 +91,14 @@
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
 
@@ -225,6 +230,7 @@
     .fill_write        (fill_write),
     .cfg_word          (cfg_word_c),
     .cfg_valid         (cfg_valid_c),
+    .mark_clear        (mark_clear_c),
     .status_word       (status_word_c),
     .own_write         (own_write),
     .own_index         (own_index),
diff -ru a/rtl/occ_ahb_regs.sv b/rtl/occ_ahb_regs.sv
--- a/rtl/occ_ahb_regs.sv
+++ b/rtl/occ_ahb_regs.sv
@@ -16,6 +16,7 @@
   output logic        hresp,
   output logic [63:0] cfg_word,      // {trust_enable, trust_limit, height, width, t_side, t_match}
   output logic        cfg_send,      // THRESH, FRAME_SIZE or TRUST was written
+  output logic        mark_clear,    // STATUS written with bit 8 set
   input  logic        cfg_pending,
   input  logic [7:0]  status_word    // {mark_error, frame_tag}
 );
@@ -46,6 +47,7 @@
   logic        write_thresh;       // data phase of a write to THRESH
   logic        write_frame_size;   // data phase of a write to FRAME_SIZE
   logic        write_trust;        // data phase of a write to TRUST
+  logic        write_status;       // data phase of a write to STATUS
   logic        pending;
   logic [31:0] thresh_value;
   logic [31:0] frame_size_value;
@@ -68,6 +70,7 @@
   assign frame_size_value = write_frame_size ? {7'd0, hwdata[24:16], 7'd0, hwdata[8:0]} : {7'd0, height, 7'd0, width};
   assign pending = cfg_pending | cfg_send | write_thresh | write_frame_size | write_trust;
   assign status_value = {15'd0, pending, 7'd0, status_word[7], 1'b0, status_word[6:0]};
+  assign mark_clear = write_status & hwdata[8];
   assign trust_value = write_trust ? {15'd0, hwdata[16], 3'd0, hwdata[12:0]} : {15'd0, trust_enable, 3'd0, trust_limit};
 
   always_comb begin
@@ -85,12 +88,14 @@
       write_thresh <= 1'b0;
       write_frame_size <= 1'b0;
       write_trust <= 1'b0;
+      write_status <= 1'b0;
       cfg_send <= 1'b0;
       hrdata <= '0;
     end else begin
       write_thresh <= accept & hwrite & (slot == SLOT_THRESH);
       write_frame_size <= accept & hwrite & (slot == SLOT_FRAME_SIZE);
       write_trust <= accept & hwrite & (slot == SLOT_TRUST);
+      write_status <= accept & hwrite & (slot == SLOT_STATUS);
       cfg_send <= write_thresh | write_frame_size | write_trust;
       if (accept & ~hwrite) begin
         hrdata <= read_value;
diff -ru a/rtl/occ_cfg_cdc.sv b/rtl/occ_cfg_cdc.sv
--- a/rtl/occ_cfg_cdc.sv
+++ b/rtl/occ_cfg_cdc.sv
@@ -5,6 +5,7 @@
   input  logic        hresetn,
   input  logic [63:0] cfg_word_h,
   input  logic        cfg_send_h,
+  input  logic        mark_clear_h,
   output logic        cfg_pending_h,
   output logic [7:0]  status_word_h,
 
@@ -13,6 +14,7 @@
   input  logic        rst,
   output logic [63:0] cfg_word_c,
   output logic        cfg_valid_c,
+  output logic        mark_clear_c,
   input  logic [7:0]  status_word_c
 );
 
@@ -22,9 +24,10 @@
 
   // After its own reset a sender stays offline until the receiver has seen
   // that and disarmed (four receiver cycles) and the sender has seen the
-  // disarm (three of its own): 8 hclk cycles against 11.1 ns, 24 clk cycles
-  // against 12.7 ns. Waiting for the disarm alone is not enough, because the
-  // receiver can see a reset shorter than its own cycle late.
+  // disarm (three of its own): at the 800 ps grade 8 hclk cycles (20 ns)
+  // against 10.7 ns and 24 clk cycles (19.2 ns) against 12.4 ns. Waiting for
+  // the disarm alone is not enough, because the receiver can see a reset
+  // shorter than its own cycle late.
   localparam logic [2:0] CFG_OFFLINE_LAST    = 3'd7;
   localparam logic [4:0] STATUS_OFFLINE_LAST = 5'd23;
 
@@ -34,14 +37,17 @@
   logic        cfg_request;
   logic        cfg_release;      // request dropped, receiver not yet rearmed
   logic        cfg_dirty;        // a write not yet loaded into cfg_hold
+  logic        clear_request;    // a clear of MARK_ERROR not yet loaded
+  logic        clear_hold;
   logic [63:0] cfg_hold;
   logic        cfg_armed_h;
   logic        cfg_valid_h;
   logic        cfg_start;
   logic        cfg_done;
 
-  // A core without a set since its own reset asks for the whole set again.
-  assign cfg_start = cfg_online & ~cfg_request & cfg_armed_h & (cfg_dirty | ~cfg_valid_h);
+  // A core without a set since its own reset asks for the whole set again. A
+  // clear of MARK_ERROR is sent with the set, which the core takes unchanged.
+  assign cfg_start = cfg_online & ~cfg_request & cfg_armed_h & (cfg_dirty | clear_request | ~cfg_valid_h);
   assign cfg_done = cfg_release & cfg_armed_h;
 
   always_ff @(posedge hclk) begin
@@ -51,6 +57,7 @@
       cfg_request <= 1'b0;
       cfg_release <= 1'b0;
       cfg_dirty <= 1'b1;
+      clear_request <= 1'b0;
       cfg_pending_h <= 1'b0;
     end else begin
       if (cfg_offline_count != 3'd0) begin
@@ -78,6 +85,15 @@
         cfg_dirty <= 1'b1;
       end
 
+      // A clear is dropped while the core has no set since its reset, which
+      // has cleared MARK_ERROR. Kept, it would wait for the resent set and
+      // could then clear a mark error found after the reset.
+      if (mark_clear_h & cfg_valid_h) begin
+        clear_request <= 1'b1;
+      end else if (cfg_start | ~cfg_valid_h) begin
+        clear_request <= 1'b0;
+      end
+
       // PENDING clears when a set loaded after the last write has been taken
       // by a core that has not been reset since.
       if (cfg_send_h) begin
@@ -91,6 +107,7 @@
   always_ff @(posedge hclk) begin
     if (hresetn & cfg_start) begin
       cfg_hold <= cfg_word_h;
+      clear_hold <= clear_request;
     end
   end
 
@@ -122,6 +139,8 @@
     end
   end
 
+  assign mark_clear_c = cfg_capture & clear_hold;
+
   // STATUS SENDER
   logic [4:0] status_offline_count;
   logic       status_online;
diff -ru a/rtl/occ_sched.sv b/rtl/occ_sched.sv
--- a/rtl/occ_sched.sv
+++ b/rtl/occ_sched.sv
@@ -29,6 +29,7 @@
   // CONFIGURATION AND STATUS
   input  logic [63:0]               cfg_word,        // {trust_enable, trust_limit, height, width, t_side, t_match}
   input  logic                      cfg_valid,
+  input  logic                      mark_clear,      // MARK_ERROR clear taken from hclk
   output logic [7:0]                status_word,     // {mark_error, frame_tag}
 
   // OWN ENTRY OF A STARTING BLOCK
@@ -176,13 +177,17 @@
         end
 
         // A mark that disagrees with the count is reported and changes nothing else.
-        if (vec_data[24] != at_origin) begin
-          status_word[7] <= 1'b1;
-        end
         if (at_origin) begin
           status_word[6:0] <= vec_data[31:25];
         end
       end
+
+      // A mark error at the clear's own edge sets the flag again.
+      if (accept & (vec_data[24] != at_origin)) begin
+        status_word[7] <= 1'b1;
+      end else if (mark_clear) begin
+        status_word[7] <= 1'b0;
+      end
     end
   end
 
