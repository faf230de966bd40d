module jinjar_ppp #(
  parameter int CORDIC_STAGES = 12
) (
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

  // resets
  logic core_reset_n;
  logic reg_reset_n;

  ppp_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n)
  );

  ppp_reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .rst_n_in(reg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(reg_reset_n)
  );

  // register block
  logic        request;
  logic        held_write;
  logic [7:0]  held_addr;
  logic [15:0] held_wdata;
  logic        acknowledge;
  logic [31:0] core_rdata;

  ppp_reg_handshake u_reg_handshake (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_reset_n),
    .core_rst_n(rst_n),
    .test_mode(test_mode),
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

  logic             enable;
  logic             counter_clear;
  logic             bist_start;
  logic [8:0]       cfg_gates;
  logic [10:0]      cfg_prt_short;
  logic [10:0]      cfg_prt_long;
  logic [10:0]      cfg_trip2_base;
  logic [7:0]       cfg_code;
  logic [2:0]       cfg_stagger;
  logic [15:0]      cfg_coef0_0;
  logic [15:0]      cfg_coef0_1;
  logic [15:0]      cfg_coef0_2;
  logic [15:0]      cfg_coef1_0;
  logic [15:0]      cfg_coef1_1;
  logic [15:0]      cfg_coef1_2;
  logic             bist_busy;
  logic             bist_done;
  logic             bist_pass;
  logic [17:0]      bist_fail;
  logic [3:0]       dump_pending;
  logic             dump_busy;
  logic [9:0]       fifo_level;
  logic [9:0]       fifo_free;
  logic             rec_write;
  logic [63:0]      rec_record;
  logic [3:0][15:0] samples_dropped;
  logic [3:0][15:0] tag_errors;
  logic [3:0][15:0] dwells_dropped;
  logic [3:0][15:0] range_dropped;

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
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .bist_fail(bist_fail),
    .dump_pending(dump_pending),
    .dump_busy(dump_busy),
    .fifo_level(fifo_level),
    .record_written(rec_write),
    .samples_dropped(samples_dropped),
    .tag_errors(tag_errors),
    .dwells_dropped(dwells_dropped),
    .range_dropped(range_dropped)
  );

  logic            bist_run;
  logic [3:0]      lane_bist_busy;
  logic [3:0]      lane_bist_done;
  logic [3:0][3:0]  lane_bist_fail;
  logic            fifo_bist_busy;
  logic [1:0]      fifo_bist_fail;

  ppp_bist_sequencer u_bist_sequencer (
    .clk(clk),
    .rst_n(core_reset_n),
    .start(bist_start),
    .run_start(bist_run),
    .lane_busy(lane_bist_busy),
    .lane_done(lane_bist_done),
    .lane_fail(lane_bist_fail),
    .fifo_busy(fifo_bist_busy),
    .fifo_fail(fifo_bist_fail),
    .busy(bist_busy),
    .done(bist_done),
    .pass(bist_pass),
    .fail(bist_fail)
  );

  // streams
  logic [3:0][19:0] channel;

  ppp_input_stage u_input_stage (
    .clk(clk),
    .rst_n(core_reset_n),
    .bf_valid({bf3_valid, bf2_valid, bf1_valid, bf0_valid}),
    .bf_i({bf3_i, bf2_i, bf1_i, bf0_i}),
    .bf_q({bf3_q, bf2_q, bf1_q, bf0_q}),
    .bf_pulse({bf3_pulse, bf2_pulse, bf1_pulse, bf0_pulse}),
    .bf_parity({bf3_parity, bf2_parity, bf1_parity, bf0_parity}),
    .bf_dwell({bf3_dwell, bf2_dwell, bf1_dwell, bf0_dwell}),
    .channel(channel)
  );

  logic [3:0]       stream_valid;
  logic [3:0][15:0] stream_i;
  logic [3:0][15:0] stream_q;
  logic [3:0]       stream_pulse;
  logic [3:0]       stream_parity;
  logic [3:0]       stream_first;
  logic [3:0]       stream_dwell;
  logic [3:0]       stream_abandon;
  logic [3:0]       code_restart;
  logic [3:0]       code_advance;

  ppp_distributor u_distributor (
    .clk(clk),
    .rst_n(core_reset_n),
    .enable(enable),
    .gates(cfg_gates),
    .counter_clear(counter_clear),
    .channel(channel),
    .lane_valid(stream_valid),
    .lane_i(stream_i),
    .lane_q(stream_q),
    .lane_pulse(stream_pulse),
    .lane_parity(stream_parity),
    .lane_first(stream_first),
    .lane_dwell(stream_dwell),
    .lane_abandon(stream_abandon),
    .code_restart(code_restart),
    .code_advance(code_advance),
    .samples_dropped(samples_dropped),
    .tag_errors(tag_errors)
  );

  logic [3:0][15:0] code1_i;
  logic [3:0][15:0] code1_q;
  logic [3:0][15:0] code2_i;
  logic [3:0][15:0] code2_q;

  ppp_phase_code u_phase_code (
    .clk(clk),
    .rst_n(core_reset_n),
    .code_n(cfg_code[6:0]),
    .restart(code_restart),
    .advance(code_advance),
    .code1_i(code1_i),
    .code1_q(code1_q),
    .code2_i(code2_i),
    .code2_q(code2_q)
  );

  // moment engine and record FIFO
  logic [3:0]       dump_req;
  logic [3:0]       dump_grant;
  logic [3:0]       dump_valid;
  logic [3:0][63:0] dump_data;

  ppp_moment_engine #(
    .CORDIC_STAGES(CORDIC_STAGES)
  ) u_engine (
    .clk(clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .lane_dump_req(dump_req),
    .lane_dump_grant(dump_grant),
    .lane_dump_valid(dump_valid),
    .lane_dump_data(dump_data),
    .cfg_stagger(cfg_stagger),
    .fifo_free(fifo_free),
    .rec_write(rec_write),
    .rec_record(rec_record),
    .dump_busy(dump_busy),
    .dump_pending(dump_pending)
  );

  ppp_record_fifo u_fifo (
    .clk(clk),
    .rst_n(core_reset_n),
    .write(rec_write),
    .write_data(rec_record),
    .free(fifo_free),
    .level(fifo_level),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_ready(rec_ready),
    .bist_start(bist_run),
    .bist_busy(fifo_bist_busy),
    .bist_fail(fifo_bist_fail)
  );

  // lane configuration, one spine copy for all lanes
  logic [8:0]  lane_cfg_gates;
  logic [10:0] lane_cfg_prt_short;
  logic [10:0] lane_cfg_prt_long;
  logic [10:0] lane_cfg_trip2_base;
  logic [15:0] lane_cfg_coef0_0;
  logic [15:0] lane_cfg_coef0_1;
  logic [15:0] lane_cfg_coef0_2;
  logic [15:0] lane_cfg_coef1_0;
  logic [15:0] lane_cfg_coef1_1;
  logic [15:0] lane_cfg_coef1_2;

  ppp_config_spine u_config_spine (
    .clk(clk),
    .gates(cfg_gates),
    .prt_short(cfg_prt_short),
    .prt_long(cfg_prt_long),
    .trip2_base(cfg_trip2_base),
    .coef0_0(cfg_coef0_0),
    .coef0_1(cfg_coef0_1),
    .coef0_2(cfg_coef0_2),
    .coef1_0(cfg_coef1_0),
    .coef1_1(cfg_coef1_1),
    .coef1_2(cfg_coef1_2),
    .lane_gates(lane_cfg_gates),
    .lane_prt_short(lane_cfg_prt_short),
    .lane_prt_long(lane_cfg_prt_long),
    .lane_trip2_base(lane_cfg_trip2_base),
    .lane_coef0_0(lane_cfg_coef0_0),
    .lane_coef0_1(lane_cfg_coef0_1),
    .lane_coef0_2(lane_cfg_coef0_2),
    .lane_coef1_0(lane_cfg_coef1_0),
    .lane_coef1_1(lane_cfg_coef1_1),
    .lane_coef1_2(lane_cfg_coef1_2)
  );

  // lanes and their spine registers
  logic [3:0]       port_in_valid;
  logic [3:0][15:0] port_in_i;
  logic [3:0][15:0] port_in_q;
  logic [3:0]       port_in_pulse;
  logic [3:0]       port_in_parity;
  logic [3:0]       port_in_first;
  logic [3:0]       port_in_dwell;
  logic [3:0]       port_in_abandon;
  logic [3:0][15:0] port_code1_i;
  logic [3:0][15:0] port_code1_q;
  logic [3:0][15:0] port_code2_i;
  logic [3:0][15:0] port_code2_q;
  logic [3:0]       port_dump_grant;
  logic [3:0]       port_stat_clear;
  logic [3:0]       port_bist_start;
  logic [3:0]       port_dump_req;
  logic [3:0]       port_dump_valid;
  logic [3:0][63:0] port_dump_data;
  logic [3:0][15:0] port_stat_dwells_dropped;
  logic [3:0][15:0] port_stat_range_dropped;
  logic [3:0]       port_bist_busy;
  logic [3:0]       port_bist_done;
  logic [3:0][3:0]  port_bist_fail;

  ppp_lane_spine u_spine0 (
    .clk(clk),
    .rst_n(core_reset_n),
    .in_valid(stream_valid[0]),
    .in_i(stream_i[0]),
    .in_q(stream_q[0]),
    .in_pulse(stream_pulse[0]),
    .in_parity(stream_parity[0]),
    .in_first(stream_first[0]),
    .in_dwell(stream_dwell[0]),
    .in_abandon(stream_abandon[0]),
    .code1_i(code1_i[0]),
    .code1_q(code1_q[0]),
    .code2_i(code2_i[0]),
    .code2_q(code2_q[0]),
    .dump_grant(dump_grant[0]),
    .stat_clear(counter_clear),
    .bist_start(bist_run),
    .dump_req(dump_req[0]),
    .dump_valid(dump_valid[0]),
    .dump_data(dump_data[0]),
    .stat_dwells_dropped(dwells_dropped[0]),
    .stat_range_dropped(range_dropped[0]),
    .bist_busy(lane_bist_busy[0]),
    .bist_done(lane_bist_done[0]),
    .bist_fail(lane_bist_fail[0]),
    .lane_in_valid(port_in_valid[0]),
    .lane_in_i(port_in_i[0]),
    .lane_in_q(port_in_q[0]),
    .lane_in_pulse(port_in_pulse[0]),
    .lane_in_parity(port_in_parity[0]),
    .lane_in_first(port_in_first[0]),
    .lane_in_dwell(port_in_dwell[0]),
    .lane_in_abandon(port_in_abandon[0]),
    .lane_code1_i(port_code1_i[0]),
    .lane_code1_q(port_code1_q[0]),
    .lane_code2_i(port_code2_i[0]),
    .lane_code2_q(port_code2_q[0]),
    .lane_dump_grant(port_dump_grant[0]),
    .lane_stat_clear(port_stat_clear[0]),
    .lane_bist_start(port_bist_start[0]),
    .lane_dump_req(port_dump_req[0]),
    .lane_dump_valid(port_dump_valid[0]),
    .lane_dump_data(port_dump_data[0]),
    .lane_stat_dwells_dropped(port_stat_dwells_dropped[0]),
    .lane_stat_range_dropped(port_stat_range_dropped[0]),
    .lane_bist_busy(port_bist_busy[0]),
    .lane_bist_done(port_bist_done[0]),
    .lane_bist_fail(port_bist_fail[0])
  );

  ppp_lane u_lane0 (
    .clk(clk),
    .rst_n(core_reset_n),
    .in_valid(port_in_valid[0]),
    .in_i(port_in_i[0]),
    .in_q(port_in_q[0]),
    .in_pulse(port_in_pulse[0]),
    .in_parity(port_in_parity[0]),
    .in_first(port_in_first[0]),
    .in_dwell(port_in_dwell[0]),
    .in_abandon(port_in_abandon[0]),
    .code1_i(port_code1_i[0]),
    .code1_q(port_code1_q[0]),
    .code2_i(port_code2_i[0]),
    .code2_q(port_code2_q[0]),
    .cfg_gates(lane_cfg_gates),
    .cfg_prt_short(lane_cfg_prt_short),
    .cfg_prt_long(lane_cfg_prt_long),
    .cfg_trip2_base(lane_cfg_trip2_base),
    .cfg_coef0_0(lane_cfg_coef0_0),
    .cfg_coef0_1(lane_cfg_coef0_1),
    .cfg_coef0_2(lane_cfg_coef0_2),
    .cfg_coef1_0(lane_cfg_coef1_0),
    .cfg_coef1_1(lane_cfg_coef1_1),
    .cfg_coef1_2(lane_cfg_coef1_2),
    .dump_req(port_dump_req[0]),
    .dump_grant(port_dump_grant[0]),
    .dump_valid(port_dump_valid[0]),
    .dump_data(port_dump_data[0]),
    .stat_clear(port_stat_clear[0]),
    .stat_dwells_dropped(port_stat_dwells_dropped[0]),
    .stat_range_dropped(port_stat_range_dropped[0]),
    .bist_start(port_bist_start[0]),
    .bist_busy(port_bist_busy[0]),
    .bist_done(port_bist_done[0]),
    .bist_fail(port_bist_fail[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0])
  );

  ppp_lane_spine u_spine1 (
    .clk(clk),
    .rst_n(core_reset_n),
    .in_valid(stream_valid[1]),
    .in_i(stream_i[1]),
    .in_q(stream_q[1]),
    .in_pulse(stream_pulse[1]),
    .in_parity(stream_parity[1]),
    .in_first(stream_first[1]),
    .in_dwell(stream_dwell[1]),
    .in_abandon(stream_abandon[1]),
    .code1_i(code1_i[1]),
    .code1_q(code1_q[1]),
    .code2_i(code2_i[1]),
    .code2_q(code2_q[1]),
    .dump_grant(dump_grant[1]),
    .stat_clear(counter_clear),
    .bist_start(bist_run),
    .dump_req(dump_req[1]),
    .dump_valid(dump_valid[1]),
    .dump_data(dump_data[1]),
    .stat_dwells_dropped(dwells_dropped[1]),
    .stat_range_dropped(range_dropped[1]),
    .bist_busy(lane_bist_busy[1]),
    .bist_done(lane_bist_done[1]),
    .bist_fail(lane_bist_fail[1]),
    .lane_in_valid(port_in_valid[1]),
    .lane_in_i(port_in_i[1]),
    .lane_in_q(port_in_q[1]),
    .lane_in_pulse(port_in_pulse[1]),
    .lane_in_parity(port_in_parity[1]),
    .lane_in_first(port_in_first[1]),
    .lane_in_dwell(port_in_dwell[1]),
    .lane_in_abandon(port_in_abandon[1]),
    .lane_code1_i(port_code1_i[1]),
    .lane_code1_q(port_code1_q[1]),
    .lane_code2_i(port_code2_i[1]),
    .lane_code2_q(port_code2_q[1]),
    .lane_dump_grant(port_dump_grant[1]),
    .lane_stat_clear(port_stat_clear[1]),
    .lane_bist_start(port_bist_start[1]),
    .lane_dump_req(port_dump_req[1]),
    .lane_dump_valid(port_dump_valid[1]),
    .lane_dump_data(port_dump_data[1]),
    .lane_stat_dwells_dropped(port_stat_dwells_dropped[1]),
    .lane_stat_range_dropped(port_stat_range_dropped[1]),
    .lane_bist_busy(port_bist_busy[1]),
    .lane_bist_done(port_bist_done[1]),
    .lane_bist_fail(port_bist_fail[1])
  );

  ppp_lane u_lane1 (
    .clk(clk),
    .rst_n(core_reset_n),
    .in_valid(port_in_valid[1]),
    .in_i(port_in_i[1]),
    .in_q(port_in_q[1]),
    .in_pulse(port_in_pulse[1]),
    .in_parity(port_in_parity[1]),
    .in_first(port_in_first[1]),
    .in_dwell(port_in_dwell[1]),
    .in_abandon(port_in_abandon[1]),
    .code1_i(port_code1_i[1]),
    .code1_q(port_code1_q[1]),
    .code2_i(port_code2_i[1]),
    .code2_q(port_code2_q[1]),
    .cfg_gates(lane_cfg_gates),
    .cfg_prt_short(lane_cfg_prt_short),
    .cfg_prt_long(lane_cfg_prt_long),
    .cfg_trip2_base(lane_cfg_trip2_base),
    .cfg_coef0_0(lane_cfg_coef0_0),
    .cfg_coef0_1(lane_cfg_coef0_1),
    .cfg_coef0_2(lane_cfg_coef0_2),
    .cfg_coef1_0(lane_cfg_coef1_0),
    .cfg_coef1_1(lane_cfg_coef1_1),
    .cfg_coef1_2(lane_cfg_coef1_2),
    .dump_req(port_dump_req[1]),
    .dump_grant(port_dump_grant[1]),
    .dump_valid(port_dump_valid[1]),
    .dump_data(port_dump_data[1]),
    .stat_clear(port_stat_clear[1]),
    .stat_dwells_dropped(port_stat_dwells_dropped[1]),
    .stat_range_dropped(port_stat_range_dropped[1]),
    .bist_start(port_bist_start[1]),
    .bist_busy(port_bist_busy[1]),
    .bist_done(port_bist_done[1]),
    .bist_fail(port_bist_fail[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8])
  );

  ppp_lane_spine u_spine2 (
    .clk(clk),
    .rst_n(core_reset_n),
    .in_valid(stream_valid[2]),
    .in_i(stream_i[2]),
    .in_q(stream_q[2]),
    .in_pulse(stream_pulse[2]),
    .in_parity(stream_parity[2]),
    .in_first(stream_first[2]),
    .in_dwell(stream_dwell[2]),
    .in_abandon(stream_abandon[2]),
    .code1_i(code1_i[2]),
    .code1_q(code1_q[2]),
    .code2_i(code2_i[2]),
    .code2_q(code2_q[2]),
    .dump_grant(dump_grant[2]),
    .stat_clear(counter_clear),
    .bist_start(bist_run),
    .dump_req(dump_req[2]),
    .dump_valid(dump_valid[2]),
    .dump_data(dump_data[2]),
    .stat_dwells_dropped(dwells_dropped[2]),
    .stat_range_dropped(range_dropped[2]),
    .bist_busy(lane_bist_busy[2]),
    .bist_done(lane_bist_done[2]),
    .bist_fail(lane_bist_fail[2]),
    .lane_in_valid(port_in_valid[2]),
    .lane_in_i(port_in_i[2]),
    .lane_in_q(port_in_q[2]),
    .lane_in_pulse(port_in_pulse[2]),
    .lane_in_parity(port_in_parity[2]),
    .lane_in_first(port_in_first[2]),
    .lane_in_dwell(port_in_dwell[2]),
    .lane_in_abandon(port_in_abandon[2]),
    .lane_code1_i(port_code1_i[2]),
    .lane_code1_q(port_code1_q[2]),
    .lane_code2_i(port_code2_i[2]),
    .lane_code2_q(port_code2_q[2]),
    .lane_dump_grant(port_dump_grant[2]),
    .lane_stat_clear(port_stat_clear[2]),
    .lane_bist_start(port_bist_start[2]),
    .lane_dump_req(port_dump_req[2]),
    .lane_dump_valid(port_dump_valid[2]),
    .lane_dump_data(port_dump_data[2]),
    .lane_stat_dwells_dropped(port_stat_dwells_dropped[2]),
    .lane_stat_range_dropped(port_stat_range_dropped[2]),
    .lane_bist_busy(port_bist_busy[2]),
    .lane_bist_done(port_bist_done[2]),
    .lane_bist_fail(port_bist_fail[2])
  );

  ppp_lane u_lane2 (
    .clk(clk),
    .rst_n(core_reset_n),
    .in_valid(port_in_valid[2]),
    .in_i(port_in_i[2]),
    .in_q(port_in_q[2]),
    .in_pulse(port_in_pulse[2]),
    .in_parity(port_in_parity[2]),
    .in_first(port_in_first[2]),
    .in_dwell(port_in_dwell[2]),
    .in_abandon(port_in_abandon[2]),
    .code1_i(port_code1_i[2]),
    .code1_q(port_code1_q[2]),
    .code2_i(port_code2_i[2]),
    .code2_q(port_code2_q[2]),
    .cfg_gates(lane_cfg_gates),
    .cfg_prt_short(lane_cfg_prt_short),
    .cfg_prt_long(lane_cfg_prt_long),
    .cfg_trip2_base(lane_cfg_trip2_base),
    .cfg_coef0_0(lane_cfg_coef0_0),
    .cfg_coef0_1(lane_cfg_coef0_1),
    .cfg_coef0_2(lane_cfg_coef0_2),
    .cfg_coef1_0(lane_cfg_coef1_0),
    .cfg_coef1_1(lane_cfg_coef1_1),
    .cfg_coef1_2(lane_cfg_coef1_2),
    .dump_req(port_dump_req[2]),
    .dump_grant(port_dump_grant[2]),
    .dump_valid(port_dump_valid[2]),
    .dump_data(port_dump_data[2]),
    .stat_clear(port_stat_clear[2]),
    .stat_dwells_dropped(port_stat_dwells_dropped[2]),
    .stat_range_dropped(port_stat_range_dropped[2]),
    .bist_start(port_bist_start[2]),
    .bist_busy(port_bist_busy[2]),
    .bist_done(port_bist_done[2]),
    .bist_fail(port_bist_fail[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16])
  );

  ppp_lane_spine u_spine3 (
    .clk(clk),
    .rst_n(core_reset_n),
    .in_valid(stream_valid[3]),
    .in_i(stream_i[3]),
    .in_q(stream_q[3]),
    .in_pulse(stream_pulse[3]),
    .in_parity(stream_parity[3]),
    .in_first(stream_first[3]),
    .in_dwell(stream_dwell[3]),
    .in_abandon(stream_abandon[3]),
    .code1_i(code1_i[3]),
    .code1_q(code1_q[3]),
    .code2_i(code2_i[3]),
    .code2_q(code2_q[3]),
    .dump_grant(dump_grant[3]),
    .stat_clear(counter_clear),
    .bist_start(bist_run),
    .dump_req(dump_req[3]),
    .dump_valid(dump_valid[3]),
    .dump_data(dump_data[3]),
    .stat_dwells_dropped(dwells_dropped[3]),
    .stat_range_dropped(range_dropped[3]),
    .bist_busy(lane_bist_busy[3]),
    .bist_done(lane_bist_done[3]),
    .bist_fail(lane_bist_fail[3]),
    .lane_in_valid(port_in_valid[3]),
    .lane_in_i(port_in_i[3]),
    .lane_in_q(port_in_q[3]),
    .lane_in_pulse(port_in_pulse[3]),
    .lane_in_parity(port_in_parity[3]),
    .lane_in_first(port_in_first[3]),
    .lane_in_dwell(port_in_dwell[3]),
    .lane_in_abandon(port_in_abandon[3]),
    .lane_code1_i(port_code1_i[3]),
    .lane_code1_q(port_code1_q[3]),
    .lane_code2_i(port_code2_i[3]),
    .lane_code2_q(port_code2_q[3]),
    .lane_dump_grant(port_dump_grant[3]),
    .lane_stat_clear(port_stat_clear[3]),
    .lane_bist_start(port_bist_start[3]),
    .lane_dump_req(port_dump_req[3]),
    .lane_dump_valid(port_dump_valid[3]),
    .lane_dump_data(port_dump_data[3]),
    .lane_stat_dwells_dropped(port_stat_dwells_dropped[3]),
    .lane_stat_range_dropped(port_stat_range_dropped[3]),
    .lane_bist_busy(port_bist_busy[3]),
    .lane_bist_done(port_bist_done[3]),
    .lane_bist_fail(port_bist_fail[3])
  );

  ppp_lane u_lane3 (
    .clk(clk),
    .rst_n(core_reset_n),
    .in_valid(port_in_valid[3]),
    .in_i(port_in_i[3]),
    .in_q(port_in_q[3]),
    .in_pulse(port_in_pulse[3]),
    .in_parity(port_in_parity[3]),
    .in_first(port_in_first[3]),
    .in_dwell(port_in_dwell[3]),
    .in_abandon(port_in_abandon[3]),
    .code1_i(port_code1_i[3]),
    .code1_q(port_code1_q[3]),
    .code2_i(port_code2_i[3]),
    .code2_q(port_code2_q[3]),
    .cfg_gates(lane_cfg_gates),
    .cfg_prt_short(lane_cfg_prt_short),
    .cfg_prt_long(lane_cfg_prt_long),
    .cfg_trip2_base(lane_cfg_trip2_base),
    .cfg_coef0_0(lane_cfg_coef0_0),
    .cfg_coef0_1(lane_cfg_coef0_1),
    .cfg_coef0_2(lane_cfg_coef0_2),
    .cfg_coef1_0(lane_cfg_coef1_0),
    .cfg_coef1_1(lane_cfg_coef1_1),
    .cfg_coef1_2(lane_cfg_coef1_2),
    .dump_req(port_dump_req[3]),
    .dump_grant(port_dump_grant[3]),
    .dump_valid(port_dump_valid[3]),
    .dump_data(port_dump_data[3]),
    .stat_clear(port_stat_clear[3]),
    .stat_dwells_dropped(port_stat_dwells_dropped[3]),
    .stat_range_dropped(port_stat_range_dropped[3]),
    .bist_start(port_bist_start[3]),
    .bist_busy(port_bist_busy[3]),
    .bist_done(port_bist_done[3]),
    .bist_fail(port_bist_fail[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24])
  );

  // the top chains are stitched by the flow, which also drives their
  // outputs. No register has write data above bit 15, and bit 7 of CODE
  // is only read back.
  assign scan_out[44:32] = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_bits;
  assign unused_bits = ^{scan_in[44:32], rp_wdata[31:16], cfg_code[7]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
