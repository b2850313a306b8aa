// Sign and decision RAM wrapper

module ldpc_sign_ram (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  row,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic memory_clk;

  // Gate the clock with the port's enable
  ldpc_clock_gate u_gate (
    .clk,
    .enable,
    .test_enable,
    .gated_clk(memory_clk)
  );

  fakeram_256x64 u_macro (
    .clk(memory_clk),
    .ce_in(enable),
    .we_in(write_enable),
    .addr_in(row),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
