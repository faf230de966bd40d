module ppp_sine_rom (
  input  logic [6:0]  index,
  output logic [14:0] value
);

  // round(32767 sin(2 pi k / 256)) for k = 0 to 64
  always_comb begin
    case (index)
      7'd0: value = 15'd0;
      7'd1: value = 15'd804;
      7'd2: value = 15'd1608;
      7'd3: value = 15'd2410;
      7'd4: value = 15'd3212;
      7'd5: value = 15'd4011;
      7'd6: value = 15'd4808;
      7'd7: value = 15'd5602;
      7'd8: value = 15'd6393;
      7'd9: value = 15'd7179;
      7'd10: value = 15'd7962;
      7'd11: value = 15'd8739;
      7'd12: value = 15'd9512;
      7'd13: value = 15'd10278;
      7'd14: value = 15'd11039;
      7'd15: value = 15'd11793;
      7'd16: value = 15'd12539;
      7'd17: value = 15'd13279;
      7'd18: value = 15'd14010;
      7'd19: value = 15'd14732;
      7'd20: value = 15'd15446;
      7'd21: value = 15'd16151;
      7'd22: value = 15'd16846;
      7'd23: value = 15'd17530;
      7'd24: value = 15'd18204;
      7'd25: value = 15'd18868;
      7'd26: value = 15'd19519;
      7'd27: value = 15'd20159;
      7'd28: value = 15'd20787;
      7'd29: value = 15'd21403;
      7'd30: value = 15'd22005;
      7'd31: value = 15'd22594;
      7'd32: value = 15'd23170;
      7'd33: value = 15'd23731;
      7'd34: value = 15'd24279;
      7'd35: value = 15'd24811;
      7'd36: value = 15'd25329;
      7'd37: value = 15'd25832;
      7'd38: value = 15'd26319;
      7'd39: value = 15'd26790;
      7'd40: value = 15'd27245;
      7'd41: value = 15'd27683;
      7'd42: value = 15'd28105;
      7'd43: value = 15'd28510;
      7'd44: value = 15'd28898;
      7'd45: value = 15'd29268;
      7'd46: value = 15'd29621;
      7'd47: value = 15'd29956;
      7'd48: value = 15'd30273;
      7'd49: value = 15'd30571;
      7'd50: value = 15'd30852;
      7'd51: value = 15'd31113;
      7'd52: value = 15'd31356;
      7'd53: value = 15'd31580;
      7'd54: value = 15'd31785;
      7'd55: value = 15'd31971;
      7'd56: value = 15'd32137;
      7'd57: value = 15'd32285;
      7'd58: value = 15'd32412;
      7'd59: value = 15'd32521;
      7'd60: value = 15'd32609;
      7'd61: value = 15'd32678;
      7'd62: value = 15'd32728;
      7'd63: value = 15'd32757;
      7'd64: value = 15'd32767;
      default: value = 15'd32767;
    endcase
  end

endmodule
