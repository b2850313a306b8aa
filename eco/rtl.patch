diff -ru a/rtl/ldpc_output.sv b/rtl/ldpc_output.sv
--- a/rtl/ldpc_output.sv
+++ b/rtl/ldpc_output.sv
@@ -60,6 +60,7 @@
   logic [POSITIONS-1:0][LANES-1:0] buffer;
   logic [BEATS-1:0][63:0] column_beats;
   logic [63:0] status_word;
+  logic high_error;
 
   logic beat_push;
   logic [63:0] beat_data;
@@ -245,8 +246,11 @@
     end
   end
 
+  // Flag a weight of 288 or more
+  assign high_error = head_weight >= 12'd288;
+
   // Beat select
-  assign status_word = {20'd0, head_weight, 1'b0, head.length_error, head.switch_pass, head.switched, head.passed, head.passes, head.tag};
+  assign status_word = {20'd0, head_weight, high_error, head.length_error, head.switch_pass, head.switched, head.passed, head.passes, head.tag};
   assign beat_push = (state == STATE_SEND || state == STATE_STATUS) && !skid_valid;
   assign beat_last = state == STATE_STATUS;
   assign beat_data = beat_last ? status_word : column_beats[beat];
