module ppp_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic        in_pulse,
  input  logic        in_parity,
  input  logic        in_first,
  input  logic        in_dwell,
  input  logic        in_abandon,
  input  logic [15:0] code1_i,
  input  logic [15:0] code1_q,
  input  logic [15:0] code2_i,
  input  logic [15:0] code2_q,
  input  logic [8:0]  cfg_gates,
  input  logic [10:0] cfg_prt_short,
  input  logic [10:0] cfg_prt_long,
  input  logic [10:0] cfg_trip2_base,
  input  logic [15:0] cfg_coef0_0,
  input  logic [15:0] cfg_coef0_1,
  input  logic [15:0] cfg_coef0_2,
  input  logic [15:0] cfg_coef1_0,
  input  logic [15:0] cfg_coef1_1,
  input  logic [15:0] cfg_coef1_2,
  output logic        dump_req,
  input  logic        dump_grant,
  output logic        dump_valid,
  output logic [63:0] dump_data,
  input  logic        stat_clear,
  output logic [15:0] stat_dwells_dropped,
  output logic [15:0] stat_range_dropped,
  input  logic        bist_start,
  output logic        bist_busy,
  output logic        bist_done,
  output logic [3:0]  bist_fail,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  logic        grant;
  logic        counters_clear;
  logic        bist_request;

  logic [1:0]  phase;
  logic        start_dwell;
  logic        abandon;
  logic        launch_valid;
  logic [15:0] launch_i;
  logic [15:0] launch_q;
  logic [7:0]  launch_gate;
  logic        launch_final;
  logic [9:0]  pulse_number;
  logic        parity;
  logic        parity_prev;
  logic [15:0] p1_i;
  logic [15:0] p1_q;
  logic [15:0] p2_i;
  logic [15:0] p2_q;
  logic [15:0] coef0;
  logic [15:0] coef1;
  logic [15:0] coef2;
  logic [11:0] range_offset;

  logic        clearing;
  logic        idle;
  logic        accumulating;
  logic        dumping;
  logic [8:0]  sweep_addr;
  logic        dwell_dropped;
  logic        range_dropped;
  logic        dwell_end;
  logic        dump_done;

  logic [15:0] s1_i;
  logic [15:0] s1_q;
  logic [15:0] s2_i;
  logic [15:0] s2_q;
  logic [63:0] prev;
  logic [23:0] power1;
  logic [24:0] lag1_re;
  logic [24:0] lag1_im;
  logic [23:0] power2;
  logic [24:0] lag2_re;
  logic [24:0] lag2_im;

  logic        term_a_lag;
  logic [24:0] term_a_high;
  logic [24:0] term_a_low;
  logic        term_b_lag;
  logic [24:0] term_b_high;
  logic [24:0] term_b_low;
  logic [24:0] term_c_high;
  logic [24:0] term_c_low;

  logic        sched_read_hist;
  logic [8:0]  sched_addr_hist;
  logic        sched_read_a;
  logic [8:0]  sched_addr_a;
  logic        sched_read_b;
  logic [8:0]  sched_addr_b;
  logic        sched_read_c;
  logic [8:0]  sched_addr_c;
  logic        dump_read_hist;
  logic [8:0]  dump_addr_hist;
  logic        dump_read_a;
  logic [8:0]  dump_addr_a;
  logic        dump_read_b;
  logic [8:0]  dump_addr_b;
  logic        dump_read_c;
  logic [8:0]  dump_addr_c;

  logic        hist_men;
  logic        hist_wen;
  logic        hist_ren;
  logic [8:0]  hist_addr;
  logic        hist_zero;
  logic [63:0] hist_din;
  logic [63:0] hist_dout;
  logic [63:0] hist_word;
  logic        a_men;
  logic        a_wen;
  logic        a_ren;
  logic [8:0]  a_addr;
  logic        a_zero;
  logic [63:0] a_din;
  logic [63:0] a_dout;
  logic [63:0] a_word;
  logic        b_men;
  logic        b_wen;
  logic        b_ren;
  logic [8:0]  b_addr;
  logic        b_zero;
  logic [63:0] b_din;
  logic [63:0] b_dout;
  logic [63:0] b_word;
  logic        c_men;
  logic        c_wen;
  logic        c_ren;
  logic [8:0]  c_addr;
  logic        c_zero;
  logic [63:0] c_din;
  logic [63:0] c_dout;
  logic [63:0] c_word;

  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic        bist_data;
  logic        bist_finish;

  // the flow stitches the scan chains onto these ports
  assign scan_out = 8'd0;

  // single-bit port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant <= 1'b0;
      counters_clear <= 1'b0;
      bist_request <= 1'b0;
    end else begin
      grant <= dump_grant;
      counters_clear <= stat_clear;
      bist_request <= bist_start;
    end
  end

  ppp_lane_input u_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_i           (in_i),
    .in_q           (in_q),
    .in_pulse       (in_pulse),
    .in_parity      (in_parity),
    .in_first       (in_first),
    .in_dwell       (in_dwell),
    .in_abandon     (in_abandon),
    .code1_i        (code1_i),
    .code1_q        (code1_q),
    .code2_i        (code2_i),
    .code2_q        (code2_q),
    .cfg_gates      (cfg_gates),
    .cfg_prt_short  (cfg_prt_short),
    .cfg_prt_long   (cfg_prt_long),
    .cfg_trip2_base (cfg_trip2_base),
    .cfg_coef0_0    (cfg_coef0_0),
    .cfg_coef0_1    (cfg_coef0_1),
    .cfg_coef0_2    (cfg_coef0_2),
    .cfg_coef1_0    (cfg_coef1_0),
    .cfg_coef1_1    (cfg_coef1_1),
    .cfg_coef1_2    (cfg_coef1_2),
    .idle           (idle),
    .accumulating   (accumulating),
    .phase          (phase),
    .start_dwell    (start_dwell),
    .abandon        (abandon),
    .launch_valid   (launch_valid),
    .launch_i       (launch_i),
    .launch_q       (launch_q),
    .launch_gate    (launch_gate),
    .launch_final   (launch_final),
    .pulse_number   (pulse_number),
    .parity         (parity),
    .parity_prev    (parity_prev),
    .p1_i           (p1_i),
    .p1_q           (p1_q),
    .p2_i           (p2_i),
    .p2_q           (p2_q),
    .coef0          (coef0),
    .coef1          (coef1),
    .coef2          (coef2),
    .range_offset   (range_offset)
  );

  ppp_lane_control u_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .start_dwell   (start_dwell),
    .abandon       (abandon),
    .dwell_end     (dwell_end),
    .dump_done     (dump_done),
    .bist_start    (bist_request),
    .bist_finish   (bist_finish),
    .clearing      (clearing),
    .idle          (idle),
    .accumulating  (accumulating),
    .dumping       (dumping),
    .sweep_addr    (sweep_addr),
    .dwell_dropped (dwell_dropped)
  );

  ppp_lane_status u_status (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (counters_clear),
    .dwell_dropped  (dwell_dropped),
    .range_dropped  (range_dropped),
    .dwells_dropped (stat_dwells_dropped),
    .ranges_dropped (stat_range_dropped)
  );

  // sample pipeline
  ppp_lane_cohere #(
    .START (2'd0)
  ) u_cohere (
    .clk   (clk),
    .phase (phase),
    .x_i   (launch_i),
    .x_q   (launch_q),
    .p_i   (p1_i),
    .p_q   (p1_q),
    .s_i   (s1_i),
    .s_q   (s1_q)
  );

  ppp_lane_products #(
    .START (2'd2)
  ) u_trip1 (
    .clk    (clk),
    .phase  (phase),
    .a_i    (s1_i),
    .a_q    (s1_q),
    .b_i    (prev[63:48]),
    .b_q    (prev[47:32]),
    .power  (power1),
    .lag_re (lag1_re),
    .lag_im (lag1_im)
  );

  ppp_lane_filter #(
    .START (2'd2)
  ) u_filter (
    .clk     (clk),
    .phase   (phase),
    .s_i     (s1_i),
    .s_q     (s1_q),
    .prev1_i (prev[63:48]),
    .prev1_q (prev[47:32]),
    .prev2_i (prev[31:16]),
    .prev2_q (prev[15:0]),
    .coef0   (coef0),
    .coef1   (coef1),
    .coef2   (coef2),
    .p2_i    (p2_i),
    .p2_q    (p2_q),
    .s2_i    (s2_i),
    .s2_q    (s2_q)
  );

  // the history word of bin g2 goes straight from the capture register into the multipliers
  ppp_lane_products #(
    .START (2'd1)
  ) u_trip2 (
    .clk    (clk),
    .phase  (phase),
    .a_i    (s2_i),
    .a_q    (s2_q),
    .b_i    (hist_word[63:48]),
    .b_q    (hist_word[47:32]),
    .power  (power2),
    .lag_re (lag2_re),
    .lag_im (lag2_im)
  );

  ppp_lane_schedule u_schedule (
    .clk          (clk),
    .rst_n        (rst_n),
    .phase        (phase),
    .accumulating (accumulating),
    .launch_valid (launch_valid),
    .launch_gate  (launch_gate),
    .launch_final (launch_final),
    .pulse_number (pulse_number),
    .parity       (parity),
    .parity_prev  (parity_prev),
    .range_offset (range_offset),
    .hist_word    (hist_word),
    .power1       (power1),
    .lag1_re      (lag1_re),
    .lag1_im      (lag1_im),
    .power2       (power2),
    .lag2_re      (lag2_re),
    .lag2_im      (lag2_im),
    .read_hist    (sched_read_hist),
    .addr_hist    (sched_addr_hist),
    .read_a       (sched_read_a),
    .addr_a       (sched_addr_a),
    .read_b       (sched_read_b),
    .addr_b       (sched_addr_b),
    .read_c       (sched_read_c),
    .addr_c       (sched_addr_c),
    .prev         (prev),
    .term_a_lag   (term_a_lag),
    .term_a_high  (term_a_high),
    .term_a_low   (term_a_low),
    .term_b_lag   (term_b_lag),
    .term_b_high  (term_b_high),
    .term_b_low   (term_b_low),
    .term_c_high  (term_c_high),
    .term_c_low   (term_c_low),
    .range_dropped (range_dropped),
    .dwell_end    (dwell_end)
  );

  ppp_lane_dump u_dump (
    .clk        (clk),
    .rst_n      (rst_n),
    .active     (dumping),
    .grant      (grant),
    .word_a     (a_word),
    .word_b     (b_word),
    .word_c     (c_word),
    .read_hist  (dump_read_hist),
    .addr_hist  (dump_addr_hist),
    .read_a     (dump_read_a),
    .addr_a     (dump_addr_a),
    .read_b     (dump_read_b),
    .addr_b     (dump_addr_b),
    .read_c     (dump_read_c),
    .addr_c     (dump_addr_c),
    .done       (dump_done),
    .dump_req   (dump_req),
    .dump_valid (dump_valid),
    .dump_data  (dump_data)
  );

  ppp_lane_bist u_bist (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (bist_request),
    .word_hist (hist_word),
    .word_a    (a_word),
    .word_b    (b_word),
    .word_c    (c_word),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .busy      (bist_busy),
    .done      (bist_done),
    .fail      (bist_fail),
    .finish    (bist_finish)
  );

  // macro ports
  ppp_lane_access u_hist_access (
    .clk         (clk),
    .rst_n       (rst_n),
    .sweep       (clearing),
    .sweep_addr  (sweep_addr),
    .read        (sched_read_hist | dump_read_hist),
    .read_addr   (dumping ? dump_addr_hist : sched_addr_hist),
    .read_clears (dumping),
    .men         (hist_men),
    .wen         (hist_wen),
    .ren         (hist_ren),
    .addr        (hist_addr),
    .zero        (hist_zero),
    .dout        (hist_dout),
    .word        (hist_word)
  );

  ppp_lane_access u_a_access (
    .clk         (clk),
    .rst_n       (rst_n),
    .sweep       (clearing),
    .sweep_addr  (sweep_addr),
    .read        (sched_read_a | dump_read_a),
    .read_addr   (dumping ? dump_addr_a : sched_addr_a),
    .read_clears (dumping),
    .men         (a_men),
    .wen         (a_wen),
    .ren         (a_ren),
    .addr        (a_addr),
    .zero        (a_zero),
    .dout        (a_dout),
    .word        (a_word)
  );

  ppp_lane_access u_b_access (
    .clk         (clk),
    .rst_n       (rst_n),
    .sweep       (clearing),
    .sweep_addr  (sweep_addr),
    .read        (sched_read_b | dump_read_b),
    .read_addr   (dumping ? dump_addr_b : sched_addr_b),
    .read_clears (dumping),
    .men         (b_men),
    .wen         (b_wen),
    .ren         (b_ren),
    .addr        (b_addr),
    .zero        (b_zero),
    .dout        (b_dout),
    .word        (b_word)
  );

  ppp_lane_access u_c_access (
    .clk         (clk),
    .rst_n       (rst_n),
    .sweep       (clearing),
    .sweep_addr  (sweep_addr),
    .read        (sched_read_c | dump_read_c),
    .read_addr   (dumping ? dump_addr_c : sched_addr_c),
    .read_clears (dumping),
    .men         (c_men),
    .wen         (c_wen),
    .ren         (c_ren),
    .addr        (c_addr),
    .zero        (c_zero),
    .dout        (c_dout),
    .word        (c_word)
  );

  // write data: history words straight from their registers, sums from the slices
  always_comb begin
    if (hist_zero) begin
      hist_din = 64'd0;
    end else if (hist_addr[0]) begin
      hist_din = {s2_i, s2_q, 1'b1, 21'd0, pulse_number};
    end else begin
      hist_din = {s1_i, s1_q, hist_word[63:32]};
    end
  end

  ppp_lane_accumulate u_slice_a (
    .word      (a_word),
    .lag       (term_a_lag),
    .term_high (term_a_high),
    .term_low  (term_a_low),
    .zero      (a_zero),
    .sum       (a_din)
  );

  ppp_lane_accumulate u_slice_b (
    .word      (b_word),
    .lag       (term_b_lag),
    .term_high (term_b_high),
    .term_low  (term_b_low),
    .zero      (b_zero),
    .sum       (b_din)
  );

  ppp_lane_accumulate u_slice_c (
    .word      (c_word),
    .lag       (1'b1),
    .term_high (term_c_high),
    .term_low  (term_c_low),
    .zero      (c_zero),
    .sum       (c_din)
  );

  ppp_sram_sp u_hist (
    .clk       (clk),
    .men       (hist_men),
    .wen       (hist_wen),
    .ren       (hist_ren),
    .addr      (hist_addr),
    .din       (hist_din),
    .dout      (hist_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_data}})
  );

  ppp_sram_sp u_acc_a (
    .clk       (clk),
    .men       (a_men),
    .wen       (a_wen),
    .ren       (a_ren),
    .addr      (a_addr),
    .din       (a_din),
    .dout      (a_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_data}})
  );

  ppp_sram_sp u_acc_b (
    .clk       (clk),
    .men       (b_men),
    .wen       (b_wen),
    .ren       (b_ren),
    .addr      (b_addr),
    .din       (b_din),
    .dout      (b_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_data}})
  );

  ppp_sram_sp u_acc_c (
    .clk       (clk),
    .men       (c_men),
    .wen       (c_wen),
    .ren       (c_ren),
    .addr      (c_addr),
    .din       (c_din),
    .dout      (c_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_data}})
  );

endmodule
