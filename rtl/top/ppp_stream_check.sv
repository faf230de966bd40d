module ppp_stream_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [8:0]  gates,
  input  logic        counter_clear,
  input  logic [19:0] channel,
  output logic        lane_valid,
  output logic [15:0] lane_i,
  output logic [15:0] lane_q,
  output logic        lane_pulse,
  output logic        lane_parity,
  output logic        lane_first,
  output logic        lane_dwell,
  output logic        lane_abandon,
  output logic        code_restart,
  output logic        code_advance,
  output logic [15:0] samples_dropped,
  output logic [15:0] tag_errors
);

  // hub copy of the channel
  logic        beat_start;
  logic        expect_q;
  logic [18:0] beat_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_start <= 1'b0;
      expect_q <= 1'b0;
    end else begin
      beat_start <= channel[19];
      expect_q <= beat_start;
    end
  end

  always_ff @(posedge clk) begin
    beat_word <= channel[18:0];
  end

  logic arrive_late;
  logic is_pulse;
  logic is_parity;
  logic is_dwell;

  assign arrive_late = expect_q && beat_word[16];
  assign is_pulse = beat_word[18];
  assign is_parity = beat_word[17];
  assign is_dwell = beat_word[16];

  // stream state
  logic [6:0] since;
  logic       pulse_known;
  logic [8:0] gate_count;
  logic       pulse_last;
  logic       next_first;
  logic       synced;
  logic       in_dwell;
  logic [9:0] pulse_number;

  // rules S1 to S4
  logic spacing_error;
  logic gap_error;
  logic short_error;
  logic long_error;
  logic count_error;
  logic sample_error;

  assign spacing_error = since < 7'd4;
  assign gap_error = is_pulse && since < 7'd64;
  assign short_error = is_pulse && pulse_known && gate_count != gates;
  assign long_error = !is_pulse && pulse_known && gate_count == gates;
  assign count_error = is_pulse && synced && !next_first && pulse_number == 10'd1022;
  assign sample_error = spacing_error || gap_error || short_error || long_error || count_error;

  // sample outcome
  logic       tag_error;
  logic       good;
  logic       starts_dwell;
  logic       forward;
  logic       drop;
  logic [8:0] gate_next;
  logic       ends_dwell;
  logic       abandon;

  // An unsynchronised stream is not checked. Its samples are dropped, and any
  // gate 0 after a dwell tag synchronises it whatever its spacing.
  assign tag_error = enable && synced && (arrive_late || (beat_start && sample_error));
  assign good = enable && beat_start && (!synced || !sample_error);
  assign starts_dwell = good && is_pulse && next_first;
  assign forward = good && (synced || starts_dwell);
  assign drop = enable && (arrive_late || (beat_start && !forward));
  assign gate_next = is_pulse ? 9'd1 : gate_count + 9'd1;
  assign ends_dwell = forward && gate_next == gates && (is_pulse ? is_dwell : pulse_last);
  assign abandon = in_dwell && (!enable || tag_error);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since <= 7'd64;
      pulse_known <= 1'b0;
      next_first <= 1'b0;
      synced <= 1'b0;
      in_dwell <= 1'b0;
    end else if (!enable) begin
      since <= 7'd64;
      pulse_known <= 1'b0;
      next_first <= 1'b0;
      synced <= 1'b0;
      in_dwell <= 1'b0;
    end else begin
      if (beat_start || arrive_late) begin
        since <= 7'd1;
      end else if (since != 7'd64) begin
        since <= since + 7'd1;
      end

      if (tag_error) begin
        pulse_known <= 1'b0;
        next_first <= beat_start && is_pulse && is_dwell;
        synced <= 1'b0;
        in_dwell <= 1'b0;
      end else if (good) begin
        if (is_pulse) begin
          pulse_known <= 1'b1;
          next_first <= is_dwell;
        end
        if (starts_dwell) begin
          synced <= 1'b1;
        end
        in_dwell <= (in_dwell || starts_dwell) && !ends_dwell;
      end
    end
  end

  // pulse bookkeeping, read only while pulse_known or synced
  always_ff @(posedge clk) begin
    if (good) begin
      gate_count <= gate_next;
      if (is_pulse) begin
        pulse_last <= is_dwell;
      end
      if (starts_dwell) begin
        pulse_number <= 10'd0;
      end else if (is_pulse) begin
        pulse_number <= pulse_number + 10'd1;
      end
    end
  end

  // decision register
  logic        fwd_valid;
  logic        fwd_pulse;
  logic        fwd_parity;
  logic        fwd_first;
  logic        fwd_dwell;
  logic        fwd_abandon;
  logic [15:0] fwd_i;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_valid <= 1'b0;
      fwd_pulse <= 1'b0;
      fwd_parity <= 1'b0;
      fwd_first <= 1'b0;
      fwd_dwell <= 1'b0;
      fwd_abandon <= 1'b0;
      code_restart <= 1'b0;
      code_advance <= 1'b0;
    end else begin
      fwd_valid <= forward;
      fwd_pulse <= is_pulse;
      fwd_parity <= is_parity;
      fwd_first <= starts_dwell;
      fwd_dwell <= is_dwell;
      fwd_abandon <= abandon;
      code_restart <= enable && beat_start && is_pulse && is_dwell;
      code_advance <= forward && is_pulse && !is_dwell;
    end
  end

  always_ff @(posedge clk) begin
    fwd_i <= beat_word[15:0];
  end

  // lane output register. Q arrives one beat after I, and the abandon strobe
  // leaves one cycle after the last sample that it follows.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_pulse <= 1'b0;
      lane_parity <= 1'b0;
      lane_first <= 1'b0;
      lane_dwell <= 1'b0;
      lane_abandon <= 1'b0;
    end else begin
      lane_valid <= fwd_valid;
      lane_pulse <= fwd_pulse;
      lane_parity <= fwd_parity;
      lane_first <= fwd_first;
      lane_dwell <= fwd_dwell;
      lane_abandon <= fwd_abandon;
    end
  end

  always_ff @(posedge clk) begin
    lane_i <= fwd_i;
    lane_q <= beat_word[15:0];
  end

  // counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      samples_dropped <= '0;
      tag_errors <= '0;
    end else if (counter_clear) begin
      samples_dropped <= '0;
      tag_errors <= '0;
    end else begin
      if (drop && samples_dropped != 16'hffff) begin
        samples_dropped <= samples_dropped + 16'd1;
      end
      if (tag_error && tag_errors != 16'hffff) begin
        tag_errors <= tag_errors + 16'd1;
      end
    end
  end

endmodule
