deliberate test bug: REC_LOST is not cleared when the channel starts clearing

--- a/rtl/svo_record.sv
+++ b/rtl/svo_record.sv
@@ -71,8 +71,6 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       lost_flag <= 1'b0;
-    end else if (clear_counters) begin
-      lost_flag <= 1'b0;
     end else if (drop_increment != 2'd0) begin
       lost_flag <= 1'b1;
     end
