module blk (clk, a, y);
input clk, a; output y;
wire c1,c2,c3,c4,d1,d2,d3,q;
sg13g2_buf_1 b1 (.A(clk), .X(c1));
sg13g2_buf_1 b2 (.A(c1), .X(c2));
sg13g2_buf_1 b3 (.A(c2), .X(c3));
sg13g2_buf_1 b4 (.A(c3), .X(c4));
sg13g2_buf_1 e1 (.A(a), .X(d1));
sg13g2_buf_1 e2 (.A(d1), .X(d2));
sg13g2_buf_1 e3 (.A(d2), .X(d3));
sg13g2_dfrbpq_1 r (.CLK(c4), .D(d3), .RESET_B(1'b1), .Q(q));
sg13g2_buf_1 o1 (.A(q), .X(y));
endmodule
