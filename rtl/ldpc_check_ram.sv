// Check state RAM wrapper

module ldpc_check_ram (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [5:0]  read_row,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_row,
  input  logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;

  // Gate each port's clock with its own enable
  ldpc_clock_gate u_read_gate (
    .clk,
    .enable(read_enable),
    .test_enable,
    .gated_clk(read_clk)
  );

  ldpc_clock_gate u_write_gate (
    .clk,
    .enable(write_enable),
    .test_enable,
    .gated_clk(write_clk)
  );

  // Drive the mask from the write enable rather than from 64 tie cells; the
  // mask only matters while the enable is high.
  fakeregfile_64x64 u_macro (
    .rclk(read_clk),
    .ren_in(read_enable),
    .raddr_in(read_row),
    .rdata_out(read_data),
    .wclk(write_clk),
    .wen_in(write_enable),
    .waddr_in(write_row),
    .wdata_in(write_data),
    .wmask_in({64{write_enable}})
  );

endmodule
