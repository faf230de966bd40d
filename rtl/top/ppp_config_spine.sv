module ppp_config_spine (
  input  logic        clk,
  input  logic [8:0]  gates,
  input  logic [10:0] prt_short,
  input  logic [10:0] prt_long,
  input  logic [10:0] trip2_base,
  input  logic [15:0] coef0_0,
  input  logic [15:0] coef0_1,
  input  logic [15:0] coef0_2,
  input  logic [15:0] coef1_0,
  input  logic [15:0] coef1_1,
  input  logic [15:0] coef1_2,
  output logic [8:0]  lane_gates,
  output logic [10:0] lane_prt_short,
  output logic [10:0] lane_prt_long,
  output logic [10:0] lane_trip2_base,
  output logic [15:0] lane_coef0_0,
  output logic [15:0] lane_coef0_1,
  output logic [15:0] lane_coef0_2,
  output logic [15:0] lane_coef1_0,
  output logic [15:0] lane_coef1_1,
  output logic [15:0] lane_coef1_2
);

  // one copy serves all four lanes, whose ports meet at the centre of the
  // spine. The settings change only while the streams are disabled.
  always_ff @(posedge clk) begin
    lane_gates <= gates;
    lane_prt_short <= prt_short;
    lane_prt_long <= prt_long;
    lane_trip2_base <= trip2_base;
    lane_coef0_0 <= coef0_0;
    lane_coef0_1 <= coef0_1;
    lane_coef0_2 <= coef0_2;
    lane_coef1_0 <= coef1_0;
    lane_coef1_1 <= coef1_1;
    lane_coef1_2 <= coef1_2;
  end

endmodule
