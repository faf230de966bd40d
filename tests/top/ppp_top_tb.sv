`timescale 1ns / 1ps

module ppp_top_tb;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #4.1665 clk = !clk;

  initial begin
    #11.9;
    forever #20 reg_clk = !reg_clk;
  end

  logic        rp_req = 1'b0;
  logic        rp_write = 1'b0;
  logic [7:0]  rp_addr = '0;
  logic [31:0] rp_wdata = '0;
  logic        rp_ack;
  logic [31:0] rp_rdata;
  logic        rec_valid;
  logic [63:0] rec_data;
  logic [44:0] scan_out;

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
    .rp_write(rp_write),
    .rp_addr(rp_addr),
    .rp_wdata(rp_wdata),
    .rp_ack(rp_ack),
    .rp_rdata(rp_rdata),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(45'd0),
    .scan_out(scan_out)
  );

  int errors = 0;

  task automatic access(input logic write, input logic [7:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata);
    int waited;
    rp_req = 1'b1;
    rp_write = write;
    rp_addr = addr;
    rp_wdata = data;
    waited = 0;
    do begin
      @(posedge reg_clk);
      #1;
      waited++;
    end while (!rp_ack && waited < 100);
    rdata = rp_rdata;
    rp_req = 1'b0;
    while (rp_ack && waited < 200) begin
      @(posedge reg_clk);
      #1;
      waited++;
    end
    if (waited >= 100) begin
      errors++;
      $error("register port hung at %h", addr);
    end
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] want);
    logic [31:0] rdata;
    access(1'b0, addr, 32'd0, rdata);
    if ((rdata & mask) !== want) begin
      errors++;
      $error("register %h: %h, expected %h under mask %h", addr, rdata, want, mask);
    end
  endtask

  logic [31:0] rdata;
  int polls;

  initial begin
    #100;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    #1;
    if (rec_valid !== 1'b0) begin
      errors++;
      $error("rec_valid after reset");
    end
    expect_reg(8'h00, 32'hFFFF_FFFF, 32'h4A50_5031);
    expect_reg(8'h13, 32'hFFFF_FFFF, 32'h0);

    // memory BIST of all 18 macros from the register port
    access(1'b1, 8'h10, 32'h1, rdata);
    expect_reg(8'h11, 32'h1, 32'h1);
    polls = 0;
    do begin
      access(1'b0, 8'h11, 32'd0, rdata);
      polls++;
    end while (rdata[0] && polls < 2000);
    $display("BIST_STATUS %h after %0d polls", rdata, polls);
    expect_reg(8'h11, 32'h7, 32'h6);
    expect_reg(8'h12, 32'hFFFF_FFFF, 32'h0);

    // a start while enabled is refused
    access(1'b1, 8'h01, 32'h1, rdata);
    access(1'b1, 8'h10, 32'h1, rdata);
    expect_reg(8'h13, 32'h3, 32'h2);
    expect_reg(8'h11, 32'h1, 32'h0);

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
