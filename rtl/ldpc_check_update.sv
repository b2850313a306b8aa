// Check update

module ldpc_check_update
  import ldpc_pkg::*;
(
  input  logic       minsum,
  input  logic       first_column,
  input  logic       seeded,
  input  logic [5:0] column,
  input  check_t     state,
  input  logic       match,
  input  logic [1:0] magnitude,
  input  logic       decision,
  input  logic       flip,
  input  logic       sign_old,
  input  logic       sign_new,
  input  logic [1:0] magnitude_new,
  output check_t     state_next
);

  logic       parity_in;
  logic [1:0] value;
  logic       replace;
  logic       below_min1;
  logic       below_min2;

  assign parity_in = (seeded && first_column) ? state.syndrome : state.parity;
  assign value = minsum ? magnitude_new : magnitude;
  assign replace = minsum && match;
  assign below_min1 = value < state.min1;
  assign below_min2 = value < state.min2;

  always_comb begin
    state_next = state;

    // Insert the new magnitude
    if (replace) begin
      state_next.min1 = below_min2 ? value : state.min2;
      state_next.min2 = below_min2 ? state.min2 : value;
      state_next.index = column;
    end else if (below_min1) begin
      state_next.min2 = state.min1;
      state_next.min1 = value;
      state_next.index = column;
    end else if (below_min2) begin
      state_next.min2 = value;
    end

    // Update parity and syndrome
    if (minsum) begin
      state_next.parity = parity_in ^ sign_old ^ sign_new;
      state_next.syndrome = first_column ? decision : state.syndrome ^ decision;
    end else begin
      state_next.parity = state.parity ^ decision;
      state_next.syndrome = state.syndrome ^ flip;
    end

    // Restart the accumulation at column 0 of a flipping pass
    if (!minsum && first_column) begin
      state_next.min1 = magnitude;
      state_next.min2 = 2'd3;
      state_next.index = '0;
      state_next.parity = decision;
    end
  end

endmodule
