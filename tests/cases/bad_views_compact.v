// Compact netlist whose module keeps the layout's name
module ldpc_decoder (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 assign scan_out[0] = scan_in[0];
endmodule
