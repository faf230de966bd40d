`timescale 1ns/1ps

module jinjar_ppp_tb;

  // case file layout, shared with tests/gen_cases.py
  localparam int MAGIC = 32'h4A505054;
  localparam int P_CONFIG = 1;
  localparam int P_TARGETS = 14;
  localparam int P_DUMPS = 15;
  localparam int P_PULSES = 16;
  localparam int P_PULSE_BASE = 20;
  localparam int P_SEED = 24;
  localparam int P_NOISE = 28;
  localparam int P_STRICT = 32;
  localparam int P_READY_COUNT = 33;
  localparam int P_READY = 34;
  localparam int P_COUNTERS = 50;
  localparam int P_RECORDS = 66;
  localparam int P_FIGURE_DUMPS = 67;
  localparam int P_FIGURE_PULSE = 68;
  localparam int P_WATCHDOG = 72;
  localparam int P_SEGMENT_COUNT = 73;
  localparam int P_SEGMENT = 74;
  localparam int P_JUNK = 79;
  localparam int P_TEST = 80;
  localparam int TARGET_BASE = 256;
  localparam int PULSE_WORDS = 8;
  localparam int STIM_WORDS = 1 << 16;
  localparam int MAX_RECORDS = 16384;
  localparam int MAX_DUMPS = MAX_RECORDS / 512;
  localparam logic [31:0] SKIP = 32'hFFFF_FFFF;

  // registers
  localparam logic [7:0] A_ID = 8'h00;
  localparam logic [7:0] A_CTRL = 8'h01;
  localparam logic [7:0] A_GATES = 8'h02;
  localparam logic [7:0] A_PRT_SHORT = 8'h03;
  localparam logic [7:0] A_PRT_LONG = 8'h04;
  localparam logic [7:0] A_TRIP2_BASE = 8'h05;
  localparam logic [7:0] A_CODE = 8'h06;
  localparam logic [7:0] A_STAGGER = 8'h07;
  localparam logic [7:0] A_FILT0_C0 = 8'h08;
  localparam logic [7:0] A_BIST_CTRL = 8'h10;
  localparam logic [7:0] A_BIST_STATUS = 8'h11;
  localparam logic [7:0] A_BIST_FAIL = 8'h12;
  localparam logic [7:0] A_STATUS = 8'h13;
  localparam logic [7:0] A_LANE = 8'h20;
  localparam logic [7:0] A_RECORDS = 8'h30;
  localparam logic [31:0] ID_VALUE = 32'h4A50_5031;

  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_ONE_IN_8 = 2;

  // clocks and resets
  real period_ns;
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;

  initial begin
    clk = 1'b0;
    reg_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #7.3;
        forever #20.0 reg_clk = ~reg_clk;
      end
    join_none
  end

  // design ports
  logic [3:0] bf_valid;
  logic [3:0] bf_pulse;
  logic [3:0] bf_parity;
  logic [3:0] bf_dwell;
  logic [15:0] bf_i [4];
  logic [15:0] bf_q [4];
  logic rec_valid;
  logic [63:0] rec_data;
  logic rec_ready;
  logic rp_req;
  logic rp_write;
  logic [7:0] rp_addr;
  logic [31:0] rp_wdata;
  logic rp_ack;
  logic [31:0] rp_rdata;
  logic [44:0] scan_out;

  jinjar_ppp dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .bf0_valid  (bf_valid[0]),
    .bf0_i      (bf_i[0]),
    .bf0_q      (bf_q[0]),
    .bf0_pulse  (bf_pulse[0]),
    .bf0_parity (bf_parity[0]),
    .bf0_dwell  (bf_dwell[0]),
    .bf1_valid  (bf_valid[1]),
    .bf1_i      (bf_i[1]),
    .bf1_q      (bf_q[1]),
    .bf1_pulse  (bf_pulse[1]),
    .bf1_parity (bf_parity[1]),
    .bf1_dwell  (bf_dwell[1]),
    .bf2_valid  (bf_valid[2]),
    .bf2_i      (bf_i[2]),
    .bf2_q      (bf_q[2]),
    .bf2_pulse  (bf_pulse[2]),
    .bf2_parity (bf_parity[2]),
    .bf2_dwell  (bf_dwell[2]),
    .bf3_valid  (bf_valid[3]),
    .bf3_i      (bf_i[3]),
    .bf3_q      (bf_q[3]),
    .bf3_pulse  (bf_pulse[3]),
    .bf3_parity (bf_parity[3]),
    .bf3_dwell  (bf_dwell[3]),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_ready  (rec_ready),
    .rp_req     (rp_req),
    .rp_write   (rp_write),
    .rp_addr    (rp_addr),
    .rp_wdata   (rp_wdata),
    .rp_ack     (rp_ack),
    .rp_rdata   (rp_rdata),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (45'd0),
    .scan_out   (scan_out)
  );

  // run state
  string test_name;
  int errors;
  int checks;
  int cycle;
  logic [31:0] stim [STIM_WORDS];
  logic [63:0] expected [MAX_RECORDS];
  logic [31:0] phasor_table [256];

  function automatic int param(int index);
    return int'(stim[index]);
  endfunction

  function automatic string decode(logic [63:0] r);
    return $sformatf("lane %0d trip %0d bin %0d sat %0d pinv %0d vinv %0d winv %0d power %0d velocity %0d width %0d count %0d",
                     r[63:62], r[61], r[60:53], r[52], r[51], r[50], r[49], r[48:37],
                     $signed(r[36:21]), r[20:10], r[9:0]);
  endfunction

  int error_print_limit;

  task automatic fail(string message);
    errors++;
    if (errors <= error_print_limit) $display("ERROR %0t ns cycle %0d: %s", $time, cycle, message);
  endtask

  task automatic expect_equal(string what, logic [31:0] actual, logic [31:0] wanted);
    checks++;
    if (actual !== wanted) fail($sformatf("%s is 0x%08h, expected 0x%08h", what, actual, wanted));
  endtask

  task automatic finish_run();
    if (errors == 0 && checks > 0) begin
      $display("checks %0d", checks);
      $display("BENCH PASS");
    end else begin
      $display("checks %0d errors %0d", checks, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // register port host
  logic host_write = 1'b0;
  logic reg_judged = 1'b0;

  logic host_busy = 1'b0;

  // The host drives the register port 1 ns after the reg_clk edge. A
  // zero-delay netlist otherwise saw rp_req change at the same edge in some
  // flops and not in others, and its handshake locked in ACK.
  task automatic host_start(logic write, logic [7:0] addr, logic [31:0] data);
    @(posedge reg_clk);
    host_busy = 1'b1;
    rp_write <= #1 write;
    rp_addr <= #1 addr;
    rp_wdata <= #1 data;
    rp_req <= #1 1'b1;
    host_write = write;
  endtask

  task automatic host_wait_ack(output logic [31:0] data, input int limit = 64);
    int waited;
    waited = 0;
    while (rp_ack !== 1'b1 && waited < limit) begin
      @(posedge reg_clk);
      waited++;
    end
    data = rp_rdata;
    if (rp_ack !== 1'b1) fail($sformatf("register port: no rp_ack within %0d reg_clk cycles (addr 0x%02h)", limit, rp_addr));
  endtask

  task automatic host_close(input int limit = 64);
    int waited;
    rp_req <= #1 1'b0;
    @(posedge reg_clk);
    waited = 0;
    while (rp_ack !== 1'b0 && waited < limit) begin
      @(posedge reg_clk);
      waited++;
    end
    if (rp_ack !== 1'b0) fail("register port: rp_ack does not fall after rp_req");
    host_busy = 1'b0;
  endtask

  task automatic reg_write(logic [7:0] addr, logic [31:0] data);
    logic [31:0] ignored;
    host_start(1'b1, addr, data);
    @(posedge reg_clk);
    host_wait_ack(ignored);
    host_close();
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] data);
    host_start(1'b0, addr, 32'd0);
    @(posedge reg_clk);
    host_wait_ack(data);
    host_close();
  endtask

  task automatic reg_expect(logic [7:0] addr, logic [31:0] wanted, string what, logic [31:0] mask = SKIP);
    logic [31:0] value;
    reg_read(addr, value);
    checks++;
    if ((value & mask) !== (wanted & mask))
      fail($sformatf("%s (0x%02h) reads 0x%08h, expected 0x%08h", what, addr, value & mask, wanted & mask));
  endtask

  // rp_rdata is 0 while rp_ack is low and after a write, and rp_ack answers only a request
  logic rp_ack_before;
  logic rp_req_before;
  always @(posedge reg_clk) begin
    if (reg_judged && reg_rst_n) begin
      if (rp_ack !== 1'b1 && rp_rdata !== 32'd0)
        fail($sformatf("rp_rdata 0x%08h while rp_ack is low", rp_rdata));
      if (rp_ack === 1'b1 && host_write && rp_rdata !== 32'd0)
        fail($sformatf("rp_rdata 0x%08h after a write", rp_rdata));
      if (rp_ack === 1'b1 && !rp_ack_before && !rp_req_before)
        fail("rp_ack rose with rp_req low");
    end
    rp_ack_before <= (rp_ack === 1'b1);
    rp_req_before <= rp_req;
  end

  logic ack_rise_judged = 1'b0;
  always @(posedge rp_ack)
    if (ack_rise_judged && rp_req !== 1'b1) fail("rp_ack rose while rp_req is low");

  // stimulus time, which stops while a dwell waits for earlier dumps
  int stime = 0;
  logic running = 1'b0;
  logic hold_stimulus = 1'b0;
  logic [3:0] blocked;
  int dumps_done;
  int dumps_done_cycle;

  always @(posedge clk) if (running && blocked == 4'd0 && !hold_stimulus) stime <= stime + 1;

  // beamformer streams
  logic case_loaded = 1'b0;
  logic raw_on = 1'b0;
  logic raw_valid = 1'b0;
  logic raw_pulse = 1'b0;
  logic raw_parity = 1'b0;
  logic raw_dwell = 1'b0;
  int stream_pulse [4];
  int pulse_started [4];
  logic [3:0] stream_done;
  int figure_cycle [4];

  function automatic logic [31:0] xorshift(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic logic [15:0] clamp16(longint value);
    if (value > 32767) return 16'h7FFF;
    if (value < -32768) return 16'h8000;
    return value[15:0];
  endfunction

  function automatic logic [31:0] make_sample(int lane, int base, int gate, logic [31:0] noise);
    longint total_i;
    longint total_q;
    logic [31:0] codes;
    logic [31:0] times;
    total_i = 0;
    total_q = 0;
    codes = stim[base + 2];
    times = stim[base + 3];
    for (int t = 0; t < param(P_TARGETS); t++) begin
      logic [31:0] kind;
      logic [31:0] reach_span;
      logic [31:0] motion;
      int reach;
      logic [7:0] phase;
      longint amplitude;
      kind = stim[TARGET_BASE + 4 * t];
      reach_span = stim[TARGET_BASE + 4 * t + 1];
      amplitude = longint'(stim[TARGET_BASE + 4 * t + 2]);
      motion = stim[TARGET_BASE + 4 * t + 3];
      if (!kind[lane] || !times[16 + t]) continue;
      if (kind[4]) begin
        reach = gate + int'(codes[26:16]);
        phase = codes[15:8] + motion[15:8] + motion[7:0] * times[15:8];
      end else begin
        reach = gate;
        phase = codes[7:0] + motion[15:8] + motion[7:0] * times[7:0];
      end
      if (reach < int'(reach_span[15:0]) || reach > int'(reach_span[31:16])) continue;
      total_i += (amplitude * longint'($signed(phasor_table[phase][31:16]))) >>> 15;
      total_q += (amplitude * longint'($signed(phasor_table[phase][15:0]))) >>> 15;
    end
    if (param(P_NOISE + lane) < 16) begin
      total_i += longint'($signed(noise[15:0])) >>> param(P_NOISE + lane);
      total_q += longint'($signed(noise[31:16])) >>> param(P_NOISE + lane);
    end
    return {clamp16(total_i), clamp16(total_q)};
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_stream
    int pulse;
    int gate;
    int started;
    int last_cycle;
    logic done;
    logic [31:0] noise_state;
    logic [31:0] junk;
    logic valid;
    logic [15:0] sample_i;
    logic [15:0] sample_q;
    logic first_gate;
    logic parity;
    logic dwell_tag;
    int base;
    int next_cycle;
    logic [31:0] flags;
    logic waiting;

    assign stream_pulse[lane] = pulse;
    assign pulse_started[lane] = started;
    assign stream_done[lane] = done;
    assign figure_cycle[lane] = last_cycle;
    assign blocked[lane] = waiting;
    assign bf_valid[lane] = valid;
    assign bf_i[lane] = sample_i;
    assign bf_q[lane] = sample_q;
    assign bf_pulse[lane] = first_gate;
    assign bf_parity[lane] = parity;
    assign bf_dwell[lane] = dwell_tag;

    initial begin
      pulse = 0;
      gate = 0;
      started = -1;
      last_cycle = 0;
      done = 1'b1;
      noise_state = 32'd0;
      junk = 32'h9E37_79B9 + lane;
      valid = 1'b0;
      sample_i = 16'd0;
      sample_q = 16'd0;
      first_gate = 1'b0;
      parity = 1'b0;
      dwell_tag = 1'b0;
    end

    always_comb begin
      base = param(P_PULSE_BASE + lane) + PULSE_WORDS * pulse;
      flags = stim[base + 1];
      next_cycle = param(base) + gate * int'(flags[13:10]);
      if (gate == param(base + 4)) next_cycle = next_cycle - param(base + 5);
      waiting = running && !done && next_cycle == stime
                && (hold_stimulus || gate == 0 && flags[17]
                    && (dumps_done < int'(flags[27:18]) || cycle - dumps_done_cycle < 32));
    end

    // the ports carry junk outside valid samples, and the tags outside gate 0, in every run but the workload
    always @(posedge clk) begin
      logic junk_on;
      junk_on = param(P_JUNK) != 0;
      junk <= xorshift(junk);
      valid <= 1'b0;
      first_gate <= junk_on && junk[0];
      parity <= junk_on && junk[1];
      dwell_tag <= junk_on && junk[2];
      if (junk_on) begin
        sample_i <= junk[31:16];
        sample_q <= junk[23:8];
      end
      if (!running) begin
        noise_state <= stim[P_SEED + lane];
        done <= param(P_PULSES + lane) == 0;
      end
      if (running && !done) begin
        if (next_cycle < stime) fail($sformatf("stream %0d fell behind its stimulus", lane));
        if (next_cycle == stime && !waiting) begin
          logic [31:0] noise;
          logic [31:0] value;
          noise = xorshift(noise_state);
          noise_state <= noise;
          value = make_sample(lane, base, gate, noise);
          valid <= 1'b1;
          sample_i <= value[31:16];
          sample_q <= value[15:0];
          first_gate <= gate == 0 && flags[16];
          parity <= gate == 0 || !junk_on ? flags[14] : junk[1];
          dwell_tag <= gate == 0 ? flags[15] : junk_on && junk[2];
          if (gate == 0) started <= pulse;
          if (gate + 1 == int'(flags[9:0])) begin
            if (pulse == param(P_FIGURE_PULSE + lane)) last_cycle <= cycle;
            gate <= 0;
            pulse <= pulse + 1;
            if (pulse + 1 == param(P_PULSES + lane)) done <= 1'b1;
          end else begin
            gate <= gate + 1;
          end
        end
      end
      // pulses that a run drives itself, outside the case's stimulus
      if (raw_on) begin
        valid <= raw_valid;
        first_gate <= raw_pulse;
        parity <= raw_parity;
        dwell_tag <= raw_dwell;
        sample_i <= 16'h0800;
        sample_q <= 16'hF800;
      end
    end
  end

  // one pulse of GATES samples, 4 cycles apart, on all four streams at once
  task automatic raw_send_pulse(int gates, logic tag, logic pulse_parity);
    for (int g = 0; g < gates; g++) begin
      @(posedge clk);
      raw_valid <= 1'b1;
      raw_pulse <= g == 0;
      raw_dwell <= g == 0 && tag;
      raw_parity <= pulse_parity;
      @(posedge clk);
      raw_valid <= 1'b0;
      raw_pulse <= 1'b0;
      raw_dwell <= 1'b0;
      repeat (2) @(posedge clk);
    end
  endtask

  // rec_ready pattern
  int ready_force;

  always @(posedge clk) begin
    int mode;
    mode = READY_HIGH;
    if (running)
      for (int s = 0; s < param(P_READY_COUNT); s++)
        if (stime >= param(P_READY + 2 * s)) mode = param(P_READY + 2 * s + 1);
    if (ready_force >= 0) mode = ready_force;
    case (mode)
      READY_LOW: rec_ready <= 1'b0;
      READY_ONE_IN_8: rec_ready <= cycle % 8 == 0;
      default: rec_ready <= 1'b1;
    endcase
  end

  // record checker
  logic records_judged = 1'b0;
  logic flush_request = 1'b0;
  int segment;
  int dump_index;
  int dump_position;
  logic dump_done [MAX_DUMPS];
  int records_checked;
  int figure_done_cycle;
  int low_bins_checked;
  int sat_records;
  logic valid_before;
  logic ready_before;
  logic [63:0] data_before;
  int reset_cycles;

  function automatic int segment_start(int index);
    return index == 0 ? 0 : param(P_SEGMENT + index - 1);
  endfunction

  function automatic int segment_end(int index);
    return index < param(P_SEGMENT_COUNT) ? param(P_SEGMENT + index) : param(P_DUMPS);
  endfunction

  task automatic purpose_check(logic [63:0] r);
    if (test_name == "single_parity" && r[61] && int'(r[60:53]) < param(P_TEST)) begin
      checks++;
      low_bins_checked++;
      if (!r[50] || !r[49] || r[9:0] == 0)
        fail($sformatf("trip-2 bin reached by one parity lacks velocity_invalid, width_invalid or count: %s", decode(r)));
    end
    if (r[52]) sat_records++;
  endtask

  task automatic take_record(logic [63:0] r);
    if (dump_position == 0) begin
      dump_index = -1;
      for (int d = segment_start(segment); d < segment_end(segment); d++) begin
        if (!dump_done[d] && dump_index < 0) begin
          if (param(P_STRICT) != 0) dump_index = d;
          else if (expected[512 * d][63:62] == r[63:62]) dump_index = d;
        end
      end
      if (dump_index < 0) begin
        fail($sformatf("record with no dump expected: %s", decode(r)));
        return;
      end
    end
    checks++;
    records_checked++;
    if (r !== expected[512 * dump_index + dump_position]) begin
      fail($sformatf("record %0d of dump %0d differs", dump_position, dump_index));
      if (errors <= error_print_limit) begin
        $display("  expected %016h %s", expected[512 * dump_index + dump_position], decode(expected[512 * dump_index + dump_position]));
        $display("  actual   %016h %s", r, decode(r));
      end
    end
    purpose_check(r);
    dump_position++;
    if (dump_position == 512) begin
      dump_done[dump_index] = 1'b1;
      dump_position = 0;
      dumps_done++;
      dumps_done_cycle = cycle;
      if (dumps_done == param(P_FIGURE_DUMPS)) figure_done_cycle = cycle;
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) reset_cycles++;
    else reset_cycles = 0;
    if (flush_request) begin
      for (int d = segment_start(segment); d < segment_end(segment); d++)
        if (!dump_done[d]) begin
          dump_done[d] = 1'b1;
          dumps_done++;
        end
      segment++;
      dump_position = 0;
      dumps_done_cycle = cycle;
      flush_request = 1'b0;
    end
    if (reset_cycles >= 2 && rec_valid !== 1'b0) fail("rec_valid is not low in reset");
    if (records_judged && rst_n) begin
      if (valid_before && !ready_before && reset_cycles == 0) begin
        if (rec_valid !== 1'b1) fail("rec_valid fell without a transfer");
        else if (rec_data !== data_before) fail("rec_data changed while rec_ready was low");
      end
      if (rec_valid === 1'b1 && rec_ready) take_record(rec_data);
      else if (rec_valid !== 1'b0 && rec_valid !== 1'b1) fail("rec_valid unknown");
    end
    valid_before = rec_valid === 1'b1 && rst_n;
    ready_before = rec_ready;
    data_before = rec_data;
  end

  // watchdog
  initial begin
    wait (case_loaded);
    repeat (param(P_WATCHDOG)) @(posedge clk);
    fail($sformatf("watchdog: run not finished after %0d cycles (%0d of %0d dumps, stime %0d)",
                   param(P_WATCHDOG), dumps_done, param(P_DUMPS), stime));

    // state at the time-out, when the register port is free
    repeat (200) if (host_busy) @(posedge reg_clk);
    if (!host_busy) begin
      logic [31:0] value;
      reg_read(A_STATUS, value);
      $display("  STATUS 0x%08h", value);
      for (int lane = 0; lane < 4; lane++) begin
        logic [31:0] counts [4];
        for (int k = 0; k < 4; k++) reg_read(A_LANE + 8'(4 * lane + k), counts[k]);
        $display("  lane %0d: samples dropped %0d, tag errors %0d, dwells dropped %0d, range dropped %0d",
                 lane, counts[0], counts[1], counts[2], counts[3]);
      end
    end
    finish_run();
  end

  // common steps
  task automatic load_case();
    for (int w = 0; w < STIM_WORDS; w++) stim[w] = 32'd0;
    for (int r = 0; r < MAX_RECORDS; r++) expected[r] = 64'd0;
    $readmemh("tests/cases/phasor.hex", phasor_table);
    $readmemh({"tests/cases/", test_name, ".rec"}, expected);
    $readmemh({"tests/cases/", test_name, ".hex"}, stim);
    if (stim[0] != MAGIC) begin
      $display("BENCH FAIL: tests/cases/%s.hex missing or not a case file", test_name);
      $finish;
      return;
    end
    if (param(P_DUMPS) > MAX_DUMPS) begin
      $display("BENCH FAIL: case has more dumps than the bench holds");
      $finish;
      return;
    end
    $display("case %s: %0d dumps, cordic stages assumed %0d", test_name, param(P_DUMPS), param(P_CONFIG + 12));
  endtask

  task automatic reset_both();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    #3.1;
    reg_rst_n = 1'b1;
    #11.7;
    rst_n = 1'b1;
    records_judged = 1'b1;
    reg_judged = 1'b1;
    repeat (3) @(posedge reg_clk);
  endtask

  task automatic configure(bit read_back = 1);
    for (int r = 0; r < 12; r++) reg_write(A_GATES + r[7:0], stim[P_CONFIG + r]);
    if (read_back)
      for (int r = 0; r < 12; r++)
        reg_expect(A_GATES + r[7:0], stim[P_CONFIG + r], "configuration register", r < 6 ? SKIP : 32'h0000_FFFF);
  endtask

  task automatic start_streams();
    @(posedge clk);
    running <= 1'b1;
  endtask

  task automatic wait_pulse(int lane, int pulse);
    while (pulse_started[lane] < pulse) @(posedge clk);
  endtask

  task automatic wait_finished(int tail = 3000, int dumps = -1);
    if (dumps < 0) dumps = param(P_DUMPS);
    while (!(stream_done == 4'hF && dumps_done == dumps)) @(posedge clk);
    repeat (tail) @(posedge clk);
  endtask

  task automatic wait_finished_within(int limit, int tail = 3000);
    int waited;
    waited = 0;
    while (!(stream_done == 4'hF && dumps_done == param(P_DUMPS)) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (dumps_done < param(P_DUMPS))
      fail($sformatf("%0d of %0d dumps out %0d cycles later", dumps_done, param(P_DUMPS), limit));
    repeat (tail) @(posedge clk);
  endtask

  task automatic check_counters(logic [31:0] status_wanted = 32'd0);
    for (int lane = 0; lane < 4; lane++)
      for (int k = 0; k < 4; k++)
        if (stim[P_COUNTERS + 4 * lane + k] != SKIP)
          reg_expect(A_LANE + 8'(4 * lane + k), stim[P_COUNTERS + 4 * lane + k],
                     $sformatf("lane %0d counter %0d", lane, k));
    if (stim[P_RECORDS] != SKIP) reg_expect(A_RECORDS, stim[P_RECORDS], "RECORDS");
    reg_expect(A_STATUS, status_wanted, "STATUS at the end");
  endtask

  task automatic run_traffic();
    configure();
    reg_write(A_CTRL, 32'd1);
    start_streams();
    wait_finished();
    check_counters();
  endtask

  // runs
  task automatic test_workload();
    int last_sample;
    run_traffic();
    last_sample = 0;
    for (int lane = 0; lane < 4; lane++) if (figure_cycle[lane] > last_sample) last_sample = figure_cycle[lane];
    $display("FIGURE dump_cycles %0d", figure_done_cycle - last_sample);
  endtask

  task automatic test_throttle();
    configure();
    reg_write(A_CTRL, 32'd1);
    start_streams();

    // FIFO full, lane 0 dumped, lanes 1 to 3 waiting while the second dwell starts
    while (stime < param(P_TEST)) @(posedge clk);
    reg_expect(A_STATUS, {15'd0, 10'd512, 1'b0, 4'b1110, 2'b00}, "STATUS with the FIFO full", 32'h0001_FFBC);
    wait_finished();
    check_counters();
  endtask

  task automatic test_saturation();
    run_traffic();
    checks++;
    if (sat_records != param(P_TEST)) fail($sformatf("%0d records with sat, expected %0d", sat_records, param(P_TEST)));
  endtask

  task automatic test_single_parity();
    run_traffic();
    checks++;
    if (low_bins_checked != 4 * param(P_TEST)) fail($sformatf("only %0d trip-2 bins of one parity checked", low_bins_checked));

    // CTRL.CLEAR clears every counter, LANE_RANGE_DROPPED among them, which this run has made non-zero
    reg_write(A_CTRL, 32'h3);
    for (int a = 0; a < 16; a++) reg_expect(A_LANE + 8'(a), 32'd0, "lane counter after CLEAR");
    reg_expect(A_RECORDS, 32'd0, "RECORDS after CLEAR");
    reg_expect(A_CTRL, 32'h1, "CTRL after CLEAR");
  endtask

  task automatic test_bist();
    logic [31:0] value;
    int polls;
    int read_cycle;
    int enable_cycle;
    int sync_cycle;
    int pulse_cycle;

    // first run, refused requests while busy
    reg_write(A_BIST_CTRL, 32'd1);
    reg_expect(A_BIST_STATUS, 32'h1, "BIST_STATUS.BUSY after START", 32'h1);
    reg_write(A_CTRL, 32'd1);
    reg_write(A_GATES, 32'd16);
    reg_expect(A_CTRL, 32'd0, "CTRL after ENABLE while BIST busy");
    reg_expect(A_GATES, 32'd256, "GATES after a write while BIST busy");
    reg_write(A_BIST_CTRL, 32'd1);
    reg_expect(A_STATUS, 32'h3, "STATUS.CFG_ERROR and BIST_REFUSED while BIST busy", 32'h3);
    polls = 0;
    do begin
      reg_read(A_BIST_STATUS, value);
      polls++;
    end while (value[0] && polls < 2000);
    expect_equal("BIST_STATUS after the run", value, 32'h6);
    reg_expect(A_BIST_FAIL, 32'd0, "BIST_FAIL");
    reg_write(A_CTRL, 32'h2);
    reg_expect(A_STATUS, 32'd0, "STATUS after CLEAR");

    // refused while enabled
    configure();
    reg_write(A_CTRL, 32'd1);
    reg_write(A_BIST_CTRL, 32'd1);
    reg_expect(A_STATUS, 32'h2, "STATUS.BIST_REFUSED with ENABLE set", 32'h3);
    reg_expect(A_BIST_STATUS, 32'h6, "BIST_STATUS after a refused START");
    reg_write(A_CTRL, 32'h3);

    // refused with records waiting, then a second run
    start_streams();
    while (stime < param(P_TEST)) @(posedge clk);
    reg_write(A_CTRL, 32'd0);
    reg_write(A_BIST_CTRL, 32'd1);
    reg_expect(A_STATUS, 32'h2, "STATUS.BIST_REFUSED with a dump waiting", 32'h3);
    reg_expect(A_BIST_STATUS, 32'h6, "BIST_STATUS after a refused START");
    wait_finished(3000, param(P_TEST + 1));
    check_counters(32'h2);
    reg_write(A_BIST_CTRL, 32'd1);
    polls = 0;
    do begin
      host_start(1'b0, A_BIST_STATUS, 32'd0);
      @(posedge reg_clk);
      host_wait_ack(value);
      read_cycle = cycle;
      host_close();
      polls++;
    end while (value[0] && polls < 2000);
    expect_equal("BIST_STATUS after the second run", value, 32'h6);

    // a dwell right after the run: a tagged one-sample pulse, and 64 cycles later pulse 0 of a
    // two-pulse dwell, which every lane must take, since BUSY falls after the clear sweep
    raw_on = 1'b1;
    fork
      begin
        host_start(1'b1, A_CTRL, 32'h3);
        @(posedge reg_clk);
        host_wait_ack(value);
        enable_cycle = cycle;
        host_close();
      end
      begin
        // a raw pulse reaches the port 2 cycles after the call
        while (cycle < read_cycle + param(P_TEST + 2) - 64 - 2) @(posedge clk);
        raw_send_pulse(1, 1'b1, 1'b0);
        while (cycle < read_cycle + param(P_TEST + 2) - 2) @(posedge clk);
        raw_send_pulse(int'(stim[P_CONFIG]), 1'b0, 1'b1);
        repeat (70) @(posedge clk);
        raw_send_pulse(int'(stim[P_CONFIG]), 1'b1, 1'b0);
        @(posedge clk);
      end
      begin
        while (!(bf_valid[0] && bf_pulse[0])) @(posedge clk);
        sync_cycle = cycle;
        @(posedge clk);
        while (!(bf_valid[0] && bf_pulse[0])) @(posedge clk);
        pulse_cycle = cycle;
      end
    join
    raw_on = 1'b0;
    checks++;
    if (enable_cycle >= sync_cycle)
      fail($sformatf("CTRL.ENABLE acknowledged in cycle %0d, after the tagged pulse in cycle %0d", enable_cycle, sync_cycle));
    expect_equal("cycles from the read of BUSY low to pulse 0", pulse_cycle - read_cycle, param(P_TEST + 2));
    expect_equal("cycles from the tagged pulse to pulse 0", pulse_cycle - sync_cycle, 32'd64);
    $display("after the read of BUSY low: ENABLE acknowledged in %0d cycles, tagged pulse in %0d, pulse 0 in %0d",
             enable_cycle - read_cycle, sync_cycle - read_cycle, pulse_cycle - read_cycle);

    wait_finished_within(8000);
    for (int lane = 0; lane < 4; lane++) begin
      reg_expect(A_LANE + 8'(4 * lane + 1), 32'd0, $sformatf("lane %0d tag errors after a dwell right after BIST", lane));
      reg_expect(A_LANE + 8'(4 * lane + 2), 32'd0, $sformatf("lane %0d dwells dropped after a dwell right after BIST", lane));
    end
    reg_expect(A_RECORDS, 32'd2048, "RECORDS after a dwell right after BIST");
    reg_expect(A_BIST_FAIL, 32'd0, "BIST_FAIL after the second run");
  endtask

  task automatic test_registers();
    logic [31:0] defaults [14];
    logic [7:0] unmapped [8];
    logic [31:0] value;

    // reset values
    defaults = '{ID_VALUE, 32'd0, 32'd256, 32'd200, 32'd300, 32'd200, 32'd8, 32'd2,
                 32'd4096, 32'hE000, 32'd4096, 32'd4096, 32'hE000, 32'd4096};
    for (int a = 0; a < 14; a++)
      reg_expect(8'(a), defaults[a], "reset value", a >= 8 ? 32'h0000_FFFF : SKIP);
    reg_expect(A_BIST_CTRL, 32'd0, "BIST_CTRL");
    reg_expect(A_BIST_STATUS, 32'd0, "BIST_STATUS");
    reg_expect(A_BIST_FAIL, 32'd0, "BIST_FAIL");
    reg_expect(A_STATUS, 32'd0, "STATUS");
    for (int a = 0; a < 16; a++) reg_expect(A_LANE + 8'(a), 32'd0, "lane counter");
    reg_expect(A_RECORDS, 32'd0, "RECORDS");

    // unmapped addresses
    unmapped = '{8'h0E, 8'h0F, 8'h14, 8'h1F, 8'h31, 8'h40, 8'h7F, 8'hFF};
    for (int a = 0; a < 8; a++) begin
      reg_write(unmapped[a], SKIP);
      reg_expect(unmapped[a], 32'd0, "unmapped address");
    end
    for (int a = 0; a < 14; a++)
      reg_expect(8'(a), defaults[a], "register after unmapped writes", a >= 8 ? 32'h0000_FFFF : SKIP);
    reg_expect(A_STATUS, 32'd0, "STATUS after unmapped writes");

    // out-of-range values are refused
    begin
      logic [7:0] addr [7];
      logic [31:0] bad [7];
      addr = '{A_GATES, A_GATES, A_PRT_SHORT, A_PRT_SHORT, A_PRT_LONG, A_STAGGER, A_STAGGER};
      bad = '{32'd0, 32'd257, 32'd0, 32'd2048, 32'd0, 32'd1, 32'd5};
      for (int k = 0; k < 7; k++) begin
        reg_write(addr[k], bad[k]);
        reg_expect(addr[k], defaults[addr[k]], $sformatf("register after out-of-range value %0d", bad[k]));
        reg_expect(A_STATUS, 32'h1, "STATUS.CFG_ERROR after an out-of-range value");
        reg_write(A_CTRL, 32'h2);
        reg_expect(A_STATUS, 32'h0, "STATUS after CLEAR");
        reg_expect(A_CTRL, 32'h0, "CTRL after CLEAR");
      end
    end

    // limits of the ranges are taken
    begin
      logic [7:0] addr [10];
      logic [31:0] good [10];
      addr = '{A_GATES, A_GATES, A_PRT_SHORT, A_PRT_LONG, A_TRIP2_BASE, A_TRIP2_BASE, A_CODE, A_STAGGER, A_FILT0_C0, A_FILT0_C0 + 8'd5};
      good = '{32'd1, 32'd256, 32'd2047, 32'd1, 32'd0, 32'd2047, 32'd255, 32'd4, 32'h8000, 32'h7FFF};
      for (int k = 0; k < 10; k++) begin
        reg_write(addr[k], good[k]);
        reg_expect(addr[k], good[k], "register after a value in range", addr[k] >= A_FILT0_C0 ? 32'h0000_FFFF : SKIP);
      end
      reg_expect(A_STATUS, 32'h0, "STATUS after values in range");
    end

    // traffic: CLEAR and a refused write in the second dwell
    configure();
    reg_write(A_CTRL, 32'd1);
    start_streams();
    wait_pulse(0, param(P_TEST));
    for (int lane = 0; lane < 4; lane++) begin
      reg_expect(A_LANE + 8'(4 * lane), stim[P_CONFIG], "samples dropped ahead of the first dwell");
      reg_expect(A_LANE + 8'(4 * lane + 1), 32'd0, "tag errors");
    end
    reg_expect(A_RECORDS, 32'd2048, "RECORDS after the first dwell");
    reg_write(A_GATES, param(P_TEST + 3));
    reg_expect(A_GATES, stim[P_CONFIG], "GATES after a write while enabled");
    reg_expect(A_STATUS, 32'h1, "STATUS.CFG_ERROR after a write while enabled", 32'h3);
    reg_write(A_CTRL, 32'h3);
    reg_expect(A_RECORDS, 32'd0, "RECORDS after CLEAR");
    reg_expect(A_CTRL, 32'h1, "CTRL after CLEAR");
    reg_expect(A_STATUS, 32'h0, "STATUS after CLEAR", 32'h3);
    for (int a = 0; a < 16; a++) reg_expect(A_LANE + 8'(a), 32'd0, "lane counter after CLEAR");

    // ENABLE off and on in the third dwell
    wait_pulse(0, param(P_TEST + 1));
    reg_write(A_CTRL, 32'd0);
    reg_write(A_CTRL, 32'd1);
    checks++;
    if (stime >= param(P_TEST + 2)) fail("ENABLE came back after the last pulse of the dwell");

    // new configuration between dwells
    while (stime < param(P_TEST + 4)) @(posedge clk);
    hold_stimulus = 1'b1;
    while (dumps_done < param(P_TEST + 17)) @(posedge clk);
    reg_write(A_CTRL, 32'd0);
    for (int r = 0; r < 12; r++) reg_write(A_GATES + r[7:0], stim[P_TEST + 5 + r]);
    for (int r = 0; r < 12; r++)
      reg_expect(A_GATES + r[7:0], stim[P_TEST + 5 + r], "second configuration", r < 6 ? SKIP : 32'h0000_FFFF);
    reg_write(A_CTRL, 32'd1);
    hold_stimulus = 1'b0;
    wait_finished();
    check_counters();
  endtask

  // handshake steps for one reset
  localparam int STEP_IDLE = 0;
  localparam int STEP_REQUEST = 1;
  localparam int STEP_ACK = 2;
  localparam int STEP_CLOSING = 3;

  // a host reset also changes the port, which the transfer in progress must not see
  task automatic host_reset_port();
    rp_req <= #1 1'b0;
    rp_write <= #1 1'b1;
    rp_addr <= #1 A_GATES;
    rp_wdata <= #1 32'd77;
  endtask

  task automatic pulse_reg_reset(int cycles);
    #3.3;
    reg_rst_n = 1'b0;
    host_reset_port();
    #1;
    checks++;
    if (rp_ack !== 1'b0) fail("rp_ack not low with reg_rst_n asserted");
    repeat (cycles) begin
      @(posedge reg_clk);
      if (rp_ack !== 1'b0) fail("rp_ack high while reg_rst_n is asserted");
    end
    #5.9;
    reg_rst_n = 1'b1;
  endtask

  task automatic core_reset(int reg_cycles);
    #4.1;
    rst_n = 1'b0;
    repeat (reg_cycles) @(posedge reg_clk);
    #13.3;
    rst_n = 1'b1;
  endtask

  task automatic reg_reset_step(int step, logic [7:0] addr, logic [31:0] data);
    logic [31:0] value;
    logic [31:0] previous;
    reg_read(addr, previous);
    case (step)
      STEP_IDLE: begin
        reg_write(addr, data);
        pulse_reg_reset(3);
      end
      STEP_REQUEST: begin
        host_start(1'b1, addr, data);
        @(posedge reg_clk);
        if (rp_ack !== 1'b0) fail("rp_ack already high, the request step was missed");
        pulse_reg_reset(3);
        host_write = 1'b0;
        reg_read(addr, value);
        checks++;
        if (value !== data && value !== previous)
          fail($sformatf("write interrupted by reg_rst_n left 0x%08h", value));
        reg_write(addr, data);
      end
      STEP_ACK: begin
        host_start(1'b1, addr, data);
        @(posedge reg_clk);
        host_wait_ack(value);
        pulse_reg_reset(3);
      end
      default: begin
        host_start(1'b1, addr, data);
        @(posedge reg_clk);
        host_wait_ack(value);
        rp_req <= #1 1'b0;
        @(posedge reg_clk);
        if (rp_ack !== 1'b1) fail("no closing phase to reset in");
        pulse_reg_reset(3);
      end
    endcase
    host_write = 1'b0;
    reg_expect(addr, data, $sformatf("register after reg_rst_n at step %0d", step));
  endtask

  task automatic core_reset_step(int step, logic [7:0] addr, logic [31:0] data, logic [31:0] reset_value);
    logic [31:0] value;
    case (step)
      STEP_IDLE: begin
        fork
          core_reset(8);
          begin
            @(posedge reg_clk);
            @(posedge reg_clk);
            host_start(1'b1, addr, data);
            while (rst_n !== 1'b1) begin
              @(posedge reg_clk);
              if (rp_ack !== 1'b0 && rst_n !== 1'b1) fail("rp_ack high while the core is in reset");
            end
          end
        join
        @(posedge reg_clk);
        host_wait_ack(value, 64);
        host_close();
        reg_expect(addr, data, "write started during the core reset");
      end
      STEP_REQUEST: begin
        host_start(1'b1, addr, data);
        if (rp_ack !== 1'b0) fail("rp_ack already high, the request step was missed");
        fork
          core_reset(6);
          begin
            while (rst_n !== 1'b1) begin
              @(posedge reg_clk);
              if (rp_ack !== 1'b0 && rst_n !== 1'b1) fail("rp_ack high while the core is in reset");
            end
          end
        join
        host_wait_ack(value, 64);
        host_close();
        reg_expect(addr, data, "write interrupted by the core reset and made again");
      end
      STEP_ACK: begin
        host_start(1'b1, addr, data);
        @(posedge reg_clk);
        host_wait_ack(value);
        fork
          core_reset(6);
          begin
            repeat (3) @(posedge reg_clk);
            checks++;
            if (rp_ack !== 1'b0) fail("rp_ack did not fall in the core reset");
          end
        join
        host_close();
        reg_expect(addr, reset_value, "register after the core reset at rp_ack");
      end
      default: begin
        host_start(1'b1, addr, data);
        @(posedge reg_clk);
        host_wait_ack(value);
        rp_req <= #1 1'b0;
        @(posedge reg_clk);
        if (rp_ack !== 1'b1) fail("no closing phase to reset in");
        fork
          core_reset(6);
          begin
            repeat (3) @(posedge reg_clk);
            checks++;
            if (rp_ack !== 1'b0) fail("rp_ack did not fall in the core reset");
          end
        join
        @(posedge reg_clk);
        reg_expect(addr, reset_value, "register after the core reset while closing");
      end
    endcase
  endtask

  // limit on each rp_ack in the resets that the host goes on through, about four transfers
  localparam int ACK_LIMIT = 24;

  // a host that reads rp_ack 2 ns after each reg_clk edge, and so can see an rp_ack that a
  // reset later in the same cycle takes away
  task automatic host_see_ack(output logic [31:0] data, input int limit);
    int waited;
    waited = 0;
    do begin
      @(posedge reg_clk);
      #2.0;
      waited++;
    end while (rp_ack !== 1'b1 && waited < limit);
    data = rp_rdata;
    if (rp_ack !== 1'b1) fail($sformatf("register port: no rp_ack within %0d reg_clk cycles (addr 0x%02h)", limit, rp_addr));
  endtask

  task automatic host_hold(int cycles, logic [31:0] data);
    repeat (cycles) begin
      @(posedge reg_clk);
      #2.0;
      if (rp_ack === 1'b1) begin
        checks++;
        if (rp_rdata !== data) fail($sformatf("rp_ack again for the held request with rp_rdata 0x%08h, expected 0x%08h", rp_rdata, data));
      end
    end
  endtask

  task automatic reg_reset_blip();
    reg_rst_n = 1'b0;
    #0.6;
    checks++;
    if (rp_ack !== 1'b0) fail("rp_ack not low with reg_rst_n asserted");
    #0.6;
    reg_rst_n = 1'b1;
  endtask

  task automatic host_transfer(logic write, logic [7:0] addr, logic [31:0] data, logic [31:0] rdata, string what);
    logic [31:0] value;
    host_start(write, addr, data);
    @(posedge reg_clk);
    host_wait_ack(value, ACK_LIMIT);
    expect_equal({"rp_rdata of ", what}, value, rdata);
    host_close();
  endtask

  task automatic test_resets();
    logic [31:0] value;

    // core reset with lanes in mid-dwell and a dump under way
    configure();
    reg_write(A_CTRL, 32'd1);
    start_streams();
    wait_pulse(1, param(P_TEST));
    #2.9;
    rst_n = 1'b0;
    flush_request = 1'b1;
    repeat (20) @(posedge clk);
    #1.7;
    rst_n = 1'b1;
    configure(0);
    reg_write(A_CTRL, 32'd1);
    checks++;
    if (stime >= param(P_TEST + 1)) fail("the block was enabled again too late for the next dwell");
    reg_expect(A_GATES, stim[P_CONFIG], "GATES after the core reset");

    // register port reset alone while records flow
    while (dumps_done < param(P_SEGMENT) + 1) @(posedge clk);
    host_start(1'b0, A_STATUS, 32'd0);
    @(posedge reg_clk);
    pulse_reg_reset(4);
    host_write = 1'b0;
    reg_expect(A_ID, ID_VALUE, "ID read in the first cycle after reg_rst_n");
    reg_expect(A_GATES, stim[P_CONFIG], "GATES after reg_rst_n");
    reg_expect(A_CTRL, 32'd1, "CTRL after reg_rst_n");

    // core reset shorter than a clk period while a dump is under way
    while (stime < param(P_TEST + 2)) @(posedge clk);
    hold_stimulus = 1'b1;
    checks++;
    if (dumps_done != param(P_TEST + 3))
      fail($sformatf("%0d dumps out when the short reset comes, expected %0d", dumps_done, param(P_TEST + 3)));
    // in the dump of lane 0, two cycles after its 30th record is taken: the words of the dump
    // come three to a record, and this cycle meets a record's last word in the moment engine
    while (dump_position < 30) @(posedge clk);
    repeat (2) @(posedge clk);
    #2.1;
    rst_n = 1'b0;
    flush_request = 1'b1;
    #6.0;
    rst_n = 1'b1;
    configure(0);
    reg_write(A_CTRL, 32'd1);
    hold_stimulus = 1'b0;
    wait_finished();
    check_counters();

    // reg_rst_n at each step of the handshake
    reg_write(A_CTRL, 32'd0);
    for (int step = 0; step < 4; step++) reg_reset_step(step, A_PRT_SHORT, 32'h100 + step);

    // a request raised while reg_rst_n is asserted waits for its release
    #3.3;
    reg_rst_n = 1'b0;
    host_reset_port();
    repeat (2) @(posedge reg_clk);
    host_start(1'b1, A_PRT_SHORT, 32'h1AB);
    repeat (6) begin
      @(posedge reg_clk);
      checks++;
      if (rp_ack !== 1'b0) fail("rp_ack high for a request raised while reg_rst_n is asserted");
    end
    #5.9;
    reg_rst_n = 1'b1;
    @(posedge reg_clk);
    host_wait_ack(value, 64);
    host_close();
    reg_expect(A_PRT_SHORT, 32'h1AB, "PRT_SHORT written by a request raised in reg_rst_n");
    reg_expect(A_GATES, stim[P_CONFIG], "GATES after reg_rst_n in transfers to PRT_SHORT");

    // rst_n at each step of the handshake
    core_reset_step(STEP_IDLE, A_GATES, 32'd40, 32'd256);
    core_reset_step(STEP_REQUEST, A_TRIP2_BASE, 32'h77, 32'd200);
    core_reset_step(STEP_ACK, A_CODE, 32'h33, 32'd8);
    core_reset_step(STEP_CLOSING, A_PRT_LONG, 32'h123, 32'd300);

    // short core reset between two reg_clk edges, during a read
    reg_write(A_GATES, 32'd40);
    host_start(1'b0, A_GATES, 32'd0);
    @(posedge reg_clk);
    #5.0;
    rst_n = 1'b0;
    #10.0;
    rst_n = 1'b1;
    @(posedge reg_clk);
    host_wait_ack(value, 64);
    host_close();
    expect_equal("GATES read across a short core reset", value, 32'd256);
    reg_expect(A_ID, ID_VALUE, "ID after a short core reset");

    // reg_rst_n between two clk edges during a write, at each reg_clk cycle of the handshake
    for (int delay = 0; delay < 6; delay++) begin
      logic [31:0] previous;
      logic [31:0] data;
      reg_read(A_PRT_LONG, previous);
      data = 32'h200 + 32'(delay * 37);
      host_start(1'b1, A_PRT_LONG, data);
      repeat (delay) @(posedge reg_clk);
      @(posedge clk);
      #2.0;
      reg_rst_n = 1'b0;
      host_reset_port();
      #3.0;
      reg_rst_n = 1'b1;
      host_write = 1'b0;
      repeat (2) @(posedge reg_clk);
      reg_read(A_PRT_LONG, value);
      checks++;
      if (value !== previous && value !== data)
        fail($sformatf("short reg_rst_n in a write left PRT_LONG 0x%08h (was 0x%08h, written 0x%08h)", value, previous, data));
      reg_write(A_PRT_LONG, data);
      reg_expect(A_PRT_LONG, data, "PRT_LONG written again after a short reg_rst_n");
    end
    reg_expect(A_GATES, 32'd256, "GATES after short reg_rst_n pulses in writes to PRT_LONG");

    // rst_n across one reg_clk edge while rp_ack is high and the host holds rp_req:
    // rp_ack falls while the core is in reset
    host_start(1'b0, A_ID, 32'd0);
    @(posedge reg_clk);
    host_wait_ack(value);
    @(posedge reg_clk);
    #5.0;
    rst_n = 1'b0;
    @(posedge reg_clk);
    #10.0;
    checks++;
    if (rp_ack !== 1'b0) fail("rp_ack still high when rst_n rises, after a core reset across one reg_clk edge");
    rst_n = 1'b1;
    host_close();
    reg_expect(A_ID, ID_VALUE, "ID after a core reset across one reg_clk edge");

    // rst_n between two reg_clk edges while rp_ack is high: the controller keeps rp_ack low
    // from the first reg_clk edge after rst_n rises
    host_start(1'b0, A_ID, 32'd0);
    @(posedge reg_clk);
    host_wait_ack(value);
    @(posedge reg_clk);
    #5.0;
    rst_n = 1'b0;
    #10.0;
    rst_n = 1'b1;
    @(posedge reg_clk);
    #1.0;
    checks++;
    if (rp_ack !== 1'b0) fail("rp_ack high at the first reg_clk edge after a short core reset");
    host_close();

    // a request held through reg_rst_n is started two reg_clk edges later than the same
    // request raised when the port is idle, since the synchronised reg_rst_n is released two
    // reg_clk edges after reg_rst_n rises. The idle request is sampled at an edge a multiple
    // of 5 reg_clk cycles (24 clk cycles) later, so that both see the same clk phase.
    begin
      int held_edges;
      int idle_edges;
      realtime released_edge;
      reg_rst_n = 1'b0;
      host_reset_port();
      repeat (2) @(posedge reg_clk);
      host_start(1'b1, A_PRT_SHORT, 32'h1CD);
      repeat (3) @(posedge reg_clk);
      released_edge = $realtime;
      #5.9;
      reg_rst_n = 1'b1;
      held_edges = 0;
      while (rp_ack !== 1'b1 && held_edges < 64) begin
        @(posedge reg_clk);
        #1.0;
        held_edges++;
      end
      host_close();
      reg_expect(A_PRT_SHORT, 32'h1CD, "PRT_SHORT written by a request held through reg_rst_n");
      while ($realtime < released_edge + 40.0 * 20 + 1.0) @(posedge reg_clk);
      host_start(1'b0, A_ID, 32'd0);
      idle_edges = 0;
      while (rp_ack !== 1'b1 && idle_edges < 64) begin
        @(posedge reg_clk);
        #1.0;
        idle_edges++;
      end
      host_close();
      checks++;
      if (held_edges != idle_edges + 2)
        fail($sformatf("a request held through reg_rst_n got rp_ack %0d reg_clk edges after the release, an idle one %0d after it was raised; expected 2 more",
                       held_edges, idle_edges));
    end

    // a host that goes on through resets, with rp_req judged at every rise of rp_ack
    ack_rise_judged = 1'b1;

    // host reset alone between a read request and its rp_ack, then a write from the same host
    host_start(1'b0, A_CODE, 32'd0);
    @(posedge reg_clk);
    #19.0;
    host_reset_port();
    #2.0;
    checks++;
    if (rp_ack !== 1'b0) fail("rp_ack already high when the host is reset in its read");
    host_transfer(1'b1, A_GATES, 32'd14, 32'd0, "a write after a host reset in a read");
    reg_expect(A_GATES, 32'd14, "GATES written after a host reset in a read");
    reg_expect(A_CODE, 32'd8, "CODE after a host reset in its read");

    // reg_rst_n 9 ns after the edge that raises rp_ack, which the host has seen: it holds rp_req
    // four more cycles, and its next transfer is a write
    host_start(1'b0, A_CODE, 32'd0);
    host_see_ack(value, ACK_LIMIT);
    expect_equal("rp_rdata of a read of CODE", value, 32'd8);
    #7.0;
    reg_reset_blip();
    host_hold(4, 32'd8);
    host_close();
    host_transfer(1'b1, A_GATES, 32'hD3, 32'd0, "a write after reg_rst_n in a held read");
    reg_expect(A_GATES, 32'hD3, "GATES written after reg_rst_n in a held read");
    reg_expect(A_CODE, 32'd8, "CODE after reg_rst_n in its read");

    // the same reg_rst_n before a host that reads rp_ack at the edges has seen it
    reg_write(A_GATES, 32'h2B);
    for (int k = 0; k < 2; k++) begin
      logic write;
      string kind;
      int rise_edge;
      int seen_edge;
      write = k == 1;
      kind = "read";
      if (write) kind = "write";
      host_start(write, A_GATES, write ? 32'h3C : 32'd0);
      fork
        begin
          rise_edge = 0;
          do begin
            @(posedge reg_clk);
            #1.0;
            rise_edge++;
          end while (rp_ack !== 1'b1 && rise_edge < ACK_LIMIT);
          if (rp_ack === 1'b1) begin
            #8.0;
            reg_reset_blip();
          end
        end
        begin
          seen_edge = 0;
          do begin
            @(posedge reg_clk);
            seen_edge++;
          end while (rp_ack !== 1'b1 && seen_edge < 2 * ACK_LIMIT);
        end
      join
      value = rp_rdata;
      checks++;
      if (rp_ack !== 1'b1)
        fail($sformatf("no rp_ack for a %s held across reg_rst_n within %0d reg_clk cycles", kind, 2 * ACK_LIMIT));
      else if (seen_edge <= rise_edge)
        fail($sformatf("the host saw rp_ack %0d edges after its request, before reg_rst_n", seen_edge));
      expect_equal({"rp_rdata of a ", kind, " acknowledged again after reg_rst_n"}, value, write ? 32'd0 : 32'h2B);
      host_close();
    end
    reg_expect(A_GATES, 32'h3C, "GATES written by a write acknowledged again after reg_rst_n");

    // a core reset just before reg_rst_n, while the host holds a write it has seen acknowledged:
    // the core reset undoes the write, which must not be made again
    host_start(1'b1, A_GATES, 32'h5A);
    host_see_ack(value, ACK_LIMIT);
    expect_equal("rp_rdata of a write of GATES", value, 32'd0);
    #1.0;
    rst_n = 1'b0;
    #5.0;
    rst_n = 1'b1;
    #1.0;
    reg_reset_blip();
    host_hold(4, 32'd0);
    host_close();
    host_transfer(1'b0, A_GATES, 32'd0, 32'd256, "a read of GATES after a core reset in a held write");
    reg_expect(A_GATES, 32'd256, "GATES after a core reset in a held write");
  endtask

  // main
  initial begin
    errors = 0;
    checks = 0;
    cycle = 0;
    stime = 0;
    running = 1'b0;
    hold_stimulus = 1'b0;
    dumps_done = 0;
    dumps_done_cycle = -1000;
    case_loaded = 1'b0;
    ready_force = -1;
    records_judged = 1'b0;
    reg_judged = 1'b0;
    flush_request = 1'b0;
    segment = 0;
    dump_index = -1;
    dump_position = 0;
    records_checked = 0;
    figure_done_cycle = 0;
    low_bins_checked = 0;
    sat_records = 0;
    valid_before = 1'b0;
    ready_before = 1'b0;
    data_before = 64'd0;
    reset_cycles = 0;
    host_write = 1'b0;
    rp_ack_before = 1'b0;
    rp_req_before = 1'b0;
    ack_rise_judged = 1'b0;
    rp_req = 1'b0;
    rp_write = 1'b0;
    rp_addr = 8'd0;
    rp_wdata = 32'd0;
    rec_ready = 1'b1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    for (int d = 0; d < MAX_DUMPS; d++) dump_done[d] = 1'b0;

    if (!$value$plusargs("errors=%d", error_print_limit)) error_print_limit = 20;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME");
      $finish;
    end
    load_case();
    case_loaded = 1'b1;
    reset_both();

    case (test_name)
      "workload": test_workload();
      "staggered": run_traffic();
      "resets": test_resets();
      "bist": test_bist();
      "throttle": test_throttle();
      "tag_errors": run_traffic();
      "short_pulses": run_traffic();
      "late_tag_error": run_traffic();
      "quick_sync": run_traffic();
      "saturation": test_saturation();
      "registers": test_registers();
      "single_parity": test_single_parity();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    checks++;
    if (records_checked == 0) fail("no record was checked");
    $display("records checked %0d, dumps %0d of %0d, %0d cycles, stimulus time %0d", records_checked,
             dumps_done, param(P_DUMPS), cycle, stime);
    finish_run();
  end

endmodule
