module ppp_lane (
  input  logic clk,
  input  logic rst_n,
  output logic dump_req,
  output logic dump_valid,
  output logic bist_busy,
  output logic bist_done
);

  assign dump_req = 1'b0;
  assign dump_valid = 1'b0;
  assign bist_busy = 1'b0;
  assign bist_done = 1'b0;

endmodule
