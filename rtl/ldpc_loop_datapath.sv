// Loop datapath

module ldpc_loop_datapath
  import ldpc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            frame_start,
  input  loop_ctrl_t                      ctrl_r0,
  input  logic [11:0]                     thresholds,
  input  logic [ROWS-1:0][WORD_BITS-1:0]  rf_rdata,
  input  logic [SIGN_BITS-1:0]            sign_rdata,
  input  logic [LLR_WORD_BITS-1:0]        llr_rdata,
  input  logic [ROWS-1:0][LANES-1:0]      preload_rdata,
  output loop_ctrl_t                      ctrl_r8,
  output logic [ROWS-1:0][WORD_BITS-1:0]  rf_wdata,
  output logic [SIGN_BITS-1:0]            sign_wdata,
  output logic                            flip_valid,
  output logic [4:0]                      flip_count,
  output logic                            syndrome_valid,
  output logic                            syndrome_any,
  output logic [11:0]                     syndrome_weight
);

  // Delay the control, indexed by the edge that loads it
  loop_ctrl_t [8:0] ctrl_stage;

  always_ff @(posedge clk) begin
    ctrl_stage <= {ctrl_stage[7:0], ctrl_r0};
    if (!rst_n) begin
      for (int s = 0; s < 9; s++) begin
        ctrl_stage[s].valid <= 1'b0;
      end
    end
  end

  assign ctrl_r8 = ctrl_stage[8];

  // Capture read data beside the macros (R1)
  logic [ROWS-1:0][WORD_BITS-1:0] rf_r1;
  logic [SIGN_BITS-1:0]           sign_r1;
  logic [LLR_WORD_BITS-1:0]       llr_r1;
  logic [ROWS-1:0][LANES-1:0]     preload_r1;

  always_ff @(posedge clk) begin
    rf_r1 <= rf_rdata;
    sign_r1 <= sign_rdata;
    llr_r1 <= llr_rdata;
    preload_r1 <= preload_rdata;
  end

  // Rotate check states to the lanes (R2)
  logic                           preload_select;
  check_t [ROWS-1:0][LANES-1:0]   state_r2;
  logic [SIGN_BITS-1:0]           sign_r2;
  logic [LLR_WORD_BITS-1:0]       llr_r2;

  // Take the syndrome bits of column 0 of the first pass from the preload
  assign preload_select = ctrl_stage[1].first_pass && ctrl_stage[1].first_column && !ctrl_stage[1].minsum;

  for (genvar i = 0; i < ROWS; i++) begin : g_row
    check_t [LANES-1:0] slot;
    check_t [LANES-1:0] rotated;

    always_comb begin
      for (int t = 0; t < LANES; t++) begin
        slot[t] = rf_r1[i][CHECK_BITS * t +: CHECK_BITS];
        if (preload_select) begin
          slot[t].syndrome = preload_r1[i][t];
        end
      end
    end

    ldpc_rotator #(
      .WIDTH(CHECK_BITS),
      .REVERSE(1'b0)
    ) u_rotator (
      .rotation(ctrl_stage[1].rotation[i]),
      .data_in(slot),
      .data_out(rotated)
    );

    always_ff @(posedge clk) begin
      state_r2[i] <= rotated;
    end
  end

  always_ff @(posedge clk) begin
    sign_r2 <= sign_r1;
    llr_r2 <= llr_r1;
  end

  // Count the unsatisfied checks of the channel read in two stages: four
  // 16-bit counts, then their sum into the frame's accumulator
  logic [ROWS-1:0][4:0] weight_count;
  logic                 weight_count_valid;
  logic [6:0]           weight_sum;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ROWS; i++) begin
      weight_count[i] <= 5'($countones(preload_r1[i]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_count_valid <= 1'b0;
    end else begin
      weight_count_valid <= ctrl_stage[1].valid && preload_select;
    end
  end

  always_comb begin
    weight_sum = '0;
    for (int i = 0; i < ROWS; i++) begin
      weight_sum = weight_sum + 7'(weight_count[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      syndrome_weight <= weight_count_valid ? 12'(weight_sum) : 12'd0;
    end else if (weight_count_valid) begin
      syndrome_weight <= syndrome_weight + 12'(weight_sum);
    end
  end

  // Carry the field that the pass leaves alone
  logic [LANES-1:0] other_field_r3;
  logic [LANES-1:0] other_field_r4;

  always_ff @(posedge clk) begin
    other_field_r3 <= ctrl_stage[2].field ? sign_r2[LANES-1:0] : sign_r2[2 * LANES-1:LANES];
    other_field_r4 <= other_field_r3;
  end

  // Process nodes and update checks (R3 to R5)
  logic [LANES-1:0]               flip_r3;
  logic [LANES-1:0]               decision_r4;
  logic [LANES-1:0][ROWS-1:0]     sign_new_r4;
  check_t [LANES-1:0][ROWS-1:0]   state_next;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    check_t [ROWS-1:0]      lane_state;
    check_t [ROWS-1:0]      check_state_r4;
    logic [ROWS-1:0]        match_r4;
    logic [ROWS-1:0]        sign_old_r4;
    logic [ROWS-1:0][1:0]   magnitude_new_r4;
    logic [1:0]             magnitude_r4;
    logic                   flip_r4;

    for (genvar i = 0; i < ROWS; i++) begin : g_gather
      assign lane_state[i] = state_r2[i][l];
    end

    ldpc_node_processor u_node (
      .clk(clk),
      .thresholds(thresholds),
      .minsum(ctrl_stage[2].minsum),
      .first_pass(ctrl_stage[2].first_pass),
      .first_column(ctrl_stage[2].first_column),
      .seeded(ctrl_stage[2].seeded),
      .column(ctrl_stage[2].column),
      .check_state(lane_state),
      .edge_sign(sign_r2[ROWS * l +: ROWS]),
      .field_decision(sign_r2[LANES * ctrl_stage[2].field + l]),
      .llr(llr_r2[LLR_BITS * l +: LLR_BITS]),
      .flip_r3(flip_r3[l]),
      .check_state_r4(check_state_r4),
      .match_r4(match_r4),
      .sign_old_r4(sign_old_r4),
      .sign_new_r4(sign_new_r4[l]),
      .magnitude_new_r4(magnitude_new_r4),
      .magnitude_r4(magnitude_r4),
      .flip_r4(flip_r4),
      .decision_r4(decision_r4[l])
    );

    for (genvar i = 0; i < ROWS; i++) begin : g_edge
      ldpc_check_update u_update (
        .minsum(ctrl_stage[4].minsum),
        .first_column(ctrl_stage[4].first_column),
        .seeded(ctrl_stage[4].seeded),
        .column(ctrl_stage[4].column),
        .state(check_state_r4[i]),
        .match(match_r4[i]),
        .magnitude(magnitude_r4),
        .decision(decision_r4[l]),
        .flip(flip_r4),
        .sign_old(sign_old_r4[i]),
        .sign_new(sign_new_r4[l][i]),
        .magnitude_new(magnitude_new_r4[i]),
        .state_next(state_next[l][i])
      );
    end
  end

  // Count flips of the 16 lanes
  // The node processors register each flip at R3, so the count can leave from an R4 register.
  logic [4:0] flip_sum;

  always_comb begin
    flip_sum = '0;
    for (int l = 0; l < LANES; l++) begin
      flip_sum = flip_sum + 5'(flip_r3[l]);
    end
  end

  always_ff @(posedge clk) begin
    flip_count <= flip_sum;
  end

  assign flip_valid = ctrl_stage[4].valid && !ctrl_stage[4].minsum;

  // Register new check states, sign word and syndrome (R5)
  check_t [ROWS-1:0][LANES-1:0] state_r5;
  logic [SIGN_BITS-1:0]         sign_next;
  logic [SIGN_BITS-1:0]         sign_r5;
  logic                         syndrome_next;

  // Reduce the syndrome ahead of R5 so that it leaves from a register
  always_comb begin
    syndrome_next = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < ROWS; i++) begin
        syndrome_next = syndrome_next | state_next[l][i].syndrome;
      end
    end
  end

  // Flipping and decision passes write the decisions into the frame's field
  always_comb begin
    if (!ctrl_stage[4].minsum || ctrl_stage[4].write_decisions) begin
      sign_next = '0;
      if (ctrl_stage[4].field) begin
        sign_next[2 * LANES-1:0] = {decision_r4, other_field_r4};
      end else begin
        sign_next[2 * LANES-1:0] = {other_field_r4, decision_r4};
      end
    end else begin
      sign_next = sign_new_r4;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < ROWS; i++) begin
        state_r5[i][l] <= state_next[l][i];
      end
    end
    sign_r5 <= sign_next;
    syndrome_any <= syndrome_next;
  end

  assign syndrome_valid = ctrl_stage[5].valid && ctrl_stage[5].last_column;

  // Rotate back to slot order (R6)
  logic [ROWS-1:0][WORD_BITS-1:0] word_r6;
  logic [SIGN_BITS-1:0]           sign_r6;

  for (genvar i = 0; i < ROWS; i++) begin : g_write_row
    logic [LANES-1:0][CHECK_BITS-1:0] restored;

    ldpc_rotator #(
      .WIDTH(CHECK_BITS),
      .REVERSE(1'b1)
    ) u_rotator (
      .rotation(ctrl_stage[5].rotation[i]),
      .data_in(state_r5[i]),
      .data_out(restored)
    );

    always_ff @(posedge clk) begin
      word_r6[i] <= restored;
    end
  end

  always_ff @(posedge clk) begin
    sign_r6 <= sign_r5;
  end

  // Stage the writes toward the macros (R7, R8)
  logic [ROWS-1:0][WORD_BITS-1:0] word_r7;
  logic [ROWS-1:0][WORD_BITS-1:0] word_r8;
  logic [SIGN_BITS-1:0]           sign_r7;
  logic [SIGN_BITS-1:0]           sign_r8;

  always_ff @(posedge clk) begin
    word_r7 <= word_r6;
    word_r8 <= word_r7;
    sign_r7 <= sign_r6;
    sign_r8 <= sign_r7;
  end

  assign rf_wdata = word_r8;
  assign sign_wdata = sign_r8;

  // Check pass kinds
  assert property (@(posedge clk) disable iff (!rst_n) !(ctrl_stage[2].valid && ctrl_stage[2].seeded) || ctrl_stage[2].minsum);
  assert property (@(posedge clk) disable iff (!rst_n) !(ctrl_stage[2].valid && ctrl_stage[2].first_pass) || !ctrl_stage[2].minsum);

endmodule
