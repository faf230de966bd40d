`timescale 1ns / 1ps

module ppp_fifo_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.1665 clk = !clk;

  logic        write = 1'b0;
  logic [63:0] write_data = '0;
  logic [9:0]  free;
  logic [9:0]  level;
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        rec_ready = 1'b0;
  logic        bist_start = 1'b0;
  logic        bist_busy;
  logic [1:0]  bist_fail;

  ppp_record_fifo dut (
    .clk(clk),
    .rst_n(rst_n),
    .write(write),
    .write_data(write_data),
    .free(free),
    .level(level),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_ready(rec_ready),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_fail(bist_fail)
  );

  int errors = 0;

  // records in order, none lost or repeated
  logic [63:0] sent[$];
  int          received = 0;
  int          max_level = 0;
  logic        held_valid = 1'b0;
  logic [63:0] held_data;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid && (!rec_valid || rec_data !== held_data)) begin
        errors++;
        $error("rec_data or rec_valid changed without a transfer");
      end
      held_valid <= rec_valid && !rec_ready;
      held_data <= rec_data;
      if (rec_valid && rec_ready) begin
        if (sent.size() == 0) begin
          errors++;
          $error("record %h that was never written", rec_data);
        end else begin
          logic [63:0] want;
          want = sent.pop_front();
          if (rec_data !== want) begin
            errors++;
            $error("record %0d: %h, expected %h", received, rec_data, want);
          end
        end
        received++;
      end
      if (int'(level) > max_level) begin
        max_level = int'(level);
      end
      if (int'(level) > 512) begin
        errors++;
        $error("level %0d", level);
      end
    end else begin
      held_valid <= 1'b0;
    end
  end

  // writer: keeps to the free count, which may lag a write by two cycles
  int in_flight_writes = 0;
  logic [1:0] recent = 2'b00;

  task automatic write_records(input int count, input int spacing);
    @(negedge clk);
    for (int n = 0; n < count; n++) begin
      while (int'(free) <= int'(recent[0]) + int'(recent[1])) begin
        @(posedge clk);
        #0.5;
        recent = {recent[0], 1'b0};
      end
      write = 1'b1;
      write_data = {$urandom, $urandom};
      sent.push_back(write_data);
      @(posedge clk);
      #0.5;
      write = 1'b0;
      recent = {recent[0], 1'b1};
      repeat (spacing - 1) begin
        @(posedge clk);
        #0.5;
        recent = {recent[0], 1'b0};
      end
    end
  endtask

  // reader patterns
  int pattern = 0;
  int tick = 0;

  always @(posedge clk) begin
    tick <= tick + 1;
    case (pattern)
      0: rec_ready <= 1'b0;
      1: rec_ready <= 1'b1;
      2: rec_ready <= (tick % 8) == 0;
      3: rec_ready <= ($urandom % 4) != 0;
      default: rec_ready <= (tick % 3000) > 2200;
    endcase
  end

  task automatic drain(input string what);
    int waited;
    waited = 0;
    while ((sent.size() != 0 || level != 10'd0) && waited < 100000) begin
      @(posedge clk);
      waited++;
    end
    repeat (4) @(posedge clk);
    if (sent.size() != 0 || level != 10'd0 || free != 10'd512) begin
      errors++;
      $error("%s: %0d records left, level %0d free %0d", what, sent.size(), level, free);
    end
  endtask

  task automatic run_bist(input logic [1:0] want);
    @(posedge clk);
    #0.5;
    bist_start = 1'b1;
    @(posedge clk);
    #0.5;
    bist_start = 1'b0;
    @(posedge clk);
    if (!bist_busy) begin
      errors++;
      $error("BIST did not start");
    end
    while (bist_busy) @(posedge clk);
    if (bist_fail !== want) begin
      errors++;
      $error("BIST fail %b, expected %b", bist_fail, want);
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #0.5;

    // full speed in and out
    pattern = 1;
    write_records(200, 1);
    drain("full speed");

    // aggregator stalled: the FIFO fills to 512 and holds
    pattern = 0;
    fork
      write_records(600, 3);
    join_none
    repeat (2200) @(posedge clk);
    if (level != 10'd512 || free != 10'd0) begin
      errors++;
      $error("stalled: level %0d free %0d", level, free);
    end
    pattern = 2;
    wait fork;
    drain("one record in 8 cycles");

    // random and long stalls during a dump-like stream
    pattern = 3;
    write_records(700, 3);
    drain("random ready");
    pattern = 4;
    write_records(1500, 3);
    drain("long stalls");
    $display("%0d records received, highest level %0d", received, max_level);

    // a core reset drops rec_valid at once
    pattern = 0;
    write_records(5, 1);
    repeat (6) @(posedge clk);
    #1;
    rst_n = 1'b0;
    #1;
    if (rec_valid !== 1'b0) begin
      errors++;
      $error("rec_valid high in reset");
    end
    sent.delete();
    @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    pattern = 1;
    fork
      write_records(10, 2);
      begin
        int first_write;
        @(posedge clk iff write);
        first_write = tick;
        @(posedge clk iff rec_valid);
        $display("first record on the port %0d cycles after its write", tick - first_write);
      end
    join
    drain("after reset");

    // memory BIST, clean and with a stuck bit in the high word
    begin
      int start_tick;
      start_tick = tick;
      run_bist(2'b00);
      $display("FIFO BIST took %0d cycles", tick - start_tick);
    end
    force dut.u_fifo_hi.u_macro.B_DOUT[5] = 1'b0;
    run_bist(2'b10);
    release dut.u_fifo_hi.u_macro.B_DOUT[5];
    force dut.u_fifo_lo.u_macro.B_DOUT[30] = 1'b1;
    run_bist(2'b01);
    release dut.u_fifo_lo.u_macro.B_DOUT[30];
    run_bist(2'b00);

    // records pass again after BIST
    write_records(20, 1);
    drain("after BIST");

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
