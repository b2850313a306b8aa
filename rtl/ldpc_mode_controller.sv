// Pass mode controller

module ldpc_mode_controller
  import ldpc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Frame start
  input  logic        frame_start,
  input  logic [15:0] frame_tag,
  input  logic        frame_length_error,
  input  logic        frame_field,
  input  logic [5:0]  limit,
  input  logic [3:0]  window,

  // Pass results
  input  logic        pass_end,
  input  logic        syndrome_any,
  input  logic [14:0] flip_total,
  input  logic [11:0] syndrome_weight,

  // Kind of the pass to run next
  output logic        minsum,
  output logic        seeded,
  output logic        write_decisions,

  // Frame result
  output logic        frame_done,
  output frame_status_t status,
  output logic [11:0] status_weight
);

  logic        decision_pass;
  logic [5:0]  pass_number;
  logic [5:0]  limit_frame;
  logic [3:0]  window_frame;
  logic [3:0]  stall_count;
  logic [14:0] previous_flips;
  logic        at_limit;
  logic        next_at_limit;
  logic        stall_full;
  logic        not_below;
  logic        later_pass;
  logic        passed;
  logic        switched;
  logic [5:0]  switch_pass;
  logic [15:0] tag;
  logic        length_error;
  logic        field;

  // Compare ahead of the pass end
  always_ff @(posedge clk) begin
    at_limit <= pass_number == limit_frame;
    next_at_limit <= pass_number + 6'd1 == limit_frame;
    stall_full <= stall_count + 4'd1 == window_frame;
    not_below <= flip_total >= previous_flips;
    later_pass <= pass_number != 6'd1;
  end

  // Take the weight at each pass end; the count is complete long before
  always_ff @(posedge clk) begin
    if (pass_end) begin
      status_weight <= syndrome_weight;
    end
  end

  // Step through the passes of a frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      minsum <= 1'b0;
      decision_pass <= 1'b0;
      seeded <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      frame_done <= 1'b0;

      if (frame_start) begin
        minsum <= 1'b0;
        decision_pass <= 1'b0;
        seeded <= 1'b0;
        pass_number <= 6'd1;
        stall_count <= 4'd0;
        passed <= 1'b0;
        switched <= 1'b0;
        switch_pass <= 6'd0;
        limit_frame <= limit;
        window_frame <= window;
        tag <= frame_tag;
        length_error <= frame_length_error;
        field <= frame_field;
      end else if (pass_end) begin
        if (!minsum) begin
          // Flipping pass
          previous_flips <= flip_total;
          if (!syndrome_any) begin
            passed <= 1'b1;
            frame_done <= 1'b1;
          end else if (at_limit) begin
            frame_done <= 1'b1;
          end else if (later_pass && not_below && stall_full) begin
            minsum <= 1'b1;
            seeded <= 1'b1;
            decision_pass <= next_at_limit;
            switched <= 1'b1;
            switch_pass <= pass_number + 6'd1;
            pass_number <= pass_number + 6'd1;
          end else begin
            if (later_pass) begin
              stall_count <= not_below ? stall_count + 4'd1 : 4'd0;
            end
            pass_number <= pass_number + 6'd1;
          end
        end else if (!decision_pass) begin
          // Min-sum pass
          seeded <= 1'b0;
          decision_pass <= !syndrome_any || next_at_limit;
          pass_number <= pass_number + 6'd1;
        end else begin
          // Decision pass
          if (!syndrome_any) begin
            passed <= 1'b1;
            frame_done <= 1'b1;
          end else if (at_limit) begin
            frame_done <= 1'b1;
          end else begin
            seeded <= 1'b1;
            decision_pass <= next_at_limit;
            pass_number <= pass_number + 6'd1;
          end
        end
      end
    end
  end

  assign write_decisions = !minsum || decision_pass;

  assign status.tag = tag;
  assign status.passes = pass_number;
  assign status.passed = passed;
  assign status.switched = switched;
  assign status.switch_pass = switch_pass;
  assign status.length_error = length_error;
  assign status.field = field;

endmodule
