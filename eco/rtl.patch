diff -ru a/rtl/ldpc_decoder.sv b/rtl/ldpc_decoder.sv
--- a/rtl/ldpc_decoder.sv
+++ b/rtl/ldpc_decoder.sv
@@ -71,11 +71,13 @@
   logic [4:0]                        flip_count;
   logic                              syndrome_valid;
   logic                              syndrome_any;
+  logic [11:0]                       syndrome_weight;
 
   // Output side
   logic                              status_valid;
   logic                              status_ready;
   frame_status_t                     status;
+  logic [11:0]                       status_weight;
   logic                              read_request;
   logic                              read_bank;
   logic [1:0]                        read_part;
@@ -150,9 +152,11 @@
     .flip_count,
     .syndrome_valid,
     .syndrome_any,
+    .syndrome_weight,
     .status_valid,
     .status_ready,
     .status,
+    .status_weight,
     .field_release,
     .field_release_index
   );
@@ -160,6 +164,7 @@
   ldpc_loop_datapath u_datapath (
     .clk,
     .rst_n(reset_n),
+    .frame_start,
     .ctrl_r0,
     .thresholds,
     .rf_rdata,
@@ -172,7 +177,8 @@
     .flip_valid,
     .flip_count,
     .syndrome_valid,
-    .syndrome_any
+    .syndrome_any,
+    .syndrome_weight
   );
 
   ldpc_output u_output (
@@ -182,6 +188,7 @@
     .status_valid,
     .status_ready,
     .status,
+    .status_weight,
     .read_request,
     .read_bank,
     .read_part,
@@ -346,6 +353,6 @@
 
   // A status waits unchanged until the output takes it
   status_held: assert property (@(posedge clk) disable iff (!reset_n)
-    !$past(status_valid && !status_ready) || (status_valid && status == $past(status)));
+    !$past(status_valid && !status_ready) || (status_valid && status == $past(status) && status_weight == $past(status_weight)));
 
 endmodule
diff -ru a/rtl/ldpc_loop_datapath.sv b/rtl/ldpc_loop_datapath.sv
--- a/rtl/ldpc_loop_datapath.sv
+++ b/rtl/ldpc_loop_datapath.sv
@@ -5,6 +5,7 @@
 (
   input  logic                            clk,
   input  logic                            rst_n,
+  input  logic                            frame_start,
   input  loop_ctrl_t                      ctrl_r0,
   input  logic [11:0]                     thresholds,
   input  logic [ROWS-1:0][WORD_BITS-1:0]  rf_rdata,
@@ -17,7 +18,8 @@
   output logic                            flip_valid,
   output logic [4:0]                      flip_count,
   output logic                            syndrome_valid,
-  output logic                            syndrome_any
+  output logic                            syndrome_any,
+  output logic [11:0]                     syndrome_weight
 );
 
   // Delay the control, indexed by the edge that loads it
@@ -88,6 +90,41 @@
     llr_r2 <= llr_r1;
   end
 
+  // Count the unsatisfied checks of the channel read in two stages: four
+  // 16-bit counts, then their sum into the frame's accumulator
+  logic [ROWS-1:0][4:0] weight_count;
+  logic                 weight_count_valid;
+  logic [6:0]           weight_sum;
+
+  always_ff @(posedge clk) begin
+    for (int i = 0; i < ROWS; i++) begin
+      weight_count[i] <= 5'($countones(preload_r1[i]));
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      weight_count_valid <= 1'b0;
+    end else begin
+      weight_count_valid <= ctrl_stage[1].valid && preload_select;
+    end
+  end
+
+  always_comb begin
+    weight_sum = '0;
+    for (int i = 0; i < ROWS; i++) begin
+      weight_sum = weight_sum + 7'(weight_count[i]);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (frame_start) begin
+      syndrome_weight <= weight_count_valid ? 12'(weight_sum) : 12'd0;
+    end else if (weight_count_valid) begin
+      syndrome_weight <= syndrome_weight + 12'(weight_sum);
+    end
+  end
+
   // Carry the field that the pass leaves alone
   logic [LANES-1:0] other_field_r3;
   logic [LANES-1:0] other_field_r4;
diff -ru a/rtl/ldpc_mode_controller.sv b/rtl/ldpc_mode_controller.sv
--- a/rtl/ldpc_mode_controller.sv
+++ b/rtl/ldpc_mode_controller.sv
@@ -18,6 +18,7 @@
   input  logic        pass_end,
   input  logic        syndrome_any,
   input  logic [14:0] flip_total,
+  input  logic [11:0] syndrome_weight,
 
   // Kind of the pass to run next
   output logic        minsum,
@@ -26,7 +27,8 @@
 
   // Frame result
   output logic        frame_done,
-  output frame_status_t status
+  output frame_status_t status,
+  output logic [11:0] status_weight
 );
 
   logic        decision_pass;
@@ -56,6 +58,13 @@
     later_pass <= pass_number != 6'd1;
   end
 
+  // Take the weight at each pass end; the count is complete long before
+  always_ff @(posedge clk) begin
+    if (pass_end) begin
+      status_weight <= syndrome_weight;
+    end
+  end
+
   // Step through the passes of a frame
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ru a/rtl/ldpc_output.sv b/rtl/ldpc_output.sv
--- a/rtl/ldpc_output.sv
+++ b/rtl/ldpc_output.sv
@@ -10,6 +10,7 @@
   input  logic          status_valid,
   output logic          status_ready,
   input  frame_status_t status,
+  input  logic [11:0]   status_weight,
 
   output logic          read_request,
   output logic          read_bank,
@@ -67,9 +68,12 @@
   logic skid_last;
   logic [63:0] skid_data;
 
-  // Status queue
+  // Status queue. The weight has an array of its own beside the release's
+  // fields, so that their registers keep their names and bits.
   frame_status_t [1:0] queue;
+  logic [1:0][11:0] queue_weight;
   frame_status_t head;
+  logic [11:0] head_weight;
   logic [1:0] queue_count;
   logic status_push;
   logic status_pop;
@@ -78,6 +82,7 @@
   assign status_push = status_valid && status_ready;
   assign status_pop = state == STATE_STATUS && beat_push;
   assign head = queue[0];
+  assign head_weight = queue_weight[0];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -92,11 +97,14 @@
   always_ff @(posedge clk) begin
     if (status_push && (queue_count == 2'd0 || status_pop)) begin
       queue[0] <= status;
+      queue_weight[0] <= status_weight;
     end else if (status_pop) begin
       queue[0] <= queue[1];
+      queue_weight[0] <= queue_weight[1];
     end
     if (status_push && queue_count == 2'd1 && !status_pop) begin
       queue[1] <= status;
+      queue_weight[1] <= status_weight;
     end
   end
 
@@ -239,7 +247,7 @@
   end
 
   // Beat select
-  assign status_word = {33'd0, head.length_error, head.switch_pass, head.switched, head.passed, head.passes, head.tag};
+  assign status_word = {20'd0, head_weight, 1'b0, head.length_error, head.switch_pass, head.switched, head.passed, head.passes, head.tag};
   assign beat_push = (state == STATE_SEND || state == STATE_STATUS) && !skid_valid;
   assign beat_last = state == STATE_STATUS;
   assign beat_data = beat_last ? status_word : column_beats[beat];
diff -ru a/rtl/ldpc_sequencer.sv b/rtl/ldpc_sequencer.sv
--- a/rtl/ldpc_sequencer.sv
+++ b/rtl/ldpc_sequencer.sv
@@ -32,11 +32,13 @@
   input  logic [4:0]                        flip_count,
   input  logic                              syndrome_valid,
   input  logic                              syndrome_any,
+  input  logic [11:0]                       syndrome_weight,
 
   // Status and fields toward the output
   output logic                              status_valid,
   input  logic                              status_ready,
   output frame_status_t                     status,
+  output logic [11:0]                       status_weight,
   input  logic                              field_release,
   input  logic                              field_release_index
 );
@@ -393,11 +395,13 @@
     .pass_end,
     .syndrome_any(syndrome_seen),
     .flip_total,
+    .syndrome_weight,
     .minsum(next_minsum),
     .seeded(next_seeded),
     .write_decisions(next_write_decisions),
     .frame_done,
-    .status
+    .status,
+    .status_weight
   );
 
   // Track frames, fields and the status hand-off
