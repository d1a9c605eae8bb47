diff --git a/tb/psum_pipeline_tb.sv b/tb/psum_pipeline_tb.sv
index 42af5a2..1331399 100644
--- a/tb/psum_pipeline_tb.sv
+++ b/tb/psum_pipeline_tb.sv
@@ -167,9 +167,17 @@ module psum_pipeline_tb;
     return shifted;
   endfunction
 
-  // Base revision: 32-bit wrap-around
+  // ECO 1: the add clamps to the word's range, 7FFFFFFF above and 80000000
+  // below, and a clamped sum is the next add's old value.
   function automatic logic [31:0] add_sum(input logic [31:0] sum, input logic [31:0] addend);
-    return sum + addend;
+    logic [31:0] total;
+    total = sum + addend;
+    if (!sum[31] && !addend[31] && total[31]) begin
+      return 32'h7FFF_FFFF;
+    end else if (sum[31] && addend[31] && !total[31]) begin
+      return 32'h8000_0000;
+    end
+    return total;
   endfunction
 
   // --------------------------------------------------------------------------
@@ -299,6 +307,8 @@ module psum_pipeline_tb;
   int          first_writes;
   int          prompt_words;
   int          wraps;
+  int          clamped [2][2];  // [I, Q][above, below]
+  int          clamped_bypassed;
   int          records;
 
   function automatic void miss(input string text);
@@ -348,9 +358,20 @@ module psum_pipeline_tb;
               || (sum_q[item.address][31] == item.addend_q[31] && want_q[31] != item.addend_q[31])) begin
             wraps++;
           end
+          // A clamp shows as a sum that differs from the wrapping one.
+          if (want_i != sum_i[item.address] + item.addend_i) begin
+            clamped[0][want_i[31]]++;
+          end
+          if (want_q != sum_q[item.address] + item.addend_q) begin
+            clamped[1][want_q[31]]++;
+          end
           // The pipeline bypasses the bank exactly when the previous write went to this word.
           if (last_valid && last_address == item.address) begin
             bypassed++;
+            if (want_i != sum_i[item.address] + item.addend_i
+                || want_q != sum_q[item.address] + item.addend_q) begin
+              clamped_bypassed++;
+            end
           end else begin
             read_adds++;
           end
@@ -529,6 +550,14 @@ module psum_pipeline_tb;
     if (bypassed == 0 || read_adds == 0) begin
       miss("no bypassed or no SRAM-read add was checked");
     end
+    $display("psum_pipeline_tb: clamped adds: I above %0d, I below %0d, Q above %0d, Q below %0d, %0d of them bypassed",
+             clamped[0][0], clamped[0][1], clamped[1][0], clamped[1][1], clamped_bypassed);
+    if (clamped[0][0] == 0 || clamped[0][1] == 0 || clamped[1][0] == 0 || clamped[1][1] == 0) begin
+      miss("the sums did not reach full scale in both directions on I and Q");
+    end
+    if (clamped_bypassed == 0) begin
+      miss("no bypassed add was clamped");
+    end
     if (misses != 0) begin
       $fatal(1, "BENCH FAIL %0d misses", misses);
     end
