module ppp_lane_multiplier (
  input  logic        clk,
  input  logic [15:0] a,
  input  logic [15:0] b,
  input  logic        hold_b,
  output logic [31:0] product
);

  logic signed [15:0] a_held;
  logic signed [15:0] b_held;
  logic signed [23:0] high;
  logic signed [23:0] low;

  // operand registers
  always_ff @(posedge clk) begin
    a_held <= a;
    if (!hold_b) begin
      b_held <= b;
    end
  end

  // partial products of the signed upper and the unsigned lower byte of b
  always_ff @(posedge clk) begin
    high <= 24'(a_held) * 24'($signed(b_held[15:8]));
    low <= 24'(a_held) * 24'($signed({1'b0, b_held[7:0]}));
  end

  // The shifted add is left to the cycle that uses the product, so that
  // synthesis can merge it into the adder of the unit.
  assign product = {high, 8'd0} + {{8{low[23]}}, low};

endmodule
