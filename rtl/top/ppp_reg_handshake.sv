module ppp_reg_handshake (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        rp_req,
  input  logic        rp_write,
  input  logic [7:0]  rp_addr,
  input  logic [15:0] rp_wdata,
  output logic        rp_ack,
  output logic [31:0] rp_rdata,
  output logic        request,
  output logic        held_write,
  output logic [7:0]  held_addr,
  output logic [15:0] held_wdata,
  input  logic        acknowledge,
  input  logic [31:0] core_rdata
);

  // core reset and acknowledge, seen in reg_clk
  logic core_ready;
  logic ack_seen;

  ppp_reset_sync u_core_reset_sync (
    .clk(reg_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_ready)
  );

  ppp_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .d(acknowledge),
    .q(ack_seen)
  );

  typedef enum logic [2:0] {
    IDLE,
    BUSY,
    RETRY,
    ACK,
    CLOSE,
    HOLD,
    DROP
  } state_t;

  state_t      state;
  logic        start;
  logic        again;
  logic        answered;
  logic [31:0] answer;

  // A request that was acknowledged before reg_rst_n is answered again, with
  // the same data and without a second access, since the host may not have
  // seen rp_ack before the reset took it down.
  assign start = state == IDLE && rp_req && core_ready && !ack_seen && !answered;
  assign again = state == IDLE && rp_req && core_ready && answered;
  assign rp_rdata = rp_ack ? answer : '0;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      rp_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            request <= 1'b1;
            state <= BUSY;
          end else if (again) begin
            rp_ack <= 1'b1;
            state <= ACK;
          end
        end

        // a request that the host drops is finished with the core unanswered
        BUSY: begin
          if (!core_ready) begin
            request <= 1'b0;
            state <= RETRY;
          end else if (!rp_req) begin
            state <= DROP;
          end else if (ack_seen) begin
            rp_ack <= 1'b1;
            state <= ACK;
          end
        end

        DROP: begin
          if (!core_ready) begin
            request <= 1'b0;
            state <= IDLE;
          end else if (ack_seen) begin
            request <= 1'b0;
            state <= CLOSE;
          end
        end

        // the interrupted transfer is raised again once the core is back
        RETRY: begin
          if (!rp_req) begin
            state <= IDLE;
          end else if (core_ready && !ack_seen) begin
            request <= 1'b1;
            state <= BUSY;
          end
        end

        ACK: begin
          if (!core_ready) begin
            request <= 1'b0;
            rp_ack <= 1'b0;
            state <= HOLD;
          end else if (!rp_req) begin
            request <= 1'b0;
            state <= CLOSE;
          end
        end

        CLOSE: begin
          if (!core_ready || !ack_seen) begin
            rp_ack <= 1'b0;
            state <= IDLE;
          end
        end

        // served before a core reset, wait for the host to close
        HOLD: begin
          if (!rp_req) begin
            state <= IDLE;
          end
        end

        default: begin
          request <= 1'b0;
          rp_ack <= 1'b0;
          state <= IDLE;
        end
      endcase
    end
  end

  // answer of the last acknowledged transfer, kept through reg_rst_n until
  // the host drops its request
  always_ff @(posedge reg_clk) begin
    if (!rp_req) begin
      answered <= 1'b0;
    end else if (state == BUSY && core_ready && ack_seen) begin
      answered <= 1'b1;
    end
    if (state == BUSY && core_ready && rp_req && ack_seen) begin
      answer <= held_write ? '0 : core_rdata;
    end
  end

  // these hold the transfer for the core until it has seen the request low
  // again. They have no reset, so that a host reset cannot reach a transfer
  // that the core is serving.
  always_ff @(posedge reg_clk) begin
    if (start) begin
      held_write <= rp_write;
      held_addr <= rp_addr;
      held_wdata <= rp_wdata;
    end
  end

endmodule
