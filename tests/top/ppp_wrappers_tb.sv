`timescale 1ns / 1ps

module ppp_wrappers_tb;

  logic clk = 1'b0;

  always #4.1665 clk = !clk;

  int errors = 0;

  // clock gate: enable is taken while clk is low
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  int   pulses = 0;

  ppp_clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  always @(posedge gated_clk) begin
    pulses++;
  end

  // synchroniser and reset synchroniser
  logic       rst_n_in = 1'b0;
  logic       test_mode = 1'b0;
  logic       rst_n_out;
  logic [2:0] d = '0;
  logic [2:0] q;

  ppp_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n_in),
    .test_mode(test_mode),
    .rst_n_out(rst_n_out)
  );

  ppp_sync #(
    .WIDTH(3)
  ) u_sync (
    .clk(clk),
    .rst_n(rst_n_out),
    .d(d),
    .q(q)
  );

  task automatic expect_bit(input string what, input logic got, input logic want);
    if (got !== want) begin
      errors++;
      $error("%s: %b, expected %b", what, got, want);
    end
  endtask

  initial begin
    // reset release after two edges, assertion at once
    repeat (3) @(posedge clk);
    #1;
    expect_bit("reset held", rst_n_out, 1'b0);
    rst_n_in = 1'b1;
    @(posedge clk);
    #1;
    expect_bit("reset after one edge", rst_n_out, 1'b0);
    @(posedge clk);
    #1;
    expect_bit("reset after two edges", rst_n_out, 1'b1);
    #1;
    rst_n_in = 1'b0;
    #0.1;
    expect_bit("reset assertion", rst_n_out, 1'b0);
    test_mode = 1'b1;
    #0.1;
    expect_bit("test mode, reset low", rst_n_out, 1'b0);
    rst_n_in = 1'b1;
    #0.1;
    expect_bit("test mode follows the pin", rst_n_out, 1'b1);
    test_mode = 1'b0;
    repeat (2) @(posedge clk);
    #1;

    // two edges through the synchroniser
    d = 3'b101;
    @(posedge clk);
    #1;
    expect_bit("sync after one edge", q[0], 1'b0);
    @(posedge clk);
    #1;
    expect_bit("sync after two edges", q[0] && q[2] && !q[1], 1'b1);

    // gate: 5 cycles enabled, enable toggled while clk is high has no effect
    @(negedge clk);
    enable = 1'b1;
    repeat (5) @(negedge clk);
    enable = 1'b0;
    repeat (3) @(negedge clk);
    @(posedge clk);
    #1;
    enable = 1'b1;
    #1;
    enable = 1'b0;
    repeat (3) @(negedge clk);
    if (pulses != 5) begin
      errors++;
      $error("%0d gated pulses, expected 5", pulses);
    end
    test_enable = 1'b1;
    repeat (4) @(negedge clk);
    if (pulses != 9) begin
      errors++;
      $error("%0d gated pulses with the test enable, expected 9", pulses);
    end

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #10us;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
