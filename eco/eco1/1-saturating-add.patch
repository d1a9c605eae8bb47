diff --git a/rtl/psum_pipeline.sv b/rtl/psum_pipeline.sv
index 03decbb..d99599c 100644
--- a/rtl/psum_pipeline.sv
+++ b/rtl/psum_pipeline.sv
@@ -405,8 +405,9 @@ module psum_pipeline #(
 
   assign address_match = write_held && (item[2].address == write_address);
 
-  // Selects are registered so that the add cycle holds only the AND-OR and
-  // the adder. They matter only under item[3].valid, so they take no reset.
+  // Selects are registered so that the add cycle holds only the AND-OR, the
+  // adder and its clamp. They matter only under item[3].valid, so they take
+  // no reset.
   always_ff @(posedge clk) begin
     take_write <= item[2].valid && !item[2].write_only && address_match;
     take_read  <= item[2].valid && !item[2].write_only && !address_match;
@@ -418,10 +419,28 @@ module psum_pipeline #(
   assign old_i = ({32{take_write}} & ps_wdata_i) | ({32{take_read}} & ps_rdata_i);
   assign old_q = ({32{take_write}} & ps_wdata_q) | ({32{take_read}} & ps_rdata_q);
 
+  // The sum clamps to the word's own range. An overflow then shows in the
+  // sign bits alone, and the clamp is one gate a bit after the adder.
+  function automatic logic [31:0] saturating_add(input logic [31:0] old, input logic [31:0] addend);
+    logic [31:0] sum;
+    logic        above;
+    logic        below;
+    sum   = old + addend;
+    above = !old[31] && !addend[31] && sum[31];
+    below = old[31] && addend[31] && !sum[31];
+    if (above) begin
+      return 32'h7FFF_FFFF;
+    end else if (below) begin
+      return 32'h8000_0000;
+    end else begin
+      return sum;
+    end
+  endfunction
+
   always_ff @(posedge clk) begin
     if (item[3].valid) begin
-      ps_wdata_i <= old_i + addend_i;
-      ps_wdata_q <= old_q + addend_q;
+      ps_wdata_i <= saturating_add(old_i, addend_i);
+      ps_wdata_q <= saturating_add(old_q, addend_q);
     end
   end
 
