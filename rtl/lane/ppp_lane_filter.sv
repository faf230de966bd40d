module ppp_lane_filter #(
  parameter logic [1:0] START = 2'd0
) (
  input  logic        clk,
  input  logic [1:0]  phase,
  input  logic [15:0] s_i,
  input  logic [15:0] s_q,
  input  logic [15:0] prev1_i,
  input  logic [15:0] prev1_q,
  input  logic [15:0] prev2_i,
  input  logic [15:0] prev2_q,
  input  logic [15:0] coef0,
  input  logic [15:0] coef1,
  input  logic [15:0] coef2,
  input  logic [15:0] p2_i,
  input  logic [15:0] p2_q,
  output logic [15:0] s2_i,
  output logic [15:0] s2_q
);

  logic [1:0]         step;
  logic [1:0]         late;
  logic [15:0]        coef;
  logic [15:0]        data_i;
  logic [15:0]        data_q;
  logic signed [31:0] product_i;
  logic signed [31:0] product_q;
  logic signed [33:0] total_i;
  logic signed [33:0] total_q;
  logic signed [33:0] sum_i;
  logic signed [33:0] sum_q;
  logic [19:0]        wide_i;
  logic [19:0]        wide_q;
  logic [15:0]        y_i;
  logic [15:0]        y_q;

  assign step = phase - START;
  assign late = step - 2'd1;

  // taps
  always_comb begin
    case (step)
      2'd0: begin
        coef = coef0;
        data_i = s_i;
        data_q = s_q;
      end
      2'd1: begin
        coef = coef1;
        data_i = prev1_i;
        data_q = prev1_q;
      end
      default: begin
        coef = coef2;
        data_i = prev2_i;
        data_q = prev2_q;
      end
    endcase
  end

  // The tap goes in as a, because b is Booth recoded and a tap register
  // shared as b would drive the recoding of both multipliers.
  ppp_lane_multiplier u_multiplier_i (
    .clk     (clk),
    .a       (coef),
    .b       (data_i),
    .hold_b  (1'b0),
    .product (product_i)
  );

  ppp_lane_multiplier u_multiplier_q (
    .clk     (clk),
    .a       (coef),
    .b       (data_q),
    .hold_b  (1'b0),
    .product (product_q)
  );

  // The sum restarts from the rounding constant after the last tap, so
  // that no multiplexer sits in front of the adder.
  assign sum_i = {{2{product_i[31]}}, product_i} + total_i;
  assign sum_q = {{2{product_q[31]}}, product_q} + total_q;

  always_ff @(posedge clk) begin
    if (late == 2'd3 || late == 2'd0) begin
      total_i <= 34'sd8192;
      total_q <= 34'sd8192;
    end else begin
      total_i <= sum_i;
      total_q <= sum_q;
    end
  end

  // The sum is registered before sat16, which is left to the recohere's
  // operand select in the next cycles.
  always_ff @(posedge clk) begin
    if (late == 2'd3) begin
      wide_i <= sum_i[33:14];
      wide_q <= sum_q[33:14];
    end
  end

  // sat16
  always_comb begin
    if (wide_i[19] && !(&wide_i[18:15])) begin
      y_i = 16'h8000;
    end else if (!wide_i[19] && (|wide_i[18:15])) begin
      y_i = 16'h7fff;
    end else begin
      y_i = wide_i[15:0];
    end
    if (wide_q[19] && !(&wide_q[18:15])) begin
      y_q = 16'h8000;
    end else if (!wide_q[19] && (|wide_q[18:15])) begin
      y_q = 16'h7fff;
    end else begin
      y_q = wide_q[15:0];
    end
  end

  ppp_lane_cohere #(
    .START (START + 2'd1)
  ) u_recohere (
    .clk   (clk),
    .phase (phase),
    .x_i   (y_i),
    .x_q   (y_q),
    .p_i   (p2_i),
    .p_q   (p2_q),
    .s_i   (s2_i),
    .s_q   (s2_q)
  );

endmodule
