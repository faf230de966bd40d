`timescale 1ns / 1ps

module ppp_stream_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.1665 clk = !clk;

  logic             enable = 1'b0;
  logic [8:0]       gates = 9'd4;
  logic [6:0]       code_n = 7'd8;
  logic             counter_clear = 1'b0;
  logic [3:0]       bf_valid = '0;
  logic [3:0][15:0] bf_i = '0;
  logic [3:0][15:0] bf_q = '0;
  logic [3:0]       bf_pulse = '0;
  logic [3:0]       bf_parity = '0;
  logic [3:0]       bf_dwell = '0;

  logic [3:0][19:0] channel;
  logic [3:0]       lane_valid;
  logic [3:0][15:0] lane_i;
  logic [3:0][15:0] lane_q;
  logic [3:0]       lane_pulse;
  logic [3:0]       lane_parity;
  logic [3:0]       lane_first;
  logic [3:0]       lane_dwell;
  logic [3:0]       lane_abandon;
  logic [3:0]       code_restart;
  logic [3:0]       code_advance;
  logic [3:0][15:0] samples_dropped;
  logic [3:0][15:0] tag_errors;
  logic [3:0][15:0] code1_i;
  logic [3:0][15:0] code1_q;
  logic [3:0][15:0] code2_i;
  logic [3:0][15:0] code2_q;

  ppp_input_stage u_input_stage (
    .clk(clk),
    .rst_n(rst_n),
    .bf_valid(bf_valid),
    .bf_i(bf_i),
    .bf_q(bf_q),
    .bf_pulse(bf_pulse),
    .bf_parity(bf_parity),
    .bf_dwell(bf_dwell),
    .channel(channel)
  );

  ppp_distributor u_distributor (
    .clk(clk),
    .rst_n(rst_n),
    .enable(enable),
    .gates(gates),
    .counter_clear(counter_clear),
    .channel(channel),
    .lane_valid(lane_valid),
    .lane_i(lane_i),
    .lane_q(lane_q),
    .lane_pulse(lane_pulse),
    .lane_parity(lane_parity),
    .lane_first(lane_first),
    .lane_dwell(lane_dwell),
    .lane_abandon(lane_abandon),
    .code_restart(code_restart),
    .code_advance(code_advance),
    .samples_dropped(samples_dropped),
    .tag_errors(tag_errors)
  );

  ppp_phase_code u_phase_code (
    .clk(clk),
    .rst_n(rst_n),
    .code_n(code_n),
    .restart(code_restart),
    .advance(code_advance),
    .code1_i(code1_i),
    .code1_q(code1_q),
    .code2_i(code2_i),
    .code2_q(code2_q)
  );

  int errors = 0;

  // phasor reference
  function automatic int round_away(input real x);
    if (x >= 0.0) begin
      return int'($floor(x + 0.5));
    end
    return -int'($floor(-x + 0.5));
  endfunction

  function automatic logic [31:0] phasor(input int k);
    real angle;
    angle = 2.0 * 3.14159265358979 * real'(k % 256) / 256.0;
    return {16'(round_away(32767.0 * $cos(angle))), 16'(round_away(32767.0 * $sin(angle)))};
  endfunction

  function automatic int phase_step(input int n);
    return (2 * int'(code_n) * n * n) % 256;
  endfunction

  function automatic int phase_at(input int n);
    int total;
    total = 0;
    for (int m = 1; m <= n; m++) begin
      total = (total + phase_step(m)) % 256;
    end
    return total;
  endfunction

  // expected lane samples
  typedef struct packed {
    logic [15:0] i;
    logic [15:0] q;
    logic        pulse;
    logic        parity;
    logic        first;
    logic        dwell;
    logic [9:0]  number;
  } sample_t;

  sample_t expected[4][$];
  int      abandons[4];
  int      forwarded[4];
  int      codes_checked = 0;

  always @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (lane_abandon[l]) begin
        abandons[l]++;
        if (lane_valid[l]) begin
          errors++;
          $error("lane %0d: abandon and sample in one cycle", l);
        end
      end
      if (lane_valid[l]) begin
        forwarded[l]++;
        if (expected[l].size() == 0) begin
          errors++;
          $error("lane %0d: unexpected sample %h %h", l, lane_i[l], lane_q[l]);
        end else begin
          sample_t want;
          want = expected[l].pop_front();
          if (lane_i[l] !== want.i || lane_q[l] !== want.q || lane_pulse[l] !== want.pulse) begin
            errors++;
            $error("lane %0d: sample %h %h pulse %b, expected %h %h pulse %b", l, lane_i[l], lane_q[l],
                   lane_pulse[l], want.i, want.q, want.pulse);
          end
          if (want.pulse && (lane_first[l] !== want.first || lane_dwell[l] !== want.dwell ||
                             lane_parity[l] !== want.parity)) begin
            errors++;
            $error("lane %0d: tags first %b dwell %b parity %b, expected %b %b %b", l, lane_first[l],
                   lane_dwell[l], lane_parity[l], want.first, want.dwell, want.parity);
          end
          if (want.pulse) begin
            logic [31:0] p1;
            logic [31:0] p2;
            p1 = phasor(256 - phase_at(int'(want.number)));
            p2 = phasor(phase_step(int'(want.number)));
            codes_checked++;
            if ({code1_i[l], code1_q[l]} !== p1 || {code2_i[l], code2_q[l]} !== p2) begin
              errors++;
              $error("lane %0d pulse %0d: codes %h %h, expected %h %h", l, want.number,
                     {code1_i[l], code1_q[l]}, {code2_i[l], code2_q[l]}, p1, p2);
            end
          end
        end
      end
    end
  end

  // stream drivers
  int dropped[4];
  int errors_expected[4];

  task automatic put(input int s, input int spacing, input logic pulse, input logic parity,
                     input logic dwell, input logic forward, input logic first, input int number);
    sample_t item;
    repeat (spacing - 1) @(posedge clk);
    #0.5;
    item.i = 16'($urandom);
    item.q = 16'($urandom);
    item.pulse = pulse;
    item.parity = parity;
    item.first = first;
    item.dwell = dwell;
    item.number = 10'(number);
    bf_valid[s] = 1'b1;
    bf_i[s] = item.i;
    bf_q[s] = item.q;
    bf_pulse[s] = pulse;
    bf_parity[s] = parity;
    bf_dwell[s] = dwell;
    if (forward) begin
      expected[s].push_back(item);
    end else if (enable) begin
      dropped[s]++;
    end
    @(posedge clk);
    #0.5;
    bf_valid[s] = 1'b0;
    bf_pulse[s] = 1'b0;
    bf_dwell[s] = 1'b0;
  endtask

  // one pulse of `count` samples, gate 0 `gap` cycles after the previous sample
  task automatic pulse(input int s, input int gap, input int count, input logic parity,
                       input logic dwell, input logic forward, input logic first, input int number);
    put(s, gap, 1'b1, parity, dwell, forward, first, number);
    for (int g = 1; g < count; g++) begin
      put(s, 4, 1'b0, parity, 1'b0, forward, 1'b0, number);
    end
  endtask

  task automatic dwell(input int s, input int pulses, input logic forward);
    for (int n = 0; n < pulses; n++) begin
      pulse(s, 64, int'(gates), 1'(n % 2), n == pulses - 1, forward, n == 0, n);
    end
  endtask

  task automatic settle();
    repeat (80) @(posedge clk);
    #0.5;
  endtask

  task automatic check_counts(input string what);
    settle();
    for (int s = 0; s < 4; s++) begin
      if (samples_dropped[s] != 16'(dropped[s]) || tag_errors[s] != 16'(errors_expected[s])) begin
        errors++;
        $error("%s, stream %0d: dropped %0d tag errors %0d, expected %0d %0d", what, s,
               samples_dropped[s], tag_errors[s], dropped[s], errors_expected[s]);
      end
      if (expected[s].size() != 0) begin
        errors++;
        $error("%s, stream %0d: %0d samples not forwarded", what, s, expected[s].size());
        expected[s].delete();
      end
    end
  endtask

  // settings change only while the streams are disabled
  task automatic set_gates(input int value, input int code);
    enable = 1'b0;
    repeat (2) @(posedge clk);
    #0.5;
    gates = 9'(value);
    code_n = 7'(code);
    enable = 1'b1;
  endtask

  task automatic check_abandons(input string what, input int want);
    if (abandons[0] != want) begin
      errors++;
      $error("%s: %0d abandons, expected %0d", what, abandons[0], want);
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #0.5;
    enable = 1'b1;

    // all four streams in step: lead-in pulse, then two dwells
    for (int s = 0; s < 4; s++) begin
      automatic int stream = s;
      fork
        begin
          pulse(stream, 8, int'(gates), 1'b1, 1'b1, 1'b0, 1'b0, 0);
          dwell(stream, 6, 1'b1);
          dwell(stream, 3, 1'b1);
        end
      join_none
    end
    wait fork;
    check_counts("aligned dwells");
    check_abandons("aligned dwells", 0);

    // S1: a sample 3 cycles after the last abandons the dwell
    pulse(0, 64, 2, 1'b0, 1'b0, 1'b1, 1'b1, 0);
    put(0, 4, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 0);
    put(0, 3, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 0);
    errors_expected[0]++;
    put(0, 4, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 0);
    pulse(0, 64, 4, 1'b1, 1'b1, 1'b0, 1'b0, 1);
    check_counts("spacing of 3");
    check_abandons("spacing of 3", 1);

    // resynchronised at the pulse after the dwell tag
    dwell(0, 2, 1'b1);
    check_counts("resync");

    // 1-gate pulses
    set_gates(1, 8);
    pulse(0, 64, 1, 1'b1, 1'b1, 1'b0, 1'b0, 0);
    dwell(0, 4, 1'b1);
    check_counts("1-gate pulses");

    // S2: a pulse gap of 63 cycles
    pulse(0, 64, 1, 1'b0, 1'b0, 1'b1, 1'b1, 0);
    pulse(0, 64, 1, 1'b1, 1'b0, 1'b1, 1'b0, 1);
    put(0, 63, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 0);
    errors_expected[0]++;
    check_counts("pulse gap of 63");
    check_abandons("pulse gap of 63", 2);
    pulse(0, 64, 1, 1'b1, 1'b1, 1'b0, 1'b0, 0);
    dwell(0, 2, 1'b1);
    check_counts("pulse gap of 64");
    check_abandons("pulse gap of 64", 2);

    // S3: a short pulse is seen at the next gate 0, a long one at the extra sample
    set_gates(4, 8);
    pulse(0, 64, 4, 1'b1, 1'b1, 1'b0, 1'b0, 0);
    pulse(0, 64, 4, 1'b0, 1'b0, 1'b1, 1'b1, 0);
    pulse(0, 64, 3, 1'b1, 1'b0, 1'b1, 1'b0, 1);
    put(0, 64, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 0);
    errors_expected[0]++;
    for (int g = 1; g < 4; g++) begin
      put(0, 4, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 0);
    end
    check_counts("short pulse");
    check_abandons("short pulse", 3);
    pulse(0, 64, 4, 1'b1, 1'b1, 1'b0, 1'b0, 0);
    pulse(0, 64, 4, 1'b0, 1'b0, 1'b1, 1'b1, 0);
    put(0, 4, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 0);
    errors_expected[0]++;
    check_counts("long pulse");
    check_abandons("long pulse", 4);

    // a sample one cycle after the last sample of a dwell: the dwell stands
    pulse(0, 64, 4, 1'b1, 1'b1, 1'b0, 1'b0, 0);
    pulse(0, 64, 4, 1'b0, 1'b0, 1'b1, 1'b1, 0);
    pulse(0, 64, 4, 1'b1, 1'b1, 1'b1, 1'b0, 1);
    put(0, 1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 0);
    errors_expected[0]++;
    check_counts("sample 1 cycle after the dwell");
    check_abandons("sample 1 cycle after the dwell", 4);

    // the same in mid-dwell abandons it
    pulse(0, 64, 4, 1'b1, 1'b1, 1'b0, 1'b0, 0);
    pulse(0, 64, 4, 1'b0, 1'b0, 1'b1, 1'b1, 0);
    put(0, 1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 0);
    errors_expected[0]++;
    put(0, 5, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 0);
    check_counts("sample 1 cycle after another");
    check_abandons("sample 1 cycle after another", 5);

    // CTRL.ENABLE falls in mid-dwell, and nothing is counted while it is 0
    pulse(0, 64, 4, 1'b1, 1'b1, 1'b0, 1'b0, 0);
    pulse(0, 64, 4, 1'b0, 1'b0, 1'b1, 1'b1, 0);
    repeat (8) @(posedge clk);
    #0.5;
    enable = 1'b0;
    pulse(0, 64, 4, 1'b1, 1'b1, 1'b0, 1'b0, 0);
    put(0, 2, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 0);
    check_counts("enable falls");
    check_abandons("enable falls", 6);
    enable = 1'b1;
    pulse(0, 64, 4, 1'b1, 1'b1, 1'b0, 1'b0, 0);
    dwell(0, 2, 1'b1);
    check_counts("enabled again");

    // S4: the 1024th pulse of a dwell without the dwell tag, with an odd N
    // so that the codes take every phase
    set_gates(1, 37);
    pulse(0, 64, 1, 1'b1, 1'b1, 1'b0, 1'b0, 0);
    for (int n = 0; n < 1023; n++) begin
      pulse(0, 64, 1, 1'(n % 2), 1'b0, 1'b1, n == 0, n);
    end
    put(0, 64, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1023);
    errors_expected[0]++;
    check_counts("1024th pulse");
    check_abandons("1024th pulse", 7);

    // the clear wins over a count in the same cycle
    counter_clear = 1'b1;
    @(posedge clk);
    #0.5;
    counter_clear = 1'b0;
    dropped[0] = 0;
    errors_expected[0] = 0;
    for (int s = 1; s < 4; s++) begin
      dropped[s] = 0;
    end
    check_counts("clear");

    $display("%0d samples forwarded on lane 0, %0d codes checked", forwarded[0], codes_checked);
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
