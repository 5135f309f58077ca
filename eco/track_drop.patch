diff --git a/rtl/btag_trk_in.sv b/rtl/btag_trk_in.sv
index 2bc41d7..9b5ed3a 100644
--- a/rtl/btag_trk_in.sv
+++ b/rtl/btag_trk_in.sv
@@ -54,12 +54,12 @@ module btag_trk_in (
 
     // The drop pulse is registered before it leaves, because the drop count
     // lies across the die from the fenced input registers. The count takes a
-    // drop one cycle later.
+    // drop one cycle later. A track sampled in the cycle in which run falls
+    // was taken while run was set, so its drop is counted too: active
+    // carries run as it was sampled, and the pulse does not read run again.
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             drop_o <= 1'b0;
-        end else if (!run) begin
-            drop_o <= 1'b0;
         end else begin
             drop_o <= active & earlier;
         end
