module ppp_dump_arbiter #(
  parameter int SPACING = 3
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] lane_dump_req,
  input  logic [3:0] lane_dump_valid,
  input  logic [9:0] fifo_free,
  input  logic       rec_write,
  output logic [3:0] lane_dump_grant,
  output logic       dump_busy,
  output logic [3:0] dump_pending,
  output logic [1:0] lane,
  output logic       word_valid,
  output logic [1:0] word_kind,
  output logic       pipeline_enable
);

  localparam int GRANTS = 512;
  localparam int HOLD = 16;

  logic       active;
  logic [9:0] granted;
  logic [9:0] received;
  logic [$clog2(SPACING)-1:0] spacing;
  logic [9:0] in_flight;
  logic [1:0] recent_writes;
  logic [4:0] hold;
  logic [1:0] last_lane;

  // requests, less the lane just served
  logic [3:0] eligible;
  logic       select_valid;
  logic [1:0] select;

  assign eligible = lane_dump_req & ~((hold != '0) ? (4'b0001 << last_lane) : 4'b0000);
  assign dump_pending = eligible;

  always_comb begin
    select_valid = 1'b0;
    select = last_lane;
    for (int step = 4; step >= 1; step--) begin
      if (eligible[2'(last_lane + 2'(step))]) begin
        select_valid = 1'b1;
        select = 2'(last_lane + 2'(step));
      end
    end
  end

  // credit: a record written in the last two cycles may not show in fifo_free yet
  logic [10:0] committed;
  logic        grant;

  assign committed = 11'(in_flight) + 11'(recent_writes[0]) + 11'(recent_writes[1]);
  assign grant = active && granted != 10'(GRANTS) && spacing == '0
              && 11'(fifo_free) > committed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      lane <= '0;
      last_lane <= 2'd3;
      granted <= '0;
      received <= '0;
      word_kind <= '0;
      spacing <= '0;
      in_flight <= '0;
      recent_writes <= '0;
      hold <= '0;
      lane_dump_grant <= '0;
    end else begin
      lane_dump_grant <= grant ? (4'b0001 << lane) : 4'b0000;
      recent_writes <= {recent_writes[0], rec_write};
      in_flight <= in_flight + 10'(grant) - 10'(rec_write);

      if (grant) begin
        granted <= granted + 10'd1;
        spacing <= $bits(spacing)'(SPACING - 1);
      end else if (spacing != '0) begin
        spacing <= spacing - 1'b1;
      end

      if (grant && granted == 10'(GRANTS - 1)) begin
        hold <= 5'(HOLD);
        last_lane <= lane;
      end else if (hold != '0) begin
        hold <= hold - 5'd1;
      end

      // words arrive in grant order, power first
      if (word_valid) begin
        if (word_kind == 2'd2) begin
          word_kind <= 2'd0;
          received <= received + 10'd1;
        end else begin
          word_kind <= word_kind + 2'd1;
        end
      end

      if (!active && select_valid) begin
        active <= 1'b1;
        lane <= select;
        granted <= '0;
        received <= '0;
      end else if (active && received == 10'(GRANTS)) begin
        active <= 1'b0;
      end
    end
  end

  assign word_valid = active && lane_dump_valid[lane] && received != 10'(GRANTS);
  assign dump_busy = active || in_flight != '0;
  assign pipeline_enable = in_flight != '0;

endmodule
