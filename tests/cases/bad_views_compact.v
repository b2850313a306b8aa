// Compact netlist whose module keeps the layout's name, with one plain flop off
// the chains and one spare flop
module ldpc_decoder (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 assign scan_out[0] = scan_in[0];
 DFFHQNx1_ASAP7_75t_L plain_flop (.CLK(clk), .D(scan_in[1]), .QN(scan_out[1]));
 DFFHQNx1_ASAP7_75t_L spare_00_DFFHQNx1_0 (.CLK(clk), .D(scan_in[2]), .QN(scan_out[2]));
endmodule
