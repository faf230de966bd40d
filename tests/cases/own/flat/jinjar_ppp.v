module jinjar_ppp (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output [3:0] q;

  ppp_lane u_lane0 (.clk(clk), .rst_n(rst_n), .d(d), .q(q[0]));
  ppp_lane u_lane1 (.clk(clk), .rst_n(rst_n), .d(d), .q(q[1]));
  ppp_lane u_lane2 (.clk(clk), .rst_n(rst_n), .d(d), .q(q[2]));
  ppp_lane u_lane3 (.clk(clk), .rst_n(rst_n), .d(d), .q(q[3]));
endmodule
