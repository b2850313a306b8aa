// Channel LLR RAM wrapper

module ldpc_llr_ram (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [10:0] row,
  input  logic [23:0] write_data,
  output logic [23:0] read_data
);

  // Bits 38:24 are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [38:0] word;
  /* verilator lint_on UNUSEDSIGNAL */

  logic memory_clk;

  // Gate the clock with the port's enable
  ldpc_clock_gate u_gate (
    .clk,
    .enable,
    .test_enable,
    .gated_clk(memory_clk)
  );

  fakeram7_2048x39 u_macro (
    .clk(memory_clk),
    .ce_in(enable),
    .we_in(write_enable),
    .addr_in(row),
    .wd_in({15'd0, write_data}),
    .rd_out(word)
  );

  assign read_data = word[23:0];

endmodule
