// Node processor

module ldpc_node_processor
  import ldpc_pkg::*;
(
  input  logic                      clk,
  input  logic [11:0]               thresholds,

  // Stage R2
  input  logic                      minsum,
  input  logic                      first_pass,
  input  logic                      first_column,
  input  logic                      seeded,
  input  logic [5:0]                column,
  input  check_t [ROWS-1:0]         check_state,
  input  logic [ROWS-1:0]           edge_sign,
  input  logic                      field_decision,
  input  logic [LLR_BITS-1:0]       llr,

  // Stage R3
  output logic                      flip_r3,

  // Stage R4
  output check_t [ROWS-1:0]         check_state_r4,
  output logic [ROWS-1:0]           match_r4,
  output logic [ROWS-1:0]           sign_old_r4,
  output logic [ROWS-1:0]           sign_new_r4,
  output logic [ROWS-1:0][1:0]      magnitude_new_r4,
  output logic [1:0]                magnitude_r4,
  output logic                      flip_r4,
  output logic                      decision_r4
);

  function automatic logic [4:0] widen(input logic [2:0] value);
    widen = {{2{value[2]}}, value};
  endfunction

  function automatic logic [2:0] signed_value(input logic negative, input logic [1:0] magnitude);
    signed_value = negative ? 3'(-{1'b0, magnitude}) : {1'b0, magnitude};
  endfunction

  // Count unsatisfied checks and test the threshold
  logic [2:0] unsatisfied;
  logic [2:0] threshold;
  logic       decision_old;
  logic       flip;

  always_comb begin
    unsatisfied = '0;
    for (int i = 0; i < ROWS; i++) begin
      unsatisfied = unsatisfied + 3'(check_state[i].syndrome);
    end
  end

  assign threshold = thresholds[3 * llr[1:0] +: 3];
  assign decision_old = first_pass ? llr[2] : field_decision;
  assign flip = !minsum && (unsatisfied >= threshold);

  // Form check-to-variable messages
  logic [ROWS-1:0]      match;
  logic [ROWS-1:0]      sign_old;
  logic [ROWS-1:0][2:0] message;

  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      logic [1:0] selected;
      logic [1:0] reduced;
      logic       parity_in;

      match[i] = check_state[i].index == column;
      selected = match[i] ? check_state[i].min2 : check_state[i].min1;
      reduced = (selected > 2'(MINSUM_OFFSET)) ? selected - 2'(MINSUM_OFFSET) : 2'd0;

      // Seeded passes start from the decisions and the previous syndrome
      sign_old[i] = seeded ? field_decision : edge_sign[i];
      parity_in = (seeded && first_column) ? check_state[i].syndrome : check_state[i].parity;
      message[i] = signed_value(parity_in ^ sign_old[i], reduced);
    end
  end

  // Register stage R3
  check_t [ROWS-1:0]    check_state_r3;
  logic [ROWS-1:0]      match_r3;
  logic [ROWS-1:0]      sign_old_r3;
  logic [ROWS-1:0][2:0] message_r3;
  logic [2:0]           llr_r3;
  logic                 llr_sign_r3;
  logic [1:0]           magnitude_r3;
  logic                 flip_decision_r3;
  logic                 minsum_r3;

  always_ff @(posedge clk) begin
    check_state_r3 <= check_state;
    match_r3 <= match;
    sign_old_r3 <= sign_old;
    message_r3 <= message;
    llr_r3 <= signed_value(llr[2], llr[1:0]);
    llr_sign_r3 <= llr[2];
    magnitude_r3 <= llr[1:0];
    flip_r3 <= flip;
    flip_decision_r3 <= decision_old ^ flip;
    minsum_r3 <= minsum;
  end

  // Sum channel value and messages
  logic [4:0]           total;
  logic [ROWS-1:0]      sign_new;
  logic [ROWS-1:0][1:0] magnitude_new;

  always_comb begin
    total = widen(llr_r3);
    for (int i = 0; i < ROWS; i++) begin
      total = total + widen(message_r3[i]);
    end
  end

  // Saturate variable-to-check messages to -3 .. 3
  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      logic [4:0] extrinsic;
      logic [4:0] absolute;

      extrinsic = total - widen(message_r3[i]);
      absolute = extrinsic[4] ? -extrinsic : extrinsic;
      sign_new[i] = extrinsic[4];
      magnitude_new[i] = (absolute > 5'd3) ? 2'd3 : absolute[1:0];
    end
  end

  // A sum of 0 decides the LLR's sign bit, so that a zero sum keeps the
  // channel's hard decision (a sign-1, magnitude-0 LLR decides 1)
  logic decision_minsum;

  assign decision_minsum = (total == 5'd0) ? llr_sign_r3 : total[4];

  // Register stage R4
  always_ff @(posedge clk) begin
    check_state_r4 <= check_state_r3;
    match_r4 <= match_r3;
    sign_old_r4 <= sign_old_r3;
    sign_new_r4 <= sign_new;
    magnitude_new_r4 <= magnitude_new;
    magnitude_r4 <= magnitude_r3;
    flip_r4 <= flip_r3;
    decision_r4 <= minsum_r3 ? decision_minsum : flip_decision_r3;
  end

endmodule
