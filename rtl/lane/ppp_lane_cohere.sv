module ppp_lane_cohere #(
  parameter logic [1:0] START = 2'd0
) (
  input  logic        clk,
  input  logic [1:0]  phase,
  input  logic [15:0] x_i,
  input  logic [15:0] x_q,
  input  logic [15:0] p_i,
  input  logic [15:0] p_q,
  output logic [15:0] s_i,
  output logic [15:0] s_q
);

  logic [1:0]         step;
  logic [1:0]         late;
  logic [15:0]        operand_x;
  logic [15:0]        operand_p;
  logic signed [31:0] product;
  logic signed [31:0] product_held;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [32:0] sum;
  // verilator lint_on UNUSEDSIGNAL
  logic [15:0]        real_part;

  // a product selected in step k is used in step k + 2
  assign step = phase - START;
  assign late = step - 2'd1;

  // products in the order xi pi, xq pq, xi pq, xq pi
  assign operand_x = step[0] ? x_q : x_i;
  assign operand_p = (step == 2'd1 || step == 2'd2) ? p_q : p_i;

  ppp_lane_multiplier u_multiplier (
    .clk     (clk),
    .a       (operand_x),
    .b       (operand_p),
    .hold_b  (1'b0),
    .product (product)
  );

  always_ff @(posedge clk) begin
    product_held <= product;
  end

  // late step 2 sees the first pair of products, late step 0 of the next frame the second
  always_comb begin
    if (late == 2'd2) begin
      sum = {product_held[31], product_held} - {product[31], product} + 33'sd32768;
    end else begin
      sum = {product_held[31], product_held} + {product[31], product} + 33'sd32768;
    end
  end

  always_ff @(posedge clk) begin
    if (late == 2'd2) begin
      real_part <= sum[31:16];
    end
    if (late == 2'd0) begin
      s_i <= real_part;
      s_q <= sum[31:16];
    end
  end

endmodule
