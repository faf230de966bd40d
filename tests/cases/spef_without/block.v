// Two buffers in a row: n1 is kept, n2 is left out of the SPEF copy, and the
// SPEF also couples n1 to n3, a net that the design no longer has.
module blk (a, y, z);
  input a;
  output y, z;
  wire n1, n2;
  sg13g2_buf_1 u1 (.A(a), .X(n1));
  sg13g2_buf_1 u2 (.A(n1), .X(y));
  sg13g2_buf_1 u3 (.A(a), .X(n2));
  sg13g2_buf_1 u4 (.A(n2), .X(z));
endmodule
