module scan_case (clk, rst_n, test_mode, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input test_mode;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire a0;
  wire a1;
  wire a2;
  wire b0;
  wire b1;
  wire b2;

  sg13g2_sdfrbp_1 chain0_0 (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(a0));
  sg13g2_sdfrbp_1 chain0_1 (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(a0), .SCE(scan_en), .Q(a1));
  sg13g2_sdfrbp_1 chain0_2 (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(a1), .SCE(scan_en), .Q(a2));
  sg13g2_buf_1 out0 (.A(a2), .X(scan_out[0]));

  // chain 1 skips its middle flop, which the chain report still counts
  sg13g2_sdfrbp_1 chain1_0 (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(b0));
  sg13g2_sdfrbp_1 chain1_1 (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(b1));
  sg13g2_sdfrbp_1 chain1_2 (.CLK(clk), .D(b1), .RESET_B(rst_n), .SCD(b0), .SCE(scan_en), .Q(b2));
  sg13g2_buf_1 out1 (.A(b2), .X(scan_out[1]));
endmodule
