`timescale 1ns / 1ps

module ppp_lane_tb;

  localparam int GRANT_LATENCY = 16;
  localparam int REQUEST_FALL = 4;
  localparam int CYCLE_LIMIT = 2000000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [15:0] in_i = '0;
  logic [15:0] in_q = '0;
  logic        in_pulse = 1'b0;
  logic        in_parity = 1'b0;
  logic        in_first = 1'b0;
  logic        in_dwell = 1'b0;
  logic        in_abandon = 1'b0;
  logic [15:0] code1_i = '0;
  logic [15:0] code1_q = '0;
  logic [15:0] code2_i = '0;
  logic [15:0] code2_q = '0;
  logic [8:0]  cfg_gates = 9'd256;
  logic [10:0] cfg_prt_short = 11'd200;
  logic [10:0] cfg_prt_long = 11'd300;
  logic [10:0] cfg_trip2_base = 11'd200;
  logic [15:0] cfg_coef0_0 = 16'd4096;
  logic [15:0] cfg_coef0_1 = -16'sd8192;
  logic [15:0] cfg_coef0_2 = 16'd4096;
  logic [15:0] cfg_coef1_0 = 16'd4096;
  logic [15:0] cfg_coef1_1 = -16'sd8192;
  logic [15:0] cfg_coef1_2 = 16'd4096;
  logic        dump_req;
  logic        dump_grant = 1'b0;
  logic        dump_valid;
  logic [63:0] dump_data;
  logic        stat_clear = 1'b0;
  logic [15:0] stat_dwells_dropped;
  logic [15:0] stat_range_dropped;
  logic        bist_start = 1'b0;
  logic        bist_busy;
  logic        bist_done;
  logic [3:0]  bist_fail;
  logic [7:0]  scan_out;

  ppp_lane dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .in_valid            (in_valid),
    .in_i                (in_i),
    .in_q                (in_q),
    .in_pulse            (in_pulse),
    .in_parity           (in_parity),
    .in_first            (in_first),
    .in_dwell            (in_dwell),
    .in_abandon          (in_abandon),
    .code1_i             (code1_i),
    .code1_q             (code1_q),
    .code2_i             (code2_i),
    .code2_q             (code2_q),
    .cfg_gates           (cfg_gates),
    .cfg_prt_short       (cfg_prt_short),
    .cfg_prt_long        (cfg_prt_long),
    .cfg_trip2_base      (cfg_trip2_base),
    .cfg_coef0_0         (cfg_coef0_0),
    .cfg_coef0_1         (cfg_coef0_1),
    .cfg_coef0_2         (cfg_coef0_2),
    .cfg_coef1_0         (cfg_coef1_0),
    .cfg_coef1_1         (cfg_coef1_1),
    .cfg_coef1_2         (cfg_coef1_2),
    .dump_req            (dump_req),
    .dump_grant          (dump_grant),
    .dump_valid          (dump_valid),
    .dump_data           (dump_data),
    .stat_clear          (stat_clear),
    .stat_dwells_dropped (stat_dwells_dropped),
    .stat_range_dropped  (stat_range_dropped),
    .bist_start          (bist_start),
    .bist_busy           (bist_busy),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             (8'd0),
    .scan_out            (scan_out)
  );

  always #5 clk = ~clk;

  int          cycle = 0;
  int          errors = 0;
  logic [63:0] expected [$];
  int          received = 0;
  int          grant_cycle [$];
  int          gap_min = 3;
  int          gap_max = 3;
  int          grants_total = 0;
  int          latency_max = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > CYCLE_LIMIT) begin
      $fatal(1, "cycle limit reached");
    end
  end

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // dump words against the model, in order, and each within 16 cycles of its grant
  always @(posedge clk) begin
    if (rst_n && dump_valid) begin
      if (received >= expected.size()) begin
        fail($sformatf("unexpected dump word %016x", dump_data));
      end else begin
        if (dump_data !== expected[received]) begin
          fail($sformatf("word %0d (bin %0d trip %0d word %0d) is %016x, model %016x",
                         received, (received % 1536) / 6, ((received % 1536) / 3) % 2 + 1,
                         received % 3, dump_data, expected[received]));
        end
        if (received / 3 < grant_cycle.size()) begin
          if (cycle - grant_cycle[received / 3] > latency_max) begin
            latency_max = cycle - grant_cycle[received / 3];
          end
          if (cycle - grant_cycle[received / 3] > GRANT_LATENCY) begin
            fail($sformatf("word %0d came %0d cycles after its grant", received,
                           cycle - grant_cycle[received / 3]));
          end
        end
      end
      received <= received + 1;
    end
  end

  // the engine side: 512 grants per request, spaced by gap_min to gap_max cycles
  initial begin : engine
    int gap;
    int waited;
    @(posedge rst_n);
    forever begin
      @(negedge clk);
      if (dump_req) begin
        for (int k = 0; k < 512; k++) begin
          dump_grant = 1'b1;
          grant_cycle.push_back(cycle);
          grants_total++;
          @(negedge clk);
          dump_grant = 1'b0;
          gap = $urandom_range(gap_max, gap_min);
          repeat (gap - 1) @(negedge clk);
        end
        waited = 0;
        while (dump_req && waited < 32) begin
          @(negedge clk);
          waited++;
        end
        if (waited > REQUEST_FALL) begin
          fail($sformatf("dump_req still high %0d cycles after the last grant", waited));
        end
        repeat (16) @(negedge clk);
      end
    end
  end

  // macro schedule: a read must never meet a write-back in the same port cycle
  always @(posedge clk) begin
    if (rst_n && !dut.clearing) begin
      if (dut.u_hist_access.write_due && dut.u_hist_access.read) fail("u_hist read lost");
      if (dut.u_a_access.write_due && dut.u_a_access.read) fail("u_acc_a read lost");
      if (dut.u_b_access.write_due && dut.u_b_access.read) fail("u_acc_b read lost");
      if (dut.u_c_access.write_due && dut.u_c_access.read) fail("u_acc_c read lost");
    end
  end

  task automatic step(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic run_bist(input int fault);
    int waited;
    if (fault[0]) force dut.hist_dout[5] = 1'b0;
    if (fault[1]) force dut.a_dout[40] = 1'b1;
    if (fault[2]) force dut.b_dout[63] = 1'b0;
    if (fault[3]) force dut.c_dout[0] = 1'b1;
    bist_start = 1'b1;
    step(1);
    bist_start = 1'b0;
    step(3);
    if (!bist_busy || bist_done) fail("bist did not start");
    waited = 0;
    while (!bist_done && waited < 20000) begin
      step(1);
      waited++;
    end
    if (!bist_done) fail("bist did not finish");
    if (bist_busy) fail("bist_busy high with bist_done");
    if (bist_fail !== fault[3:0]) fail($sformatf("bist_fail %b, expected %b", bist_fail, fault[3:0]));
    $display("bist: fault mask %b, fail %b, %0d cycles", fault[3:0], bist_fail, waited + 4);
    release dut.hist_dout[5];
    release dut.a_dout[40];
    release dut.b_dout[63];
    release dut.c_dout[0];
    // clear sweep after bist
    step(530);
  endtask

  initial begin : driver
    string       stim_name;
    string       expect_name;
    string       command;
    int          stim;
    int          words;
    int          status;
    int          values [10];
    logic [63:0] word;
    int          waited;

    if (!$value$plusargs("stim=%s", stim_name) || !$value$plusargs("expect=%s", expect_name)) begin
      $fatal(1, "usage: +stim=FILE +expect=FILE");
    end
    words = $fopen(expect_name, "r");
    if (words == 0) $fatal(1, "cannot open %s", expect_name);
    while ($fscanf(words, "%h", word) == 1) begin
      expected.push_back(word);
    end
    $fclose(words);
    stim = $fopen(stim_name, "r");
    if (stim == 0) $fatal(1, "cannot open %s", stim_name);

    step(5);
    rst_n = 1'b1;

    forever begin
      status = $fscanf(stim, "%s", command);
      if (status != 1) $fatal(1, "%s: no end command", stim_name);
      if (command == "end") break;
      case (command)
        "wait": begin
          void'($fscanf(stim, "%d", values[0]));
          step(values[0]);
        end
        "sample": begin
          status = $fscanf(stim, "%d %d %d %d %d %d %d %d %d %d", values[0], values[1], values[2],
                           values[3], values[4], values[5], values[6], values[7], values[8], values[9]);
          if (status != 10) $fatal(1, "bad sample line");
          in_valid = 1'b1;
          in_i = 16'(values[0]);
          in_q = 16'(values[1]);
          in_pulse = values[2][0];
          in_parity = values[3][0];
          in_first = values[4][0];
          in_dwell = values[5][0];
          if (values[2][0]) begin
            code1_i = 16'(values[6]);
            code1_q = 16'(values[7]);
            code2_i = 16'(values[8]);
            code2_q = 16'(values[9]);
          end
          step(1);
          in_valid = 1'b0;
          in_pulse = 1'bx;
          in_parity = 1'bx;
          in_first = 1'bx;
          in_dwell = 1'bx;
        end
        "cfg": begin
          status = $fscanf(stim, "%d %d %d %d %d %d %d %d %d %d", values[0], values[1], values[2],
                           values[3], values[4], values[5], values[6], values[7], values[8], values[9]);
          if (status != 10) $fatal(1, "bad cfg line");
          cfg_gates = 9'(values[0]);
          cfg_prt_short = 11'(values[1]);
          cfg_prt_long = 11'(values[2]);
          cfg_trip2_base = 11'(values[3]);
          cfg_coef0_0 = 16'(values[4]);
          cfg_coef0_1 = 16'(values[5]);
          cfg_coef0_2 = 16'(values[6]);
          cfg_coef1_0 = 16'(values[7]);
          cfg_coef1_1 = 16'(values[8]);
          cfg_coef1_2 = 16'(values[9]);
        end
        "abandon": begin
          in_abandon = 1'b1;
          step(1);
          in_abandon = 1'b0;
        end
        "grantgap": begin
          void'($fscanf(stim, "%d %d", gap_min, gap_max));
        end
        "words": begin
          void'($fscanf(stim, "%d", values[0]));
          waited = 0;
          while (received < values[0] && waited < 200000) begin
            step(1);
            waited++;
          end
          if (received != values[0]) fail($sformatf("%0d dump words, expected %0d", received, values[0]));
        end
        "bist": begin
          void'($fscanf(stim, "%d", values[0]));
          run_bist(values[0]);
        end
        "stats": begin
          void'($fscanf(stim, "%d %d", values[0], values[1]));
          if (values[0] >= 0 && stat_dwells_dropped != 16'(values[0]))
            fail($sformatf("stat_dwells_dropped %0d, expected %0d", stat_dwells_dropped, values[0]));
          if (values[1] >= 0 && stat_range_dropped != 16'(values[1]))
            fail($sformatf("stat_range_dropped %0d, expected %0d", stat_range_dropped, values[1]));
        end
        "clear": begin
          stat_clear = 1'b1;
          step(1);
          stat_clear = 1'b0;
        end
        default: $fatal(1, "unknown command %s", command);
      endcase
    end

    step(40);
    if (received != expected.size()) fail($sformatf("%0d of %0d dump words", received, expected.size()));
    if (scan_out !== 8'd0) fail("scan_out not tied low");
    $display("%s: %0d words, %0d grants, longest grant to word %0d cycles, %0d cycles run",
             stim_name, received, grants_total, latency_max, cycle);
    if (errors != 0) begin
      $fatal(1, "FAIL %s: %0d errors", stim_name, errors);
    end
    $display("PASS %s", stim_name);
    $finish;
  end

endmodule
