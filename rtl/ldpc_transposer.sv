// Column corner turn

module ldpc_transposer
  import ldpc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     load,
  input  logic [LLR_WORD_BITS-1:0] load_data,

  output logic                     word_valid,
  output logic                     word_last,
  output logic [LLR_WORD_BITS-1:0] word
);

  localparam int BITS = LANES * POSITIONS;

  // Bit x of the column sits at entry x while loading and moves toward entry 36 l of its lane while writing
  logic [BITS-1:0][LLR_BITS-1:0] buffer;
  logic [5:0] count;
  logic       writing;

  // Load and write sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      writing <= 1'b0;
    end else if (writing || load) begin
      if (count == 6'(POSITIONS - 1)) begin
        count <= '0;
        writing <= !writing;
      end else begin
        count <= count + 6'd1;
      end
    end
  end

  assign word_valid = writing;
  assign word_last = writing && count == 6'(POSITIONS - 1);

  // Buffer, gated by lane because it is idle between frames
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic lane_clk;

    ldpc_clock_gate u_gate (
      .clk        (clk),
      .enable     (load || writing),
      .test_enable(scan_en),
      .gated_clk  (lane_clk)
    );

    // Load shifts the column down by one beat, write shifts each lane down by one position
    for (genvar p = 0; p < POSITIONS; p++) begin : g_position
      localparam int X = POSITIONS * l + p;

      logic [LLR_BITS-1:0] entry;
      logic [LLR_BITS-1:0] load_source;
      logic [LLR_BITS-1:0] write_source;

      if (X < BITS - LANES) begin : g_inner
        assign load_source = buffer[X + LANES];
      end else begin : g_top
        assign load_source = load_data[LLR_BITS * (X - (BITS - LANES)) +: LLR_BITS];
      end

      if (p < POSITIONS - 1) begin : g_follow
        assign write_source = buffer[X + 1];
      end else begin : g_end
        assign write_source = load_source;
      end

      always_ff @(posedge lane_clk) begin
        entry <= load ? load_source : write_source;
      end

      assign buffer[X] = entry;
    end

    assign word[LLR_BITS * l +: LLR_BITS] = buffer[POSITIONS * l];
  end

  // Checks
  load_while_idle: assert property (@(posedge clk) disable iff (!rst_n) !(load && writing));

endmodule
