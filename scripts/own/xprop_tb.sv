`timescale 1ns/1ps

module xprop_tb;

  localparam int RESET_CYCLES = 20;
  localparam int RUN_CYCLES = 400;
  localparam int ACK_TIMEOUT = 40;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic rp_req = 1'b0;
  logic rec_valid;
  logic [63:0] rec_data;
  logic rp_ack;
  logic [31:0] rp_rdata;
  logic [44:0] scan_out;

  always #4.1665 clk = ~clk;
  always #20 reg_clk = ~reg_clk;

  jinjar_ppp dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .bf0_valid(1'b0),
    .bf0_i(16'd0),
    .bf0_q(16'd0),
    .bf0_pulse(1'b0),
    .bf0_parity(1'b0),
    .bf0_dwell(1'b0),
    .bf1_valid(1'b0),
    .bf1_i(16'd0),
    .bf1_q(16'd0),
    .bf1_pulse(1'b0),
    .bf1_parity(1'b0),
    .bf1_dwell(1'b0),
    .bf2_valid(1'b0),
    .bf2_i(16'd0),
    .bf2_q(16'd0),
    .bf2_pulse(1'b0),
    .bf2_parity(1'b0),
    .bf2_dwell(1'b0),
    .bf3_valid(1'b0),
    .bf3_i(16'd0),
    .bf3_q(16'd0),
    .bf3_pulse(1'b0),
    .bf3_parity(1'b0),
    .bf3_dwell(1'b0),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_ready(1'b1),
    .rp_req(rp_req),
    .rp_write(1'b0),
    .rp_addr(8'd0),
    .rp_wdata(32'd0),
    .rp_ack(rp_ack),
    .rp_rdata(rp_rdata),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(45'd0),
    .scan_out(scan_out)
  );

  // control outputs of the top and of each lane
  wire [17:0] control = {
    rec_valid, rp_ack,
    dut.u_lane0.dump_req, dut.u_lane0.dump_valid, dut.u_lane0.bist_busy, dut.u_lane0.bist_done,
    dut.u_lane1.dump_req, dut.u_lane1.dump_valid, dut.u_lane1.bist_busy, dut.u_lane1.bist_done,
    dut.u_lane2.dump_req, dut.u_lane2.dump_valid, dut.u_lane2.bist_busy, dut.u_lane2.bist_done,
    dut.u_lane3.dump_req, dut.u_lane3.dump_valid, dut.u_lane3.bist_busy, dut.u_lane3.bist_done
  };
  string names [18] = '{
    "rec_valid", "rp_ack",
    "u_lane0.dump_req", "u_lane0.dump_valid", "u_lane0.bist_busy", "u_lane0.bist_done",
    "u_lane1.dump_req", "u_lane1.dump_valid", "u_lane1.bist_busy", "u_lane1.bist_done",
    "u_lane2.dump_req", "u_lane2.dump_valid", "u_lane2.bist_busy", "u_lane2.bist_done",
    "u_lane3.dump_req", "u_lane3.dump_valid", "u_lane3.bist_busy", "u_lane3.bist_done"
  };

  int unknown [18];
  int record_unknown = 0;
  int read_unknown = 0;
  bit checking = 1'b0;
  int checked = 0;

  // checked on every falling clk edge after reset
  always @(negedge clk) begin
    if (checking) begin
      checked <= checked + 1;
      for (int index = 0; index < 18; index++) begin
        if (control[17 - index] !== 1'b0 && control[17 - index] !== 1'b1) begin
          unknown[index] <= unknown[index] + 1;
        end
      end
      if ($isunknown(rec_data)) begin
        record_unknown <= record_unknown + 1;
      end
      if ($isunknown(rp_rdata)) begin
        read_unknown <= read_unknown + 1;
      end
    end
  end

  int waited;
  bit acknowledged;

  initial begin
    foreach (unknown[index]) unknown[index] = 0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    checking = 1'b1;

    // one register read while the clocks run
    repeat (100) @(posedge clk);
    @(negedge reg_clk);
    rp_req = 1'b1;
    waited = 0;
    while (rp_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    acknowledged = rp_ack === 1'b1;
    rp_req = 1'b0;
    waited = 0;
    while (rp_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end

    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;
    for (int index = 0; index < 18; index++) begin
      $display("xprop: control %s unknown in %0d of %0d cycles", names[index], unknown[index], checked);
    end
    if (acknowledged) begin
      $display("xprop: register read acknowledged");
    end else begin
      $display("xprop: register read not acknowledged");
    end
    $display("xprop: rec_data unknown in %0d of %0d cycles", record_unknown, checked);
    $display("xprop: rp_rdata unknown in %0d of %0d cycles", read_unknown, checked);
    $display("xprop: done");
    $finish;
  end

endmodule
