--- a/rtl/capture.sv
+++ b/rtl/capture.sv
@@ -15,6 +15,7 @@
   input  logic        tm_strobe,
 
   input  logic        run,
+  input  logic [3:0]  hold_off,
   input  logic [31:0] gain_ctrl,
 
   output logic        cap_we,
@@ -35,7 +36,8 @@
   output logic [63:0] tm_record,
   input  logic        tm_take,
   output logic        tm_lost,
-  output logic [47:0] tm_last
+  output logic [47:0] tm_last,
+  output logic        hold_blank
 );
 
   // --------------------------------------------------------------------------
@@ -105,6 +107,34 @@
   end
 
   // --------------------------------------------------------------------------
+  // Blanking hold-off
+  // --------------------------------------------------------------------------
+
+  logic [3:0] hold_count;
+  logic       hold_on;
+  logic       blanked;
+
+  assign hold_on = |hold_count;
+  assign blanked = fe_blank_q | hold_on;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      hold_count <= 4'd0;
+    end else if (!run) begin
+      hold_count <= 4'd0;
+    end else if (accept) begin
+      if (fe_blank_q) begin
+        hold_count <= hold_off;
+      end else if (hold_on) begin
+        hold_count <= hold_count - 4'd1;
+      end
+    end
+  end
+
+  // Left without run: the register port applies it beside the sticky bit.
+  assign hold_blank = fe_valid_q & ~fe_blank_q & hold_on;
+
+  // --------------------------------------------------------------------------
   // Packing and buffer writes
   // --------------------------------------------------------------------------
 
@@ -112,7 +142,7 @@
   logic [23:0] packed_lanes;
   logic        word_done;
 
-  assign sample_byte = fe_blank_q ? 8'h00 : {fe_q_q, fe_i_q};
+  assign sample_byte = blanked ? 8'h00 : {fe_q_q, fe_i_q};
   assign word_done   = accept & (&sample_index[1:0]);
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -172,7 +202,7 @@
     .run            (run),
     .sample_i       (fe_i_q),
     .sample_q       (fe_q_q),
-    .count_enable   (accept & ~fe_blank_q),
+    .count_enable   (accept & ~blanked),
     .last_sample    (last_sample),
     .block_end      (block_end),
     .gain_ctrl      (gain_ctrl),
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -18,6 +18,7 @@
   input  logic                   rst_n,
 
   output logic                   run,
+  output logic [3:0]             hold_off,
   output logic [31:0]            gain_ctrl,
   output logic [4*(ENGINES/2)-1:0] chan_en_a,
   output logic [4*(ENGINES/2)-1:0] chan_en_b,
@@ -39,6 +40,7 @@
   input  logic                   load_refused_b,
   input  logic                   drop,
   input  logic                   tm_lost,
+  input  logic                   hold_blank,
   input  logic [39:0]            sample_count,
   input  logic [5:0]             gain_code,
   input  logic [11:0]            hist0,
@@ -317,6 +319,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       run            <= 1'b0;
+      hold_off       <= 4'h0;
       threshold_low  <= 12'h0;
       threshold_high <= 12'h0;
       manual_code    <= 6'h0;
@@ -325,7 +328,10 @@
       chan_en_b      <= '0;
     end else if (local_write) begin
       case (cmd_addr)
-        16'h0001: run <= cmd_wdata[0];
+        16'h0001: begin
+          run      <= cmd_wdata[0];
+          hold_off <= cmd_wdata[11:8];
+        end
         16'h0007: begin
           threshold_low  <= cmd_wdata[11:0];
           threshold_high <= cmd_wdata[23:12];
@@ -345,21 +351,23 @@
   // Status and counters
   // --------------------------------------------------------------------------
 
-  logic [5:0]  sticky;
-  logic [5:0]  sticky_set;
-  logic [5:0]  sticky_clear;
+  logic [6:0]  sticky;
+  logic [6:0]  sticky_set;
+  logic [6:0]  sticky_clear;
   logic [15:0] overrun_count_a;
   logic [15:0] overrun_count_b;
   logic [15:0] drop_count;
   logic [15:0] tm_lost_count;
 
-  assign sticky_set   = {tm_lost, load_refused_b, load_refused_a, drop, overrun_b, overrun_a};
-  assign sticky_clear = (local_write & (cmd_addr == 16'h0002)) ? cmd_wdata[5:0] : 6'h00;
+  // Run gates the hold-off here, so that no path leaves the run flop for the
+  // capture unit and comes back within the cycle.
+  assign sticky_set   = {run & hold_blank, tm_lost, load_refused_b, load_refused_a, drop, overrun_b, overrun_a};
+  assign sticky_clear = (local_write & (cmd_addr == 16'h0002)) ? {cmd_wdata[8], cmd_wdata[5:0]} : 7'h00;
 
   // An event in the cycle of a clearing write stays set.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      sticky <= 6'h00;
+      sticky <= 7'h00;
     end else begin
       sticky <= (sticky & ~sticky_clear) | sticky_set;
     end
@@ -394,8 +402,8 @@
   always_comb begin
     case (cmd_addr)
       16'h0000: local_rdata = ID_VALUE;
-      16'h0001: local_rdata = {31'h0, run};
-      16'h0002: local_rdata = {26'h0, sticky};
+      16'h0001: local_rdata = {20'h0, hold_off, 7'h0, run};
+      16'h0002: local_rdata = {23'h0, sticky[6], 2'b00, sticky[5:0]};
       16'h0003: local_rdata = {overrun_count_b, overrun_count_a};
       16'h0004: local_rdata = {tm_lost_count, drop_count};
       16'h0005: local_rdata = sample_count[31:0];
--- a/rtl/ilminster_corr.sv
+++ b/rtl/ilminster_corr.sv
@@ -68,6 +68,8 @@
   // --------------------------------------------------------------------------
 
   logic            run;
+  logic [3:0]      hold_off;
+  logic            hold_blank;
   logic [31:0]     gain_ctrl;
   logic [GCH-1:0]  chan_en [2];
 
@@ -102,6 +104,7 @@
     .clk                (clk_core),
     .rst_n              (core_rst_n),
     .run                (run),
+    .hold_off           (hold_off),
     .gain_ctrl          (gain_ctrl),
     .chan_en_a          (chan_en[0]),
     .chan_en_b          (chan_en[1]),
@@ -121,6 +124,7 @@
     .load_refused_b     (load_refused_pulse[1]),
     .drop               (drop_pulse),
     .tm_lost            (tm_lost_pulse),
+    .hold_blank         (hold_blank),
     .sample_count       (sample_count),
     .gain_code          (gain_code),
     .hist0              (hist[0]),
@@ -155,6 +159,7 @@
     .fe_gain_strobe (fe_gain_strobe),
     .tm_strobe      (tm_strobe),
     .run            (run),
+    .hold_off       (hold_off),
     .gain_ctrl      (gain_ctrl),
     .cap_we         (cap_we),
     .cap_addr       (cap_addr),
@@ -172,7 +177,8 @@
     .tm_record      (tm_record),
     .tm_take        (tm_take),
     .tm_lost        (tm_lost_pulse),
-    .tm_last        (tm_last)
+    .tm_last        (tm_last),
+    .hold_blank     (hold_blank)
   );
 
   // --------------------------------------------------------------------------
