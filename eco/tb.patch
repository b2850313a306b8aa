diff -ru a/tb/ldpc_decoder_tb.sv b/tb/ldpc_decoder_tb.sv
--- a/tb/ldpc_decoder_tb.sv
+++ b/tb/ldpc_decoder_tb.sv
@@ -30,6 +30,8 @@
   localparam int QUEUE_FRAMES = 4;
   localparam int QUEUE_TAIL_CYCLES = 2 * ITERATION_CYCLES;
   localparam longint QUEUE_HOLD_LIMIT = 12_000;
+  localparam int HIGH_ERROR_WEIGHT = 288;
+  localparam int STATUS_HOLD_CYCLES = 3;
 
   // Ports
   logic        clk = 1'b0;
@@ -111,6 +113,10 @@
   bit          output_waited = 1'b0;
   int          weights_checked = 0;
   int          frame_payloads = 0;
+  int          flags_checked = 0;
+  bit          out_taken = 1'b0;
+  int          skid_statuses = 0;
+  int          skid_flags = 0;
 
   // Mid-cycle samples for the combinational-path checks
   logic        in_ready_a, in_valid_a, rst_n_a;
@@ -126,6 +132,7 @@
   bit          queue_hold = 1'b0;
   bit          queue_hazard = 1'b0;
   longint      queue_hold_start = 0;
+  int          status_hold_left = 0;
 
   task automatic abort(string message);
     $display("BENCH FAIL cycle %0d: %s", cycle, message);
@@ -142,7 +149,7 @@
   function automatic string status_text(logic [63:0] status);
     return {$sformatf("tag %04h passes %0d passed %0d switched %0d first min-sum pass %0d length error %0d",
                       status[15:0], status[21:16], status[22], status[23], status[29:24], status[30]),
-            $sformatf(" weight %0d", status[43:32])};
+            $sformatf(" high error %0d weight %0d", status[31], status[43:32])};
   endfunction
 
   // Vector files; an empty string means the file was read whole
@@ -282,7 +289,9 @@
     int frames;
     int matched;
     int changed;
+    int flagged;
     int expected_weight;
+    bit expected_flag;
 
     frames = expected.size() / FRAME_OUT_BEATS;
     if (frame_weight.size() != frames) begin
@@ -291,18 +300,27 @@
     end
     matched = 0;
     changed = 0;
+    flagged = 0;
     for (int f = 0; f < frames; f++) begin
       expected_weight = int'(expected[f * FRAME_OUT_BEATS + DATA_BEATS][43:32]);
+      expected_flag = expected[f * FRAME_OUT_BEATS + DATA_BEATS][31];
       if (expected_weight != frame_weight[f]) begin
         error($sformatf("expected.hex gives frame %0d weight %0d, its channel signs %0d", f, expected_weight,
                         frame_weight[f]));
       end else begin
         matched++;
       end
+      if (expected_flag != (frame_weight[f] >= HIGH_ERROR_WEIGHT)) begin
+        error($sformatf("expected.hex gives frame %0d high-error flag %0d with weight %0d", f, expected_flag,
+                        frame_weight[f]));
+      end
+      if (expected_flag) flagged++;
       if (frame_weight[f] != default_weight[f]) changed++;
     end
     $display("%0d of %0d frame weights in expected.hex match the channel signs, %0d differ under the default table",
              matched, frames, changed);
+    $display("%0d of %0d frames have the high-error flag, a weight of %0d or more", flagged, frames,
+             HIGH_ERROR_WEIGHT);
 
     // A table write must be seen in the weight
     if (case_name == "config" && changed == 0) begin
@@ -366,7 +384,12 @@
       if (beat[43:32] !== expected[index][43:32]) begin
         error($sformatf("frame %0d weight %0d, expected %0d", frame, beat[43:32], expected[index][43:32]));
       end
-      if ({beat[64:44], beat[31:0]} !== {expected[index][64:44], expected[index][31:0]}) begin
+      if (expected[index][31]) flags_checked++;
+      if (beat[31] !== expected[index][31]) begin
+        error($sformatf("frame %0d high-error flag %b, expected %0d with weight %0d", frame, beat[31],
+                        expected[index][31], expected[index][43:32]));
+      end
+      if ({beat[64:44], beat[30:0]} !== {expected[index][64:44], expected[index][30:0]}) begin
         error($sformatf("frame %0d status %h, expected %h\n  got      %s\n  expected %s", frame, beat[63:0],
                         expected[index][63:0], status_text(beat[63:0]), status_text(expected[index][63:0])));
       end
@@ -438,6 +461,7 @@
       out_count = 0;
       beat_in_frame = 0;
       out_stalled = 1'b0;
+      out_taken = 1'b0;
       expect_header = 1'b1;
       frame_packet = 1'b0;
       payload_beats = 0;
@@ -510,6 +534,16 @@
         end
       end
 
+      // Status beat pushed while out_ready is low. The output pushes a frame's status beat in the cycle after its last
+      // data beat, so out_ready low in the first cycle of that beat puts the status beat in the skid register.
+      if (out_valid === 1'b1 && !out_ready && out_taken && beat_in_frame == DATA_BEATS - 1 &&
+          out_count + 1 < expected.size()) begin
+        skid_statuses++;
+        if (expected[out_count + 1][31]) skid_flags++;
+        $display("cycle %0d: frame %0d status beat pushed with out_ready low, high-error flag %0d expected", cycle,
+                 out_count / FRAME_OUT_BEATS, expected[out_count + 1][31]);
+      end
+
       // Transfers
       if (in_valid && in_ready === 1'b1) begin
         in_taken = 1'b1;
@@ -536,6 +570,7 @@
       if (out_valid === 1'b1 && out_ready) begin
         take_beat({out_last, out_data});
       end
+      out_taken = out_valid === 1'b1 && out_ready;
       out_stalled = out_valid === 1'b1 && !out_ready;
       if (out_stalled) output_waited = 1'b1;
       stalled_beat = {out_last, out_data};
@@ -581,6 +616,16 @@
           if (hold_left == 0) $display("cycle %0d: out_ready released", cycle);
           return 1'b0;
         end
+
+        // Hold the status beat of every odd-numbered frame in the skid register
+        if (hold_done && out_valid === 1'b1 && out_taken && beat_in_frame == DATA_BEATS - 1 &&
+            out_count / FRAME_OUT_BEATS % 2 == 1) begin
+          status_hold_left = STATUS_HOLD_CYCLES;
+        end
+        if (status_hold_left > 0) begin
+          status_hold_left--;
+          return 1'b0;
+        end
         return 1'b1;
       end
       READY_RANDOM: begin
@@ -898,7 +943,15 @@
       error("out_ready was not held low while two frame statuses waited and the next frame decoded");
     end
 
-    $display("cycle %0d: %0d output beats checked, %0d frame weights among them", cycle, out_count, weights_checked);
+    // Require a flagged status beat that left from the skid register
+    if (test_name == "backpressure") begin
+      $display("%0d status beats pushed with out_ready low, %0d of them with the high-error flag", skid_statuses,
+               skid_flags);
+      if (skid_flags == 0) error("no status beat with the high-error flag was pushed while out_ready was low");
+    end
+
+    $display("cycle %0d: %0d output beats checked, %0d frame weights and %0d high-error flags among them", cycle,
+             out_count, weights_checked, flags_checked);
     if (errors > 0) begin
       $display("BENCH FAIL %0d errors", errors);
     end else begin
