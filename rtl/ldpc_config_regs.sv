// Configuration registers

module ldpc_config_regs
  import ldpc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        write,
  input  logic [7:0]                  address,
  input  logic [15:0]                 value,

  output logic [ROWS-1:0][COLUMNS-1:0][9:0] shifts,
  output logic [5:0]                  limit,
  output logic [11:0]                 thresholds,
  output logic [3:0]                  window
);

  logic [9:0]  shift_value;
  logic [5:0]  limit_value;
  logic [11:0] threshold_value;
  logic [3:0]  window_value;

  // Clamp the written value
  always_comb begin
    shift_value = {value[9:6], (value[5:0] >= 6'd36) ? 6'd35 : value[5:0]};
    limit_value = (value[5:0] == 6'd0) ? 6'd1 : value[5:0];
    for (int m = 0; m < 4; m++) begin
      threshold_value[3*m +: 3] = (value[3*m +: 3] == 3'd0) ? 3'd1 : value[3*m +: 3];
    end
    window_value = (value[3:0] == 4'd0) ? 4'd1 : value[3:0];
  end

  // Shift table, one gated entry per circulant because the table changes only between frames
  for (genvar i = 0; i < ROWS; i++) begin : g_row
    for (genvar j = 0; j < COLUMNS; j++) begin : g_column
      localparam logic [9:0] DEFAULT_SHIFT = default_shift(i, j);
      localparam logic [7:0] ADDRESS = 8'(COLUMNS * i + j);

      logic       enable;
      logic       entry_clk;
      logic [9:0] entry;

      assign enable = !rst_n || (write && address == ADDRESS);

      ldpc_clock_gate u_gate (
        .clk        (clk),
        .enable     (enable),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (!rst_n) begin
          entry <= DEFAULT_SHIFT;
        end else begin
          entry <= shift_value;
        end
      end

      assign shifts[i][j] = entry;
    end
  end

  // Decoder settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit <= DEFAULT_LIMIT;
      thresholds <= DEFAULT_THRESHOLDS;
      window <= DEFAULT_WINDOW;
    end else if (write) begin
      if (address == ADDR_LIMIT) begin
        limit <= limit_value;
      end
      if (address == ADDR_THRESHOLDS) begin
        thresholds <= threshold_value;
      end
      if (address == ADDR_WINDOW) begin
        window <= window_value;
      end
    end
  end

endmodule
