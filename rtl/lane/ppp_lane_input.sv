module ppp_lane_input (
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
  input  logic        idle,
  input  logic        accumulating,
  output logic [1:0]  phase,
  output logic        start_dwell,
  output logic        abandon,
  output logic        launch_valid,
  output logic [15:0] launch_i,
  output logic [15:0] launch_q,
  output logic [7:0]  launch_gate,
  output logic        launch_final,
  output logic [9:0]  pulse_number,
  output logic        parity,
  output logic        parity_prev,
  output logic [15:0] p1_i,
  output logic [15:0] p1_q,
  output logic [15:0] p2_i,
  output logic [15:0] p2_q,
  output logic [15:0] coef0,
  output logic [15:0] coef1,
  output logic [15:0] coef2,
  output logic [11:0] range_offset
);

  logic        sample_valid;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic        sample_pulse;
  logic        sample_parity;
  logic        sample_first;
  logic        sample_dwell;
  logic [8:0]  gates;
  logic [10:0] prt_short;
  logic [10:0] prt_long;
  logic [10:0] trip2_base;
  logic [15:0] coef0_even;
  logic [15:0] coef1_even;
  logic [15:0] coef2_even;
  logic [15:0] coef0_odd;
  logic [15:0] coef1_odd;
  logic [15:0] coef2_odd;
  logic [7:0]  gate;
  logic [7:0]  gate_next;
  logic        last_pulse;
  logic        last_pulse_next;
  logic        final_next;
  logic        pending;
  logic        pending_final;
  logic        accept;
  logic        hold;
  logic        launch;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      abandon <= 1'b0;
    end else begin
      sample_valid <= in_valid;
      abandon <= in_abandon;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      sample_i <= in_i;
      sample_q <= in_q;
      sample_pulse <= in_pulse;
      sample_parity <= in_parity;
      sample_first <= in_first;
      sample_dwell <= in_dwell;
    end
    if (in_valid && in_pulse) begin
      p1_i <= code1_i;
      p1_q <= code1_q;
      p2_i <= code2_i;
      p2_q <= code2_q;
    end
  end

  always_ff @(posedge clk) begin
    gates <= cfg_gates;
    prt_short <= cfg_prt_short;
    prt_long <= cfg_prt_long;
    trip2_base <= cfg_trip2_base;
    coef0_even <= cfg_coef0_0;
    coef1_even <= cfg_coef0_1;
    coef2_even <= cfg_coef0_2;
    coef0_odd <= cfg_coef1_0;
    coef1_odd <= cfg_coef1_1;
    coef2_odd <= cfg_coef1_2;
  end

  // frame sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // gate count and pulse state
  assign gate_next = sample_pulse ? 8'd0 : gate + 8'd1;
  assign last_pulse_next = sample_pulse ? sample_dwell : last_pulse;
  assign final_next = last_pulse_next && ({1'b0, gate_next} == gates - 9'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate <= 8'd0;
      last_pulse <= 1'b0;
      pulse_number <= 10'd0;
      parity <= 1'b0;
      parity_prev <= 1'b0;
    end else if (sample_valid) begin
      gate <= gate_next;
      last_pulse <= last_pulse_next;
      if (sample_pulse) begin
        pulse_number <= sample_first ? 10'd0 : pulse_number + 10'd1;
        parity <= sample_parity;
        parity_prev <= parity;
      end
    end
  end

  assign start_dwell = sample_valid & sample_pulse & sample_first;

  // a sample waits in the port registers for the next frame start
  assign accept = sample_valid & ((accumulating & ~abandon) | (idle & sample_pulse & sample_first));
  assign hold = pending & accumulating & ~abandon;
  assign launch = (phase == 2'd3) & (accept | hold);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_final <= 1'b0;
      launch_valid <= 1'b0;
    end else begin
      pending <= (accept | hold) & (phase != 2'd3);
      if (sample_valid) begin
        pending_final <= final_next;
      end
      if (phase == 2'd3) begin
        launch_valid <= launch;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      launch_i <= sample_i;
      launch_q <= sample_q;
      launch_gate <= sample_valid ? gate_next : gate;
      launch_final <= sample_valid ? final_next : pending_final;
    end
  end

  // per-pulse settings
  assign coef0 = parity ? coef0_odd : coef0_even;
  assign coef1 = parity ? coef1_odd : coef1_even;
  assign coef2 = parity ? coef2_odd : coef2_even;

  // registered, because the trip-2 bin and its range check follow in the launch cycle
  always_ff @(posedge clk) begin
    range_offset <= {1'b0, parity ? prt_long : prt_short} - {1'b0, trip2_base};
  end

endmodule
