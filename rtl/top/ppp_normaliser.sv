module ppp_normaliser (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic        [1:0]  in_kind,
  input  logic signed [32:0] in_x,
  input  logic signed [32:0] in_y,
  output logic               out_valid,
  output logic        [1:0]  out_kind,
  output logic        [4:0]  out_shift,
  output logic               out_zero,
  output logic               out_flip,
  output logic signed [20:0] out_x,
  output logic signed [20:0] out_y
);

  // bit length from the ones' complement, which keeps a negation out of this
  // cycle. a negative power of two then comes out one bit short, so carry adds it.
  logic [31:0] inverse_x;
  logic [31:0] inverse_y;
  logic [31:0] inverse_any;
  logic [31:0] smeared;
  logic [4:0]  leading;
  logic        carry;

  assign inverse_x = in_x[32] ? ~in_x[31:0] : in_x[31:0];
  assign inverse_y = in_y[32] ? ~in_y[31:0] : in_y[31:0];
  assign inverse_any = inverse_x | inverse_y;

  always_comb begin
    smeared = inverse_any;
    for (int step = 1; step < 32; step = step * 2) begin
      smeared = smeared | (smeared >> step);
    end
  end

  assign carry = inverse_any != '0
              && ((in_x[32] && inverse_x == smeared) || (in_y[32] && inverse_y == smeared));

  always_comb begin
    leading = '0;
    for (int i = 1; i < 32; i++) begin
      if (inverse_any[i]) begin
        leading = 5'(i);
      end
    end
  end

  logic               first_valid;
  logic        [1:0]  first_kind;
  logic        [4:0]  first_shift;
  logic               first_zero;
  logic signed [32:0] first_x;
  logic signed [32:0] first_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_kind <= in_kind;
    first_shift <= leading + 5'(carry);
    first_zero <= in_x == '0 && in_y == '0;
    first_x <= in_x;
    first_y <= in_y;
  end

  // shift by (leading - 17), left for small values
  logic signed [18:0] scaled_x;
  logic signed [18:0] scaled_y;

  assign scaled_x = 19'($signed({first_x, 17'd0}) >>> first_shift);
  assign scaled_y = 19'($signed({first_y, 17'd0}) >>> first_shift);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= first_valid;
    end
  end

  // start the cordic in the right half plane
  always_ff @(posedge clk) begin
    out_kind <= first_kind;
    out_shift <= first_shift;
    out_zero <= first_zero;
    out_flip <= scaled_x[18];
    if (scaled_x[18]) begin
      out_x <= -21'(scaled_x);
      out_y <= -21'(scaled_y);
    end else begin
      out_x <= 21'(scaled_x);
      out_y <= 21'(scaled_y);
    end
  end

endmodule
