// Channel syndrome preload

module ldpc_channel_syndrome
  import ldpc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic [ROWS-1:0][COLUMNS-1:0][9:0] shifts,
  input  logic [5:0]                        column,
  input  logic                              word_valid,
  input  logic                              word_last,
  input  logic [LLR_WORD_BITS-1:0]          word,
  output logic                              frame_written,

  input  logic                              read_enable,
  input  logic [ROWS-1:0][5:0]              preload_row,
  output logic [ROWS-1:0][LANES-1:0]        preload_rdata
);

  logic [ROWS-1:0][POSITIONS-1:0][LANES-1:0] preload;

  logic [LANES-1:0] decision;

  logic [ROWS-1:0][9:0]           shift;
  logic [ROWS-1:0][5:0]           address;
  logic [ROWS-1:0][3:0]           rotation;

  logic [ROWS-1:0][LANES-1:0]     rotated;
  logic [ROWS-1:0][POSITIONS-1:0] select;
  logic                           first_column;
  logic                           last_word;

  // Hard decisions
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign decision[l] = word[LLR_BITS * l + LLR_BITS - 1];
  end

  // Select the column's circulants ahead of its words
  always_ff @(posedge clk) begin
    for (int i = 0; i < ROWS; i++) begin
      logic [9:0] selected;
      selected = '0;
      for (int j = 0; j < COLUMNS; j++) begin
        selected = selected | ({10{column == 6'(j)}} & shifts[i][j]);
      end
      shift[i] <= selected;
    end
  end

  // Step the preload word and rotation with each written word
  always_ff @(posedge clk) begin
    for (int i = 0; i < ROWS; i++) begin
      if (!word_valid) begin
        address[i] <= shift[i][5:0];
        rotation[i] <= shift[i][9:6];
      end else if (address[i] == 6'(POSITIONS - 1)) begin
        address[i] <= '0;
        rotation[i] <= rotation[i] + 4'd1;
      end else begin
        address[i] <= address[i] + 6'd1;
      end
    end
  end

  // Rotate lane l to slot l + rotation and decode the word address
  always_ff @(posedge clk) begin
    for (int i = 0; i < ROWS; i++) begin
      for (int t = 0; t < LANES; t++) begin
        rotated[i][t] <= decision[4'(t) - rotation[i]];
      end
      for (int w = 0; w < POSITIONS; w++) begin
        select[i][w] <= word_valid && address[i] == 6'(w);
      end
    end
    first_column <= column == 6'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_word <= 1'b0;
      frame_written <= 1'b0;
    end else begin
      last_word <= word_last && column == 6'(COLUMNS - 1);
      frame_written <= last_word;
    end
  end

  // Preload words, each gated because it changes once a column
  for (genvar i = 0; i < ROWS; i++) begin : g_row
    for (genvar w = 0; w < POSITIONS; w++) begin : g_word
      logic             word_clk;
      logic [LANES-1:0] entry;

      ldpc_clock_gate u_gate (
        .clk        (clk),
        .enable     (select[i][w]),
        .test_enable(scan_en),
        .gated_clk  (word_clk)
      );

      always_ff @(posedge word_clk) begin
        entry <= first_column ? rotated[i] : entry ^ rotated[i];
      end

      assign preload[i][w] = entry;
    end
  end

  // Read port, registered like a macro read
  always_ff @(posedge clk) begin
    if (read_enable) begin
      for (int i = 0; i < ROWS; i++) begin
        logic [LANES-1:0] data;
        data = '0;
        for (int w = 0; w < POSITIONS; w++) begin
          data = data | ({LANES{preload_row[i] == 6'(w)}} & preload[i][w]);
        end
        preload_rdata[i] <= data;
      end
    end
  end

endmodule
