deliberate test bug: REC_LOST is cleared while the channel is off

--- a/rtl/svo_channel.sv
+++ b/rtl/svo_channel.sv
@@ -437,6 +437,7 @@
     .clk            (clk),
     .rst_n          (rst_n),
     .clear_counters (clear_start),
+    .channel_off    (state == CHANNEL_OFF),
     .push           (record_push && !clear),
     .push_data      (record_push_data),
     .lost           (record_lost && !clear),
--- a/rtl/svo_record.sv
+++ b/rtl/svo_record.sv
@@ -2,6 +2,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        clear_counters,
+  input  logic        channel_off,
   input  logic        push,
   input  logic [63:0] push_data,
   input  logic        lost,
@@ -71,7 +72,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       lost_flag <= 1'b0;
-    end else if (clear_counters) begin
+    end else if (clear_counters || channel_off) begin
       lost_flag <= 1'b0;
     end else if (drop_increment != 2'd0) begin
       lost_flag <= 1'b1;
