// Check state RAM wrapper

module ldpc_check_ram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_row,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_row,
  input  logic [63:0] write_data
);

  // Drive the mask from the write enable rather than from 64 tie cells; the
  // mask only matters while the enable is high.
  fakeregfile_64x64 u_macro (
    .rclk(clk),
    .ren_in(read_enable),
    .raddr_in(read_row),
    .rdata_out(read_data),
    .wclk(clk),
    .wen_in(write_enable),
    .waddr_in(write_row),
    .wdata_in(write_data),
    .wmask_in({64{write_enable}})
  );

endmodule
