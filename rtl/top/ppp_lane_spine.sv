module ppp_lane_spine (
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
  input  logic        dump_grant,
  input  logic        stat_clear,
  input  logic        bist_start,
  output logic        dump_req,
  output logic        dump_valid,
  output logic [63:0] dump_data,
  output logic [15:0] stat_dwells_dropped,
  output logic [15:0] stat_range_dropped,
  output logic        bist_busy,
  output logic        bist_done,
  output logic [3:0]  bist_fail,

  output logic        lane_in_valid,
  output logic [15:0] lane_in_i,
  output logic [15:0] lane_in_q,
  output logic        lane_in_pulse,
  output logic        lane_in_parity,
  output logic        lane_in_first,
  output logic        lane_in_dwell,
  output logic        lane_in_abandon,
  output logic [15:0] lane_code1_i,
  output logic [15:0] lane_code1_q,
  output logic [15:0] lane_code2_i,
  output logic [15:0] lane_code2_q,
  output logic        lane_dump_grant,
  output logic        lane_stat_clear,
  output logic        lane_bist_start,
  input  logic        lane_dump_req,
  input  logic        lane_dump_valid,
  input  logic [63:0] lane_dump_data,
  input  logic [15:0] lane_stat_dwells_dropped,
  input  logic [15:0] lane_stat_range_dropped,
  input  logic        lane_bist_busy,
  input  logic        lane_bist_done,
  input  logic [3:0]  lane_bist_fail
);

  // strobes and flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_in_valid <= 1'b0;
      lane_in_pulse <= 1'b0;
      lane_in_parity <= 1'b0;
      lane_in_first <= 1'b0;
      lane_in_dwell <= 1'b0;
      lane_in_abandon <= 1'b0;
      lane_dump_grant <= 1'b0;
      lane_stat_clear <= 1'b0;
      lane_bist_start <= 1'b0;
      dump_req <= 1'b0;
      dump_valid <= 1'b0;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      lane_in_valid <= in_valid;
      lane_in_pulse <= in_pulse;
      lane_in_parity <= in_parity;
      lane_in_first <= in_first;
      lane_in_dwell <= in_dwell;
      lane_in_abandon <= in_abandon;
      lane_dump_grant <= dump_grant;
      lane_stat_clear <= stat_clear;
      lane_bist_start <= bist_start;
      dump_req <= lane_dump_req;
      dump_valid <= lane_dump_valid;
      bist_busy <= lane_bist_busy;
      bist_done <= lane_bist_done;
    end
  end

  // data
  always_ff @(posedge clk) begin
    lane_in_i <= in_i;
    lane_in_q <= in_q;
    lane_code1_i <= code1_i;
    lane_code1_q <= code1_q;
    lane_code2_i <= code2_i;
    lane_code2_q <= code2_q;
    dump_data <= lane_dump_data;
    stat_dwells_dropped <= lane_stat_dwells_dropped;
    stat_range_dropped <= lane_stat_range_dropped;
    bist_fail <= lane_bist_fail;
  end

endmodule
