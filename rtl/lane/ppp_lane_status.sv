module ppp_lane_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        dwell_dropped,
  input  logic        range_dropped,
  output logic [15:0] dwells_dropped,
  output logic [15:0] ranges_dropped
);

  // saturating, and a clear wins over a count in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwells_dropped <= 16'd0;
      ranges_dropped <= 16'd0;
    end else if (clear) begin
      dwells_dropped <= 16'd0;
      ranges_dropped <= 16'd0;
    end else begin
      if (dwell_dropped && dwells_dropped != 16'hffff) begin
        dwells_dropped <= dwells_dropped + 16'd1;
      end
      if (range_dropped && ranges_dropped != 16'hffff) begin
        ranges_dropped <= ranges_dropped + 16'd1;
      end
    end
  end

endmodule
