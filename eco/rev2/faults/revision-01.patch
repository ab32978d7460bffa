deliberate test bug: ID reads REVISION 0x01

--- a/rtl/svo_ahb.sv
+++ b/rtl/svo_ahb.sv
@@ -286,7 +286,7 @@
     register_word = '0;
     if (data_address[11:8] == 4'h0) begin
       case (data_address[3:2])
-        2'd0: register_word = {16'h5356, 8'h02, 8'(CORRELATORS)};
+        2'd0: register_word = {16'h5356, 8'h01, 8'(CORRELATORS)};
         2'd1: register_word = {28'h0, enable};
         2'd2: register_word = {18'h0, rec_lost, config_busy, sample_reset, running, clearing};
         default: register_word = '0;
