--- a/tb/ldpc_decoder_tb.sv
+++ b/tb/ldpc_decoder_tb.sv
@@ -21,6 +21,15 @@
   localparam int CONFIG_BEATS = 148;
   localparam int PLANNER_RESET_DELAY = 50;
   localparam int ERROR_LIMIT = 20;
+  localparam int CIRCULANT = 576;
+  localparam int BLOCK_ROWS = 4;
+  localparam int BLOCK_COLUMNS = 36;
+  localparam int COLUMN_BEATS = 36;
+  localparam int ITERATION_CYCLES = 1310;
+  localparam int QUEUE_HOLD_BEAT = 280;
+  localparam int QUEUE_FRAMES = 4;
+  localparam int QUEUE_TAIL_CYCLES = 2 * ITERATION_CYCLES;
+  localparam longint QUEUE_HOLD_LIMIT = 12_000;
 
   // Ports
   logic        clk = 1'b0;
@@ -54,7 +63,9 @@
   );
 
   // Run settings
-  typedef enum {READY_ALWAYS, READY_HOLD, READY_RANDOM} ready_mode_e;
+  typedef enum {READY_ALWAYS, READY_HOLD, READY_RANDOM, READY_QUEUE} ready_mode_e;
+  typedef logic [CIRCULANT-1:0] column_signs_t[BLOCK_COLUMNS];
+  typedef int shift_table_t[BLOCK_ROWS][BLOCK_COLUMNS];
 
   real         period_ns = 1.0;
   string       test_name = "workload";
@@ -69,6 +80,8 @@
   logic [64:0] expected[$];
   longint      pace[$];
   bit          pace_check = 1'b0;
+  int          frame_weight[$];
+  int          default_weight[$];
 
   // Monitor state
   longint      cycle = 0;
@@ -96,6 +109,8 @@
   longint      first_beat_cycle = 0;
   bit          output_alone = 1'b0;
   bit          output_waited = 1'b0;
+  int          weights_checked = 0;
+  int          frame_payloads = 0;
 
   // Mid-cycle samples for the combinational-path checks
   logic        in_ready_a, in_valid_a, rst_n_a;
@@ -108,6 +123,9 @@
   bit          hold_done = 1'b0;
   int          segment_left = 0;
   int          ready_percent = 100;
+  bit          queue_hold = 1'b0;
+  bit          queue_hazard = 1'b0;
+  longint      queue_hold_start = 0;
 
   task automatic abort(string message);
     $display("BENCH FAIL cycle %0d: %s", cycle, message);
@@ -122,8 +140,9 @@
   endtask
 
   function automatic string status_text(logic [63:0] status);
-    return $sformatf("tag %04h passes %0d passed %0d switched %0d first min-sum pass %0d length error %0d",
-                     status[15:0], status[21:16], status[22], status[23], status[29:24], status[30]);
+    return {$sformatf("tag %04h passes %0d passed %0d switched %0d first min-sum pass %0d length error %0d",
+                      status[15:0], status[21:16], status[22], status[23], status[29:24], status[30]),
+            $sformatf(" weight %0d", status[43:32])};
   endfunction
 
   // Vector files; an empty string means the file was read whole
@@ -184,6 +203,139 @@
     return "";
   endfunction
 
+  // Syndrome weight of the channel signs
+  function automatic int default_shift(int row, int column);
+    int multiplier[BLOCK_ROWS] = '{1, 3, 7, 11};
+    int offset[BLOCK_ROWS] = '{0, 101, 233, 419};
+    int base;
+
+    base = (13 * column) % 72 + 72 * ((5 * column) % 8);
+    return (multiplier[row] * base + offset[row]) % CIRCULANT;
+  endfunction
+
+  function automatic int syndrome_weight(const ref column_signs_t signs, const ref shift_table_t shifts);
+    logic [CIRCULANT-1:0]   syndrome;
+    logic [2*CIRCULANT-1:0] rotated;
+    int                     weight;
+
+    weight = 0;
+    for (int i = 0; i < BLOCK_ROWS; i++) begin
+      syndrome = '0;
+      for (int j = 0; j < BLOCK_COLUMNS; j++) begin
+        rotated = {signs[j], signs[j]} << shifts[i][j];
+        syndrome ^= rotated[2*CIRCULANT-1:CIRCULANT];
+      end
+      weight += $countones(syndrome);
+    end
+    return weight;
+  endfunction
+
+  // Weight of every frame packet, under the table in force and under the default table. A short payload is padded
+  // with zeros and a long one cut at 1,296 beats, as the decoder loads them.
+  function automatic void channel_weights();
+    shift_table_t  table_in_force;
+    shift_table_t  default_table;
+    column_signs_t signs;
+    bit            header;
+    logic [3:0]    kind;
+    int            payload;
+    logic [7:0]    address;
+    logic [15:0]   value;
+
+    for (int i = 0; i < BLOCK_ROWS; i++) begin
+      for (int j = 0; j < BLOCK_COLUMNS; j++) default_table[i][j] = default_shift(i, j);
+    end
+    table_in_force = default_table;
+    header = 1'b1;
+    kind = 4'h0;
+    payload = 0;
+    foreach (in_beats[n]) begin
+      if (header) begin
+        kind = in_beats[n][47:44];
+        payload = 0;
+        foreach (signs[j]) signs[j] = '0;
+      end else if (kind == 4'h1) begin
+        if (payload < FRAME_BEATS) begin
+          for (int l = 0; l < 16; l++) begin
+            signs[payload / COLUMN_BEATS][16 * (payload % COLUMN_BEATS) + l] = in_beats[n][3 * l + 2];
+          end
+        end
+        payload++;
+      end else if (kind == 4'h2) begin
+        address = in_beats[n][47:40];
+        value = in_beats[n][15:0];
+        if (address < BLOCK_ROWS * BLOCK_COLUMNS) begin
+          table_in_force[address / BLOCK_COLUMNS][address % BLOCK_COLUMNS] =
+            36 * int'(value[9:6]) + (value[5:0] > 6'd35 ? 35 : int'(value[5:0]));
+        end
+      end
+      if (in_beats[n][48] && kind == 4'h1) begin
+        frame_weight.push_back(syndrome_weight(signs, table_in_force));
+        default_weight.push_back(syndrome_weight(signs, default_table));
+      end
+      header = in_beats[n][48];
+    end
+  endfunction
+
+  // Expected weights against the channel signs, and the frames that a new table gives another weight
+  task automatic check_case_weights();
+    int frames;
+    int matched;
+    int changed;
+    int expected_weight;
+
+    frames = expected.size() / FRAME_OUT_BEATS;
+    if (frame_weight.size() != frames) begin
+      error($sformatf("%0d frame packets in input.hex, %0d frames in expected.hex", frame_weight.size(), frames));
+      return;
+    end
+    matched = 0;
+    changed = 0;
+    for (int f = 0; f < frames; f++) begin
+      expected_weight = int'(expected[f * FRAME_OUT_BEATS + DATA_BEATS][43:32]);
+      if (expected_weight != frame_weight[f]) begin
+        error($sformatf("expected.hex gives frame %0d weight %0d, its channel signs %0d", f, expected_weight,
+                        frame_weight[f]));
+      end else begin
+        matched++;
+      end
+      if (frame_weight[f] != default_weight[f]) changed++;
+    end
+    $display("%0d of %0d frame weights in expected.hex match the channel signs, %0d differ under the default table",
+             matched, frames, changed);
+
+    // A table write must be seen in the weight
+    if (case_name == "config" && changed == 0) begin
+      error("no frame of the configuration case has another weight than under the default table");
+    end
+  endtask
+
+  // One-pass frames of distinct nonzero weights, so that a weight sent with the wrong status shows
+  task automatic check_queue_case();
+    logic [63:0] status;
+    int          weights[$];
+
+    if (expected.size() / FRAME_OUT_BEATS < QUEUE_FRAMES) begin
+      abort($sformatf("case %s has fewer than %0d frames", case_name, QUEUE_FRAMES));
+      return;
+    end
+    for (int f = 0; f < QUEUE_FRAMES; f++) begin
+      status = expected[f * FRAME_OUT_BEATS + DATA_BEATS][63:0];
+      if (status[21:16] != 6'd1 || !status[22] || status[43:32] == 12'd0) begin
+        abort($sformatf("case %s frame %0d is not a one-pass frame of nonzero weight: %s", case_name, f,
+                        status_text(status)));
+        return;
+      end
+      foreach (weights[w]) begin
+        if (weights[w] == int'(status[43:32])) begin
+          abort($sformatf("case %s frames %0d and %0d have the same weight", case_name, w, f));
+          return;
+        end
+      end
+      weights.push_back(int'(status[43:32]));
+    end
+  endtask
+
   // Clock
   initial begin
     void'($value$plusargs("period_ns=%f", period_ns));
@@ -209,14 +361,18 @@
 
     if (index >= expected.size()) begin
       error($sformatf("extra output beat %0d: %h", index, beat));
-    end else if (beat !== expected[index]) begin
-      if (expected[index][64]) begin
+    end else if (expected[index][64]) begin
+      weights_checked++;
+      if (beat[43:32] !== expected[index][43:32]) begin
+        error($sformatf("frame %0d weight %0d, expected %0d", frame, beat[43:32], expected[index][43:32]));
+      end
+      if ({beat[64:44], beat[31:0]} !== {expected[index][64:44], expected[index][31:0]}) begin
         error($sformatf("frame %0d status %h, expected %h\n  got      %s\n  expected %s", frame, beat[63:0],
                         expected[index][63:0], status_text(beat[63:0]), status_text(expected[index][63:0])));
-      end else begin
-        error($sformatf("frame %0d data beat %0d: %h, expected %h (%0d bits differ)", frame, beat_in_frame,
-                        beat, expected[index], $countones(beat ^ expected[index])));
       end
+    end else if (beat !== expected[index]) begin
+      error($sformatf("frame %0d data beat %0d: %h, expected %h (%0d bits differ)", frame, beat_in_frame, beat,
+                      expected[index], $countones(beat ^ expected[index])));
     end
 
     // Nothing decodes beside this frame's output if the next frame header is not in by its first beat, since loading
@@ -287,6 +443,7 @@
       payload_beats = 0;
       write_hold_left = 0;
       frame_headers = 0;
+      frame_payloads = 0;
       output_waited = 1'b0;
       planner_wait = 1'b0;
       status_cycle.delete();
@@ -365,6 +522,7 @@
           if (frame_packet) frame_headers++;
         end else if (frame_packet) begin
           payload_beats++;
+          if (payload_beats == 1) frame_payloads++;
           if (payload_beats % GROUP_BEATS == 0 && payload_beats <= FRAME_BEATS) begin
             write_hold_left = WRITE_HOLD_CYCLES;
           end
@@ -442,11 +600,57 @@
     endcase
   endfunction
 
+  // Output ready of the weight queue test: low from before frame 0's status beat until frame 2 has ended
+  task automatic queue_ready();
+    if (!hold_done && out_count >= QUEUE_HOLD_BEAT) begin
+      hold_done = 1'b1;
+      queue_hold = 1'b1;
+      queue_hold_start = cycle;
+      $display("cycle %0d: out_ready low before the status beat of frame 0, with its field read", cycle);
+      if (frame_payloads >= QUEUE_FRAMES) begin
+        error($sformatf("frame %0d payload taken before out_ready fell", QUEUE_FRAMES - 1));
+      end
+    end
+    if (!queue_hold) begin
+      out_ready = 1'b1;
+      return;
+    end
+
+    // Frame 3's first payload beat needs frame 1's slot free and frame 2's first column read. Frame 2 starts only
+    // once the output has queued frame 1's status behind frame 0's.
+    if (!queue_hazard) begin
+      if (frame_payloads >= QUEUE_FRAMES) begin
+        queue_hazard = 1'b1;
+        hold_left = QUEUE_TAIL_CYCLES;
+        $display("cycle %0d: frame %0d payload taken with out_ready low, so frame %0d decodes while %s", cycle,
+                 QUEUE_FRAMES - 1, QUEUE_FRAMES - 2, "the statuses of frames 0 and 1 wait");
+      end else if (cycle - queue_hold_start > QUEUE_HOLD_LIMIT) begin
+        error($sformatf("frame %0d payload not taken within %0d cycles of out_ready low", QUEUE_FRAMES - 1,
+                        QUEUE_HOLD_LIMIT));
+        queue_hold = 1'b0;
+      end
+      out_ready = !queue_hold;
+      return;
+    end
+
+    // Hold on for two iterations, so that frame 2's single pass ends with out_ready low
+    if (hold_left > 0) begin
+      hold_left--;
+      out_ready = 1'b0;
+      return;
+    end
+    queue_hold = 1'b0;
+    out_ready = 1'b1;
+    $display("cycle %0d: out_ready released after %0d cycles low, frame %0d ended meanwhile", cycle,
+             cycle - queue_hold_start, QUEUE_FRAMES - 2);
+  endtask
+
   initial begin
     forever begin
       @(negedge clk);
       #(period_ns / 4.0);
-      out_ready = next_ready();
+      if (ready_mode == READY_QUEUE) queue_ready();
+      else out_ready = next_ready();
     end
   end
 
@@ -646,7 +850,8 @@
     void'($value$plusargs("seed=%d", seed));
 
     case (test_name)
-      "workload", "minsum", "limits", "config", "zeros", "length", "backpressure", "reset", "stalls": begin
+      "workload", "minsum", "limits", "config", "zeros", "length", "backpressure", "reset", "stalls",
+      "weight_queue": begin
         case_name = test_name;
       end
       default: begin
@@ -655,6 +860,7 @@
       end
     endcase
     if (test_name == "backpressure") ready_mode = READY_HOLD;
+    if (test_name == "weight_queue") ready_mode = READY_QUEUE;
     if (test_name == "stalls") begin
       void'($urandom(seed));
       input_gaps = 1'b1;
@@ -675,6 +881,9 @@
     end
     $display("test %s, case %s: %0d input beats, %0d frames expected, clock %0.3f ns", test_name, case_name,
              in_beats.size(), expected.size() / FRAME_OUT_BEATS, period_ns);
+    channel_weights();
+    check_case_weights();
+    if (test_name == "weight_queue") check_queue_case();
 
     if (test_name == "reset") begin
       run_reset_test();
@@ -685,8 +894,11 @@
       wait_output(expected.size());
     end
     if (test_name == "workload") report_figures();
+    if (test_name == "weight_queue" && !queue_hazard) begin
+      error("out_ready was not held low while two frame statuses waited and the next frame decoded");
+    end
 
-    $display("cycle %0d: %0d output beats checked", cycle, out_count);
+    $display("cycle %0d: %0d output beats checked, %0d frame weights among them", cycle, out_count, weights_checked);
     if (errors > 0) begin
       $display("BENCH FAIL %0d errors", errors);
     end else begin
