module ppp_cordic_stage #(
  parameter int FIRST_SHIFT = 0,
  parameter int SECOND_SHIFT = 0
) (
  input  logic               second_pass,
  input  logic signed [20:0] x_in,
  input  logic signed [20:0] y_in,
  input  logic        [15:0] z_in,
  output logic signed [20:0] x_out,
  output logic signed [20:0] y_out,
  output logic        [15:0] z_out
);

  function automatic logic [15:0] angle(int i);
    case (i)
      0:       return 16'd8192;
      1:       return 16'd4836;
      2:       return 16'd2555;
      3:       return 16'd1297;
      4:       return 16'd651;
      5:       return 16'd326;
      6:       return 16'd163;
      7:       return 16'd81;
      8:       return 16'd41;
      9:       return 16'd20;
      10:      return 16'd10;
      11:      return 16'd5;
      12:      return 16'd3;
      13:      return 16'd1;
      14:      return 16'd1;
      default: return 16'd0;
    endcase
  endfunction

  localparam logic [15:0] FIRST_ANGLE = angle(FIRST_SHIFT);
  localparam logic [15:0] SECOND_ANGLE = angle(SECOND_SHIFT);

  logic signed [20:0] x_shifted;
  logic signed [20:0] y_shifted;
  logic        [15:0] step;

  always_comb begin
    if (second_pass) begin
      x_shifted = x_in >>> SECOND_SHIFT;
      y_shifted = y_in >>> SECOND_SHIFT;
      step = SECOND_ANGLE;
    end else begin
      x_shifted = x_in >>> FIRST_SHIFT;
      y_shifted = y_in >>> FIRST_SHIFT;
      step = FIRST_ANGLE;
    end
  end

  // rotate toward y = 0
  always_comb begin
    if (!y_in[20]) begin
      x_out = x_in + y_shifted;
      y_out = y_in - x_shifted;
      z_out = z_in + step;
    end else begin
      x_out = x_in - y_shifted;
      y_out = y_in + x_shifted;
      z_out = z_in - step;
    end
  end

endmodule
