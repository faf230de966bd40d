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
  logic signed [15:0] coef;
  logic signed [15:0] data_i;
  logic signed [15:0] data_q;
  logic signed [31:0] product_i;
  logic signed [31:0] product_q;
  logic signed [33:0] total_i;
  logic signed [33:0] total_q;
  logic signed [33:0] sum_i;
  logic signed [33:0] sum_q;
  logic [15:0]        y_i;
  logic [15:0]        y_q;

  assign step = phase - START;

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

  always_ff @(posedge clk) begin
    product_i <= coef * data_i;
    product_q <= coef * data_q;
  end

  // running sum, with the rounding constant added on the last tap
  always_comb begin
    sum_i = {{2{product_i[31]}}, product_i};
    sum_q = {{2{product_q[31]}}, product_q};
    if (step == 2'd2) begin
      sum_i = sum_i + total_i;
      sum_q = sum_q + total_q;
    end
    if (step == 2'd3) begin
      sum_i = sum_i + total_i + 34'sd8192;
      sum_q = sum_q + total_q + 34'sd8192;
    end
  end

  always_ff @(posedge clk) begin
    if (step == 2'd1 || step == 2'd2) begin
      total_i <= sum_i;
      total_q <= sum_q;
    end
  end

  // sat16 of the sum shifted by 14
  always_ff @(posedge clk) begin
    if (step == 2'd3) begin
      if (sum_i[33] && !(&sum_i[32:29])) begin
        y_i <= 16'h8000;
      end else if (!sum_i[33] && (|sum_i[32:29])) begin
        y_i <= 16'h7fff;
      end else begin
        y_i <= sum_i[29:14];
      end
      if (sum_q[33] && !(&sum_q[32:29])) begin
        y_q <= 16'h8000;
      end else if (!sum_q[33] && (|sum_q[32:29])) begin
        y_q <= 16'h7fff;
      end else begin
        y_q <= sum_q[29:14];
      end
    end
  end

  ppp_lane_cohere #(
    .START (START)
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
