`timescale 1ns / 1ps

module ppp_reg_port_tb;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #4.1665 clk = !clk;

  initial begin
    #7.3;
    forever #20 reg_clk = !reg_clk;
  end

  // host side
  logic        rp_req = 1'b0;
  logic        rp_write = 1'b0;
  logic [7:0]  rp_addr = '0;
  logic [31:0] rp_wdata = '0;
  logic        rp_ack;
  logic [31:0] rp_rdata;

  // status inputs of the register file
  logic             bist_busy = 1'b0;
  logic [3:0]       dump_pending = '0;
  logic             dump_busy = 1'b0;
  logic [9:0]       fifo_level = '0;
  logic             record_written = 1'b0;
  logic [3:0][15:0] samples_dropped;
  logic [3:0][15:0] tag_errors;
  logic [3:0][15:0] dwells_dropped;
  logic [3:0][15:0] range_dropped;

  for (genvar l = 0; l < 4; l++) begin : g_counts
    assign samples_dropped[l] = 16'h1000 + 16'(l);
    assign tag_errors[l] = 16'h2000 + 16'(l);
    assign dwells_dropped[l] = 16'h3000 + 16'(l);
    assign range_dropped[l] = 16'h4000 + 16'(l);
  end

  logic core_reset_n;
  logic reg_reset_n;

  ppp_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(1'b0),
    .rst_n_out(core_reset_n)
  );

  ppp_reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .rst_n_in(reg_rst_n),
    .test_mode(1'b0),
    .rst_n_out(reg_reset_n)
  );

  logic        request;
  logic        held_write;
  logic [7:0]  held_addr;
  logic [15:0] held_wdata;
  logic        acknowledge;
  logic [31:0] core_rdata;

  ppp_reg_handshake u_handshake (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_reset_n),
    .core_rst_n(rst_n),
    .test_mode(1'b0),
    .rp_req(rp_req),
    .rp_write(rp_write),
    .rp_addr(rp_addr),
    .rp_wdata(rp_wdata[15:0]),
    .rp_ack(rp_ack),
    .rp_rdata(rp_rdata),
    .request(request),
    .held_write(held_write),
    .held_addr(held_addr),
    .held_wdata(held_wdata),
    .acknowledge(acknowledge),
    .core_rdata(core_rdata)
  );

  logic        enable;
  logic        counter_clear;
  logic        bist_start;
  logic [8:0]  cfg_gates;
  logic [10:0] cfg_prt_short;
  logic [10:0] cfg_prt_long;
  logic [10:0] cfg_trip2_base;
  logic [7:0]  cfg_code;
  logic [2:0]  cfg_stagger;
  logic [15:0] cfg_coef0_0;
  logic [15:0] cfg_coef0_1;
  logic [15:0] cfg_coef0_2;
  logic [15:0] cfg_coef1_0;
  logic [15:0] cfg_coef1_1;
  logic [15:0] cfg_coef1_2;

  ppp_reg_file u_reg_file (
    .clk(clk),
    .rst_n(core_reset_n),
    .request(request),
    .held_write(held_write),
    .held_addr(held_addr),
    .held_wdata(held_wdata),
    .acknowledge(acknowledge),
    .read_data(core_rdata),
    .enable(enable),
    .counter_clear(counter_clear),
    .bist_start(bist_start),
    .cfg_gates(cfg_gates),
    .cfg_prt_short(cfg_prt_short),
    .cfg_prt_long(cfg_prt_long),
    .cfg_trip2_base(cfg_trip2_base),
    .cfg_code(cfg_code),
    .cfg_stagger(cfg_stagger),
    .cfg_coef0_0(cfg_coef0_0),
    .cfg_coef0_1(cfg_coef0_1),
    .cfg_coef0_2(cfg_coef0_2),
    .cfg_coef1_0(cfg_coef1_0),
    .cfg_coef1_1(cfg_coef1_1),
    .cfg_coef1_2(cfg_coef1_2),
    .bist_busy(bist_busy),
    .bist_done(1'b0),
    .bist_pass(1'b0),
    .bist_fail(18'd0),
    .dump_pending(dump_pending),
    .dump_busy(dump_busy),
    .fifo_level(fifo_level),
    .record_written(record_written),
    .samples_dropped(samples_dropped),
    .tag_errors(tag_errors),
    .dwells_dropped(dwells_dropped),
    .range_dropped(range_dropped)
  );

  // accesses that reach the core, counted at the register file
  int serves = 0;
  int bist_starts = 0;

  always @(posedge clk) begin
    if (u_reg_file.serve) begin
      serves <= serves + 1;
    end
    if (bist_start) begin
      bist_starts <= bist_starts + 1;
    end
  end

  // read data is 0 whenever rp_ack is low
  always @(posedge reg_clk) begin
    if (reg_reset_n && !rp_ack && rp_rdata != 32'd0) begin
      $error("rp_rdata %h while rp_ack is low", rp_rdata);
    end
  end

  int errors = 0;

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      errors++;
      $error("%s: got %h, expected %h", what, got, want);
    end
  endtask

  task automatic wait_reg(input int cycles);
    repeat (cycles) @(posedge reg_clk);
    #1;
  endtask

  // one host transfer, with a timeout that catches a hung port
  task automatic transfer(input logic write, input logic [7:0] addr, input logic [31:0] data,
                          output logic [31:0] rdata, output int latency);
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
    if (!rp_ack) begin
      errors++;
      $error("no rp_ack for %s of %h", write ? "write" : "read", addr);
    end
    latency = waited;
    rdata = rp_rdata;
    rp_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      #1;
      waited++;
    end while (rp_ack && waited < 100);
    if (rp_ack) begin
      errors++;
      $error("rp_ack stuck high after %h", addr);
    end
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    int latency;
    transfer(1'b1, addr, data, rdata, latency);
    check($sformatf("read data after write of %h", addr), rdata, 32'd0);
  endtask

  task automatic read_reg(input logic [7:0] addr, input logic [31:0] want);
    logic [31:0] rdata;
    int latency;
    transfer(1'b0, addr, 32'd0, rdata, latency);
    check($sformatf("read of %h", addr), rdata, want);
  endtask

  task automatic wait_serve(input int mark);
    int waited;
    waited = 0;
    while (serves == mark && waited < 200) begin
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic core_reset(input real width);
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
  endtask

  task automatic host_reset(input real width);
    reg_rst_n = 1'b0;
    #(width);
    reg_rst_n = 1'b1;
  endtask

  // finish a transfer that was cut by a reset of the host: the host starts
  // it again from the beginning
  task automatic host_recover();
    rp_req = 1'b0;
    wait_reg(6);
  endtask

  logic [31:0] rdata;
  int latency;
  int mark;

  initial begin
    #100;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_reg(4);

    // normal operation
    transfer(1'b0, 8'h00, 32'd0, rdata, latency);
    check("ID", rdata, 32'h4A50_5031);
    $display("read latency %0d reg_clk cycles from rp_req to rp_ack", latency);
    read_reg(8'h02, 32'd256);
    read_reg(8'h03, 32'd200);
    read_reg(8'h04, 32'd300);
    read_reg(8'h05, 32'd200);
    read_reg(8'h06, 32'd8);
    read_reg(8'h07, 32'd2);
    read_reg(8'h09, 32'hFFFF_E000);
    read_reg(8'h0F, 32'd0);
    write_reg(8'h0F, 32'hFFFF_FFFF);
    read_reg(8'h0F, 32'd0);
    write_reg(8'h02, 32'd100);
    read_reg(8'h02, 32'd100);
    read_reg(8'h25, 32'h2001);
    read_reg(8'h2E, 32'h3003);
    read_reg(8'h2F, 32'h4003);
    read_reg(8'h20, 32'h1000);

    // configuration rules
    write_reg(8'h02, 32'd0);
    read_reg(8'h02, 32'd100);
    read_reg(8'h13, 32'h1);
    write_reg(8'h01, 32'h2);
    read_reg(8'h13, 32'h0);
    write_reg(8'h02, 32'd257);
    write_reg(8'h07, 32'd5);
    write_reg(8'h03, 32'd0);
    read_reg(8'h02, 32'd100);
    read_reg(8'h07, 32'd2);
    read_reg(8'h03, 32'd200);
    write_reg(8'h01, 32'h2);
    write_reg(8'h07, 32'd4);
    read_reg(8'h07, 32'd4);
    write_reg(8'h01, 32'h1);
    write_reg(8'h04, 32'd400);
    read_reg(8'h04, 32'd300);
    read_reg(8'h13, 32'h1);
    read_reg(8'h01, 32'h1);

    // BIST start rules
    write_reg(8'h10, 32'h1);
    read_reg(8'h13, 32'h3);
    check("BIST started while enabled", bist_starts, 0);
    write_reg(8'h01, 32'h2);
    fifo_level = 10'd1;
    write_reg(8'h10, 32'h1);
    read_reg(8'h13, 32'h2 | (32'd1 << 7));
    fifo_level = 10'd0;
    write_reg(8'h01, 32'h2);
    write_reg(8'h10, 32'h1);
    read_reg(8'h13, 32'h0);
    check("BIST starts", bist_starts, 1);
    bist_busy = 1'b1;
    write_reg(8'h01, 32'h1);
    read_reg(8'h01, 32'h0);
    write_reg(8'h02, 32'd64);
    read_reg(8'h02, 32'd100);
    read_reg(8'h13, 32'h1);
    bist_busy = 1'b0;
    write_reg(8'h01, 32'h2);

    // record count and clear
    repeat (5) begin
      @(posedge clk);
      record_written = 1'b1;
      @(posedge clk);
      record_written = 1'b0;
    end
    read_reg(8'h30, 32'd5);
    write_reg(8'h01, 32'h2);
    read_reg(8'h30, 32'd0);

    // core reset while idle: no acknowledge until the core is back
    write_reg(8'h02, 32'd77);
    rst_n = 1'b0;
    wait_reg(2);
    rp_req = 1'b1;
    rp_write = 1'b0;
    rp_addr = 8'h02;
    wait_reg(6);
    check("rp_ack while the core is in reset", rp_ack, 1'b0);
    rst_n = 1'b1;
    rp_req = 1'b0;
    read_reg(8'h02, 32'd256);

    // core reset in mid-transfer: served once in the restarted core
    mark = serves;
    rp_req = 1'b1;
    rp_write = 1'b1;
    rp_addr = 8'h02;
    rp_wdata = 32'd123;
    wait_reg(1);
    core_reset(60.0);
    while (!rp_ack) wait_reg(1);
    check("serves across a core reset in mid-transfer", serves - mark, 1);
    rp_req = 1'b0;
    while (rp_ack) wait_reg(1);
    read_reg(8'h02, 32'd123);

    // core reset while rp_ack is high, and while closing
    write_reg(8'h02, 32'd45);
    mark = serves;
    rp_req = 1'b1;
    rp_write = 1'b1;
    rp_addr = 8'h03;
    rp_wdata = 32'd99;
    while (!rp_ack) wait_reg(1);
    core_reset(100.0);
    wait_reg(2);
    check("rp_ack after a core reset with rp_ack high", rp_ack, 1'b0);
    rp_req = 1'b0;
    wait_reg(8);
    check("serves with rp_ack high", serves - mark, 1);
    read_reg(8'h03, 32'd200);
    read_reg(8'h02, 32'd256);
    mark = serves;
    rp_req = 1'b1;
    rp_write = 1'b0;
    rp_addr = 8'h00;
    while (!rp_ack) wait_reg(1);
    rp_req = 1'b0;
    wait_reg(1);
    core_reset(30.0);
    wait_reg(3);
    check("rp_ack after a core reset while closing", rp_ack, 1'b0);
    check("serves while closing", serves - mark, 1);
    read_reg(8'h00, 32'h4A50_5031);

    // a 10 ns core reset between two reg_clk edges, at each step
    for (int step = 0; step < 4; step++) begin
      write_reg(8'h05, 32'd10);
      mark = serves;
      rp_req = 1'b1;
      rp_write = 1'b1;
      rp_addr = 8'h05;
      rp_wdata = 32'd500 + 32'(step);
      if (step == 0) begin
        @(posedge reg_clk);
        #12;
        core_reset(10.0);
      end else if (step == 1) begin
        wait_serve(mark);
        #3;
        core_reset(10.0);
      end else begin
        while (!rp_ack) wait_reg(1);
        if (step == 3) begin
          rp_req = 1'b0;
        end
        #12;
        core_reset(10.0);
      end
      wait_reg(30);
      rp_req = 1'b0;
      wait_reg(10);
      check($sformatf("rp_ack after a short core reset at step %0d", step), rp_ack, 1'b0);
      if (step < 2) begin
        read_reg(8'h05, 32'd500 + 32'(step));
      end else begin
        read_reg(8'h05, 32'd200);
      end
    end

    // host reset at each step
    write_reg(8'h02, 32'd31);
    host_reset(50.0);
    wait_reg(2);
    read_reg(8'h02, 32'd31);

    // host reset between the core's two edges of a write, with the host's
    // own port signals reset as well
    mark = serves;
    rp_req = 1'b1;
    rp_write = 1'b1;
    rp_addr = 8'h02;
    rp_wdata = 32'd200;
    wait_serve(mark);
    #1;
    reg_rst_n = 1'b0;
    rp_req = 1'b0;
    rp_write = 1'b0;
    rp_addr = 8'h00;
    rp_wdata = 32'd0;
    #3;
    reg_rst_n = 1'b1;
    @(posedge reg_clk);
    #1;
    check("rp_ack after a host reset", rp_ack, 1'b0);
    wait_reg(10);
    check("serves across a host reset", serves - mark, 1);
    read_reg(8'h02, 32'd200);

    // host reset in mid-transfer mark the core has served, with the
    // request raised again in the first cycle after the reset
    mark = serves;
    rp_req = 1'b1;
    rp_write = 1'b1;
    rp_addr = 8'h02;
    rp_wdata = 32'd17;
    wait_reg(1);
    reg_rst_n = 1'b0;
    rp_req = 1'b0;
    #5;
    reg_rst_n = 1'b1;
    @(posedge reg_reset_n);
    #1;
    transfer(1'b1, 8'h02, 32'd18, rdata, latency);
    read_reg(8'h02, 32'd18);
    if (serves - mark > 3 || serves - mark < 2) begin
      errors++;
      $error("host reset in mid-transfer: %0d serves", serves - mark);
    end

    // host reset with rp_ack high, and while closing
    rp_req = 1'b1;
    rp_write = 1'b0;
    rp_addr = 8'h02;
    while (!rp_ack) wait_reg(1);
    host_reset(20.0);
    rp_req = 1'b0;
    wait_reg(1);
    check("rp_ack after a host reset with rp_ack high", rp_ack, 1'b0);
    wait_reg(6);
    rp_req = 1'b1;
    rp_addr = 8'h03;
    while (!rp_ack) wait_reg(1);
    rp_req = 1'b0;
    wait_reg(1);
    host_reset(20.0);
    wait_reg(1);
    check("rp_ack after a host reset while closing", rp_ack, 1'b0);
    host_recover();
    read_reg(8'h03, 32'd200);

    // an access in the first cycle after each reset ends
    reg_rst_n = 1'b0;
    wait_reg(2);
    reg_rst_n = 1'b1;
    @(posedge reg_clk);
    #1;
    transfer(1'b0, 8'h00, 32'd0, rdata, latency);
    check("read in the first cycle after the host reset", rdata, 32'h4A50_5031);
    rst_n = 1'b0;
    wait_reg(2);
    rst_n = 1'b1;
    @(posedge reg_clk);
    #1;
    transfer(1'b0, 8'h02, 32'd0, rdata, latency);
    check("read in the first cycle after the core reset", rdata, 32'd256);

    wait_reg(4);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
