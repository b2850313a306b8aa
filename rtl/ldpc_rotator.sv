// Slot rotator

module ldpc_rotator #(
  parameter int WIDTH = 12,
  parameter bit REVERSE = 1'b0
) (
  input  logic [3:0]             rotation,
  input  logic [15:0][WIDTH-1:0] data_in,
  output logic [15:0][WIDTH-1:0] data_out
);

  // Shift by 1, 2, 4 and 8 slots in turn
  logic [4:0][15:0][WIDTH-1:0] level;

  assign level[0] = data_in;

  for (genvar b = 0; b < 4; b++) begin : g_level
    for (genvar l = 0; l < 16; l++) begin : g_slot
      localparam int Source = REVERSE ? (l + 16 - (1 << b)) % 16 : (l + (1 << b)) % 16;
      assign level[b + 1][l] = rotation[b] ? level[b][Source] : level[b][l];
    end
  end

  assign data_out = level[4];

endmodule
