module ppp_log2 #(
  parameter int WIDTH = 20,
  parameter int LOW = 0,
  localparam int EXP_BITS = $clog2(WIDTH)
) (
  input  logic                   clk,
  input  logic [WIDTH-1:0]       value,
  output logic [EXP_BITS+11:0]   lg
);

  function automatic logic [11:0] table_point(logic [4:0] j);
    case (j)
      5'd0:  return 12'd0;
      5'd1:  return 12'd182;
      5'd2:  return 12'd358;
      5'd3:  return 12'd530;
      5'd4:  return 12'd696;
      5'd5:  return 12'd858;
      5'd6:  return 12'd1016;
      5'd7:  return 12'd1169;
      5'd8:  return 12'd1319;
      5'd9:  return 12'd1465;
      5'd10: return 12'd1607;
      5'd11: return 12'd1746;
      5'd12: return 12'd1882;
      5'd13: return 12'd2015;
      5'd14: return 12'd2145;
      5'd15: return 12'd2272;
      5'd16: return 12'd2396;
      5'd17: return 12'd2518;
      5'd18: return 12'd2637;
      5'd19: return 12'd2754;
      5'd20: return 12'd2869;
      5'd21: return 12'd2982;
      5'd22: return 12'd3092;
      5'd23: return 12'd3200;
      5'd24: return 12'd3307;
      5'd25: return 12'd3412;
      5'd26: return 12'd3514;
      5'd27: return 12'd3615;
      5'd28: return 12'd3715;
      5'd29: return 12'd3812;
      5'd30: return 12'd3908;
      default: return 12'd4003;
    endcase
  endfunction

  // T[j+1] - T[j]
  function automatic logic [7:0] table_slope(logic [4:0] j);
    case (j)
      5'd0:  return 8'd182;
      5'd1:  return 8'd176;
      5'd2:  return 8'd172;
      5'd3:  return 8'd166;
      5'd4:  return 8'd162;
      5'd5:  return 8'd158;
      5'd6:  return 8'd153;
      5'd7:  return 8'd150;
      5'd8:  return 8'd146;
      5'd9:  return 8'd142;
      5'd10: return 8'd139;
      5'd11: return 8'd136;
      5'd12: return 8'd133;
      5'd13: return 8'd130;
      5'd14: return 8'd127;
      5'd15: return 8'd124;
      5'd16: return 8'd122;
      5'd17: return 8'd119;
      5'd18: return 8'd117;
      5'd19: return 8'd115;
      5'd20: return 8'd113;
      5'd21: return 8'd110;
      5'd22: return 8'd108;
      5'd23: return 8'd107;
      5'd24: return 8'd105;
      5'd25: return 8'd102;
      5'd26: return 8'd101;
      5'd27: return 8'd100;
      5'd28: return 8'd97;
      5'd29: return 8'd96;
      5'd30: return 8'd95;
      default: return 8'd93;
    endcase
  endfunction

  // leading one and the ten bits behind it
  logic [EXP_BITS-1:0] exponent;
  logic [9:0]          fraction;

  always_comb begin
    exponent = EXP_BITS'(LOW);
    fraction = 10'(({value, 10'd0}) >> LOW);
    for (int p = LOW + 1; p < WIDTH; p++) begin
      if (value[p]) begin
        exponent = EXP_BITS'(p);
        fraction = 10'(({value, 10'd0}) >> p);
      end
    end
  end

  logic [EXP_BITS-1:0] exponent_q;
  logic [9:0]          fraction_q;

  always_ff @(posedge clk) begin
    exponent_q <= exponent;
    fraction_q <= fraction;
  end

  // table and linear interpolation
  logic [7:0] interpolation;

  assign interpolation = 8'((13'(table_slope(fraction_q[9:5])) * fraction_q[4:0]) >> 5);

  always_ff @(posedge clk) begin
    lg <= {exponent_q, table_point(fraction_q[9:5]) + 12'(interpolation)};
  end

endmodule
