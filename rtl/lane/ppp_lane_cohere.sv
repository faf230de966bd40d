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
  logic signed [15:0] operand_x;
  logic signed [15:0] operand_p;
  logic signed [31:0] product;
  logic signed [31:0] product_held;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [32:0] sum;
  // verilator lint_on UNUSEDSIGNAL
  logic [15:0]        real_part;

  assign step = phase - START;

  // products in the order xi pi, xq pq, xi pq, xq pi
  assign operand_x = step[0] ? x_q : x_i;
  assign operand_p = (step == 2'd1 || step == 2'd2) ? p_q : p_i;

  always_ff @(posedge clk) begin
    product <= operand_x * operand_p;
    product_held <= product;
  end

  // step 2 sees the first pair of products, step 0 of the next frame the second
  always_comb begin
    if (step == 2'd2) begin
      sum = {product_held[31], product_held} - {product[31], product} + 33'sd32768;
    end else begin
      sum = {product_held[31], product_held} + {product[31], product} + 33'sd32768;
    end
  end

  always_ff @(posedge clk) begin
    if (step == 2'd2) begin
      real_part <= sum[31:16];
    end
    if (step == 2'd0) begin
      s_i <= real_part;
      s_q <= sum[31:16];
    end
  end

endmodule
