deliberate test bug: REC_LOST reaches STATUS through one fabric flip-flop instead of two

--- a/rtl/chert_svo.sv
+++ b/rtl/chert_svo.sv
@@ -109,14 +109,13 @@
   );
 
   // loss flags are registers of the sample domain already
-  svo_sync #(
-    .WIDTH (4)
-  ) u_sync_lost (
-    .clk   (fab_clk),
-    .rst_n (fab_rst_n),
-    .d     (rec_lost),
-    .q     (status_lost)
-  );
+  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
+    if (!fab_rst_n) begin
+      status_lost <= '0;
+    end else begin
+      status_lost <= rec_lost;
+    end
+  end
 
   // fabric register file
   logic [3:0]                        enable;
