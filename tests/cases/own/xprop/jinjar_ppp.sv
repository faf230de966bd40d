module jinjar_ppp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        bf0_valid,
  input  logic [15:0] bf0_i,
  input  logic [15:0] bf0_q,
  input  logic        bf0_pulse,
  input  logic        bf0_parity,
  input  logic        bf0_dwell,
  input  logic        bf1_valid,
  input  logic [15:0] bf1_i,
  input  logic [15:0] bf1_q,
  input  logic        bf1_pulse,
  input  logic        bf1_parity,
  input  logic        bf1_dwell,
  input  logic        bf2_valid,
  input  logic [15:0] bf2_i,
  input  logic [15:0] bf2_q,
  input  logic        bf2_pulse,
  input  logic        bf2_parity,
  input  logic        bf2_dwell,
  input  logic        bf3_valid,
  input  logic [15:0] bf3_i,
  input  logic [15:0] bf3_q,
  input  logic        bf3_pulse,
  input  logic        bf3_parity,
  input  logic        bf3_dwell,
  output logic        rec_valid,
  output logic [63:0] rec_data,
  input  logic        rec_ready,
  input  logic        rp_req,
  input  logic        rp_write,
  input  logic [7:0]  rp_addr,
  input  logic [31:0] rp_wdata,
  output logic        rp_ack,
  output logic [31:0] rp_rdata,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [44:0] scan_in,
  output logic [44:0] scan_out
);

  // rec_valid comes from a register that no reset reaches
  logic valid_q;

  always_ff @(posedge clk) begin
    valid_q <= valid_q;
  end

  assign rec_valid = valid_q;
  assign rec_data = 64'd0;
  assign rp_ack = rp_req;
  assign rp_rdata = 32'd0;
  assign scan_out = 45'd0;

  ppp_lane u_lane0 (.clk(clk), .rst_n(rst_n), .dump_req(), .dump_valid(), .bist_busy(), .bist_done());
  ppp_lane u_lane1 (.clk(clk), .rst_n(rst_n), .dump_req(), .dump_valid(), .bist_busy(), .bist_done());
  ppp_lane u_lane2 (.clk(clk), .rst_n(rst_n), .dump_req(), .dump_valid(), .bist_busy(), .bist_done());
  ppp_lane u_lane3 (.clk(clk), .rst_n(rst_n), .dump_req(), .dump_valid(), .bist_busy(), .bist_done());

endmodule
