--- a/rtl/kuduro_mcd.sv
+++ b/rtl/kuduro_mcd.sv
@@ -79,6 +79,7 @@
   logic [12:0] low_threshold;
   logic [12:0] high_threshold;
   logic [15:0] dark_threshold;
+  logic        link_two_bin;
 
   logic        lrec_valid;
   logic        lrec_two;
@@ -223,6 +224,7 @@
     .cs_cand    (cs_cand),
     .cs_strong  (cs_strong),
     .cs_bin     (cs_bin),
+    .link_two_bin (link_two_bin),
     .mask_valid (mask_valid),
     .mask_bit   (mask_bit),
     .mask_label (mask_label),
@@ -294,7 +296,8 @@
     .record_loss    (record_loss),
     .low_threshold  (low_threshold),
     .high_threshold (high_threshold),
-    .dark_threshold (dark_threshold)
+    .dark_threshold (dark_threshold),
+    .link_two_bin   (link_two_bin)
   );
 
   // chains are stitched in the layout
--- a/rtl/linker.sv
+++ b/rtl/linker.sv
@@ -14,6 +14,7 @@
   input  logic        cs_cand,
   input  logic        cs_strong,
   input  logic [2:0]  cs_bin,
+  input  logic        link_two_bin,
   output logic        mask_valid,
   output logic        mask_bit,
   output logic [8:0]  mask_label,
@@ -148,6 +149,7 @@
     .strong_a (s1_strong),
     .bin_b    (s2_bin),
     .strong_b (s2_strong),
+    .two_bin  (link_two_bin),
     .link     (left_close)
   );
 
@@ -156,6 +158,7 @@
     .strong_a (s1_strong),
     .bin_b    (above_mid[11:9]),
     .strong_b (above_mid[13]),
+    .two_bin  (link_two_bin),
     .link     (up_close)
   );
 
@@ -164,6 +167,7 @@
     .strong_a (s1_strong),
     .bin_b    (above_left[11:9]),
     .strong_b (above_left[13]),
+    .two_bin  (link_two_bin),
     .link     (up_left_close)
   );
 
@@ -172,6 +176,7 @@
     .strong_a (s1_strong),
     .bin_b    (above_right[11:9]),
     .strong_b (above_right[13]),
+    .two_bin  (link_two_bin),
     .link     (up_right_close)
   );
 
--- a/rtl/linker_qualify.sv
+++ b/rtl/linker_qualify.sv
@@ -3,13 +3,18 @@
   input  logic       strong_a,
   input  logic [2:0] bin_b,
   input  logic       strong_b,
+  input  logic       two_bin,
   output logic       link
 );
 
   logic [2:0] step;
+  logic       strong_step;
 
   // bins are circular, so a step of 7 is one bin the other way
   assign step = bin_a - bin_b;
-  assign link = (step == 3'd0) | (step == 3'd1) | (step == 3'd7);
+
+  // a step of two bins either way links two strong pixels, with LINK_TWO_BIN set
+  assign strong_step = two_bin & strong_a & strong_b & ((step == 3'd2) | (step == 3'd6));
+  assign link = (step == 3'd0) | (step == 3'd1) | (step == 3'd7) | strong_step;
 
 endmodule
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -18,7 +18,8 @@
   input  logic        record_loss,
   output logic [12:0] low_threshold,
   output logic [12:0] high_threshold,
-  output logic [15:0] dark_threshold
+  output logic [15:0] dark_threshold,
+  output logic        link_two_bin
 );
 
   localparam logic [5:0] ADDR_ID = 6'h00;
@@ -66,12 +67,14 @@
   logic        low_load;
   logic        pair_load;
   logic        dark_load;
+  logic        control_load;
   logic        status_clear;
   logic        settings_clk;
   logic [12:0] low_hold_q;
   logic [12:0] low_active_q;
   logic [12:0] high_q;
   logic [15:0] dark_q;
+  logic        link_two_bin_q;
   logic        error_q;
   logic [15:0] protocol_errors_q;
   logic [15:0] label_losses_q;
@@ -205,9 +208,21 @@
     end
   end
 
+  // LINK_TWO_BIN takes clk_pix itself, so that the settings gate and its enable stay as frozen
+  assign control_load = write_now & (addr_pix_q == ADDR_CONTROL) & apply;
+
+  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
+    if (!rst_pix_n) begin
+      link_two_bin_q <= 1'b0;
+    end else if (control_load) begin
+      link_two_bin_q <= wdata_pix_q[0];
+    end
+  end
+
   assign low_threshold = low_active_q;
   assign high_threshold = high_q;
   assign dark_threshold = dark_q;
+  assign link_two_bin = link_two_bin_q;
 
   // status and counters
   assign status_clear = write_now & (addr_pix_q == ADDR_STATUS) & wdata_pix_q[0];
@@ -244,6 +259,7 @@
   always_comb begin
     case (addr_pix_q)
       ADDR_ID: read_value = BLOCK_ID;
+      ADDR_CONTROL: read_value = {15'd0, link_two_bin_q};
       ADDR_LOW: read_value = {3'b000, low_hold_q};
       ADDR_HIGH: read_value = {3'b000, high_q};
       ADDR_DARK: read_value = dark_q;
@@ -268,6 +284,6 @@
   hold_stable : assert property (@(posedge clk_reg) disable iff (!rst_reg_n) req_q && $past(req_q) |-> $stable(addr_hold_q) && $stable(wdata_hold_q) && $stable(write_hold_q));
   ack_under_req : assert property (@(posedge clk_reg) disable iff (!rst_reg_n) ack_q |-> req_q);
   rdata_stable : assert property (@(posedge clk_reg) disable iff (!rst_reg_n) ack_q && $past(ack_q) |-> $stable(rdata_q));
-  settings_at_frame_start : assert property (@(posedge clk_pix) disable iff (!rst_pix_n) !$stable({low_active_q, high_q, dark_q}) |-> $past(apply));
+  settings_at_frame_start : assert property (@(posedge clk_pix) disable iff (!rst_pix_n) !$stable({low_active_q, high_q, dark_q, link_two_bin_q}) |-> $past(apply));
 
 endmodule
