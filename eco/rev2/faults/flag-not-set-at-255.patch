deliberate test bug: a loss with REC_DROPS at 255 does not set REC_LOST

--- a/rtl/svo_record.sv
+++ b/rtl/svo_record.sv
@@ -73,7 +73,7 @@
       lost_flag <= 1'b0;
     end else if (clear_counters) begin
       lost_flag <= 1'b0;
-    end else if (drop_increment != 2'd0) begin
+    end else if (drop_increment != 2'd0 && drops != 8'hff) begin
       lost_flag <= 1'b1;
     end
   end
