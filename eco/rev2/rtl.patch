diff --git a/rtl/chert_svo.sv b/rtl/chert_svo.sv
index 0c072ff..caf913b 100644
--- a/rtl/chert_svo.sv
+++ b/rtl/chert_svo.sv
@@ -87,6 +87,8 @@ module chert_svo #(
   logic [7:0] status;
   logic [3:0] status_clearing;
   logic [3:0] status_running;
+  logic [3:0] rec_lost;
+  logic [3:0] status_lost;
 
   // the channel decodes its state, so the bits are registered before the synchronizers
   always_ff @(posedge smp_clk or negedge smp_reset_n) begin
@@ -106,6 +108,16 @@ module chert_svo #(
     .q     ({status_running, status_clearing})
   );
 
+  // loss flags are registers of the sample domain already
+  svo_sync #(
+    .WIDTH (4)
+  ) u_sync_lost (
+    .clk   (fab_clk),
+    .rst_n (fab_rst_n),
+    .d     (rec_lost),
+    .q     (status_lost)
+  );
+
   // fabric register file
   logic [3:0]                        enable;
   logic [3:0][2:0]                   scale;
@@ -151,6 +163,7 @@ module chert_svo #(
     .ahb_hrdata     (ahb_hrdata),
     .clearing       (status_clearing),
     .running        (status_running),
+    .rec_lost       (status_lost),
     .sample_reset   (sample_reset),
     .config_busy    (config_busy),
     .enable         (enable),
@@ -315,6 +328,7 @@ module chert_svo #(
       .read_data       (read_data[c]),
       .clearing        (clearing[c]),
       .running         (running[c]),
+      .rec_lost        (rec_lost[c]),
       .record_valid    (record_valid[c]),
       .record_data     (record_data[c]),
       .record_pop      (record_pop[c])
diff --git a/rtl/svo_ahb.sv b/rtl/svo_ahb.sv
index 1ffb538..70201ba 100644
--- a/rtl/svo_ahb.sv
+++ b/rtl/svo_ahb.sv
@@ -17,6 +17,7 @@ module svo_ahb #(
 
   input  logic [3:0]                           clearing,
   input  logic [3:0]                           running,
+  input  logic [3:0]                           rec_lost,
   input  logic                                 sample_reset,
   input  logic                                 config_busy,
 
@@ -285,9 +286,9 @@ module svo_ahb #(
     register_word = '0;
     if (data_address[11:8] == 4'h0) begin
       case (data_address[3:2])
-        2'd0: register_word = {16'h5356, 8'h01, 8'(CORRELATORS)};
+        2'd0: register_word = {16'h5356, 8'h02, 8'(CORRELATORS)};
         2'd1: register_word = {28'h0, enable};
-        2'd2: register_word = {22'h0, config_busy, sample_reset, running, clearing};
+        2'd2: register_word = {18'h0, rec_lost, config_busy, sample_reset, running, clearing};
         default: register_word = '0;
       endcase
     end else begin
diff --git a/rtl/svo_channel.sv b/rtl/svo_channel.sv
index 6eea349..91c908c 100644
--- a/rtl/svo_channel.sv
+++ b/rtl/svo_channel.sv
@@ -31,6 +31,7 @@ module svo_channel #(
   output logic [63:0]                 read_data,
   output logic                        clearing,
   output logic                        running,
+  output logic                        rec_lost,
   output logic                        record_valid,
   output logic [63:0]                 record_data,
   input  logic                        record_pop
@@ -442,7 +443,8 @@ module svo_channel #(
     .pop            (record_pop),
     .not_empty      (record_valid),
     .head           (record_data),
-    .drops          (rec_drops)
+    .drops          (rec_drops),
+    .lost_flag      (rec_lost)
   );
 
   // saturation counter, stops at 255
diff --git a/rtl/svo_record.sv b/rtl/svo_record.sv
index d8b0096..d97f944 100644
--- a/rtl/svo_record.sv
+++ b/rtl/svo_record.sv
@@ -8,7 +8,8 @@ module svo_record (
   input  logic        pop,
   output logic        not_empty,
   output logic [63:0] head,
-  output logic [7:0]  drops
+  output logic [7:0]  drops,
+  output logic        lost_flag
 );
 
   logic [3:0][63:0] entry;
@@ -66,6 +67,17 @@ module svo_record (
     end
   end
 
+  // loss flag, set by every counted loss, also at 255
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lost_flag <= 1'b0;
+    end else if (clear_counters) begin
+      lost_flag <= 1'b0;
+    end else if (drop_increment != 2'd0) begin
+      lost_flag <= 1'b1;
+    end
+  end
+
   assign not_empty = count != 3'd0;
   assign head = entry[read_pointer];
 
