module ppp_distributor (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic [8:0]       gates,
  input  logic             counter_clear,
  input  logic [3:0][19:0] channel,
  output logic [3:0]       lane_valid,
  output logic [3:0][15:0] lane_i,
  output logic [3:0][15:0] lane_q,
  output logic [3:0]       lane_pulse,
  output logic [3:0]       lane_parity,
  output logic [3:0]       lane_first,
  output logic [3:0]       lane_dwell,
  output logic [3:0]       lane_abandon,
  output logic [3:0]       code_restart,
  output logic [3:0]       code_advance,
  output logic [3:0][15:0] samples_dropped,
  output logic [3:0][15:0] tag_errors
);

  for (genvar s = 0; s < 4; s++) begin : g_stream
    ppp_stream_check u_stream (
      .clk(clk),
      .rst_n(rst_n),
      .enable(enable),
      .gates(gates),
      .counter_clear(counter_clear),
      .channel(channel[s]),
      .lane_valid(lane_valid[s]),
      .lane_i(lane_i[s]),
      .lane_q(lane_q[s]),
      .lane_pulse(lane_pulse[s]),
      .lane_parity(lane_parity[s]),
      .lane_first(lane_first[s]),
      .lane_dwell(lane_dwell[s]),
      .lane_abandon(lane_abandon[s]),
      .code_restart(code_restart[s]),
      .code_advance(code_advance[s]),
      .samples_dropped(samples_dropped[s]),
      .tag_errors(tag_errors[s])
    );
  end

endmodule
