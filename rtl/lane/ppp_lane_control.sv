module ppp_lane_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start_dwell,
  input  logic       abandon,
  input  logic       dwell_end,
  input  logic       dump_done,
  input  logic       bist_start,
  input  logic       bist_finish,
  output logic       clearing,
  output logic       idle,
  output logic       accumulating,
  output logic       dumping,
  output logic [8:0] sweep_addr,
  output logic       dwell_dropped
);

  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    ACCUMULATE,
    DUMP,
    BIST
  } state_t;

  state_t state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CLEAR;
      sweep_addr <= 9'd0;
    end else begin
      if (state == CLEAR) begin
        sweep_addr <= sweep_addr + 9'd1;
      end else begin
        sweep_addr <= 9'd0;
      end
      if (bist_start) begin
        state <= BIST;
      end else begin
        case (state)
          CLEAR: begin
            if (sweep_addr == 9'd511) begin
              state <= IDLE;
            end
          end
          IDLE: begin
            if (start_dwell) begin
              state <= ACCUMULATE;
            end
          end
          ACCUMULATE: begin
            if (abandon) begin
              state <= CLEAR;
            end else if (dwell_end) begin
              state <= DUMP;
            end
          end
          DUMP: begin
            if (dump_done) begin
              state <= IDLE;
            end
          end
          default: begin
            if (bist_finish) begin
              state <= CLEAR;
            end
          end
        endcase
      end
    end
  end

  assign clearing = state == CLEAR;
  assign idle = state == IDLE;
  assign accumulating = state == ACCUMULATE;
  assign dumping = state == DUMP;
  assign dwell_dropped = start_dwell & (state == CLEAR || state == DUMP || state == BIST);

endmodule
