module ppp_lane (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;
  wire clock_a;
  wire clock_b;
  wire first_q;
  wire middle;
  wire second_d;

  sg13g2_buf_1 clock_buffer_a (.A(clk), .X(clock_a));
  sg13g2_buf_1 clock_buffer_b (.A(clock_a), .X(clock_b));
  sg13g2_dfrbpq_1 first (.CLK(clock_b), .D(d), .RESET_B(rst_n), .Q(first_q));
  sg13g2_inv_1 path_a (.A(first_q), .Y(middle));
  sg13g2_inv_1 path_b (.A(middle), .Y(second_d));
  sg13g2_dfrbpq_1 second (.CLK(clock_b), .D(second_d), .RESET_B(rst_n), .Q(q));
endmodule
