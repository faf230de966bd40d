module ppp_lane_products #(
  parameter logic [1:0] START = 2'd0
) (
  input  logic        clk,
  input  logic [1:0]  phase,
  input  logic [15:0] a_i,
  input  logic [15:0] a_q,
  input  logic [15:0] b_i,
  input  logic [15:0] b_q,
  output logic [23:0] power,
  output logic [24:0] lag_re,
  output logic [24:0] lag_im
);

  logic [1:0]         step;
  logic [1:0]         late;
  logic [15:0]        left_a;
  logic [15:0]        right_a;
  logic [15:0]        left_b;
  logic [15:0]        right_b;
  logic               keep_right;
  logic signed [31:0] product_a;
  logic signed [31:0] product_b;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [32:0] sum;
  // verilator lint_on UNUSEDSIGNAL

  assign step = phase - START;
  assign late = step - 2'd1;

  // step 0 squares, step 2 real lag, step 3 imaginary lag, step 1 idle
  assign left_a = (step == 2'd3) ? a_q : a_i;
  assign right_a = step[1] ? b_i : a_i;
  assign left_b = (step == 2'd3) ? a_i : a_q;
  assign right_b = step[1] ? b_q : a_q;

  // b is taken in step 2 only and kept for step 3, so it need not stay valid
  assign keep_right = step == 2'd3;

  ppp_lane_multiplier u_multiplier_a (
    .clk     (clk),
    .a       (left_a),
    .b       (right_a),
    .hold_b  (keep_right),
    .product (product_a)
  );

  ppp_lane_multiplier u_multiplier_b (
    .clk     (clk),
    .a       (left_b),
    .b       (right_b),
    .hold_b  (keep_right),
    .product (product_b)
  );

  always_comb begin
    if (late == 2'd0) begin
      sum = {product_a[31], product_a} - {product_b[31], product_b} + 33'sd64;
    end else begin
      sum = {product_a[31], product_a} + {product_b[31], product_b} + 33'sd64;
    end
  end

  always_ff @(posedge clk) begin
    if (late == 2'd1) begin
      power <= sum[30:7];
    end
    if (late == 2'd3) begin
      lag_re <= sum[31:7];
    end
    if (late == 2'd0) begin
      lag_im <= sum[31:7];
    end
  end

endmodule
