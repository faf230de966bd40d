module ppp_lane_schedule (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  phase,
  input  logic        accumulating,
  input  logic        launch_valid,
  input  logic [7:0]  launch_gate,
  input  logic        launch_final,
  input  logic [9:0]  pulse_number,
  input  logic        parity,
  input  logic        parity_prev,
  input  logic [11:0] range_offset,
  input  logic [63:0] hist_word,
  input  logic [23:0] power1,
  input  logic [24:0] lag1_re,
  input  logic [24:0] lag1_im,
  input  logic [23:0] power2,
  input  logic [24:0] lag2_re,
  input  logic [24:0] lag2_im,
  output logic        read_hist,
  output logic [8:0]  addr_hist,
  output logic        read_a,
  output logic [8:0]  addr_a,
  output logic        read_b,
  output logic [8:0]  addr_b,
  output logic        read_c,
  output logic [8:0]  addr_c,
  output logic [63:0] prev,
  output logic        term_a_lag,
  output logic [24:0] term_a_high,
  output logic [24:0] term_a_low,
  output logic        term_b_lag,
  output logic [24:0] term_b_high,
  output logic [24:0] term_b_low,
  output logic [24:0] term_c_high,
  output logic [24:0] term_c_low,
  output logic        range_dropped,
  output logic        dwell_end
);

  logic        lag1_ok;
  logic        power2_ok;
  logic [12:0] bin2;
  logic        bin2_in_range;
  logic        lag2_found;

  // stage tags, one register set per frame of the pipeline
  logic       stage1_valid;
  logic [7:0] stage1_gate;
  logic [7:0] stage1_bin2;
  logic       stage1_trip2;
  logic       stage1_final;
  logic       stage2_valid;
  logic [7:0] stage2_gate;
  logic [7:0] stage2_bin2;
  logic       stage2_trip2;
  logic       stage2_final;
  logic       stage3_valid;
  logic [7:0] stage3_gate;
  logic [7:0] stage3_bin2;
  logic       stage3_trip2;
  logic       stage3_final;
  logic       stage4_valid;
  logic [7:0] stage4_bin2;
  logic       stage4_trip2;
  logic       stage4_final;
  logic       stage5_valid;
  logic [7:0] stage5_bin2;
  logic       stage5_trip2;
  logic       stage5_lag2;
  logic       stage5_final;
  logic       stage6_valid;
  logic       stage6_final;

  assign lag1_ok = pulse_number != 10'd0;
  assign power2_ok = pulse_number[9:1] != 9'd0;
  assign bin2 = {5'd0, launch_gate} + {range_offset[11], range_offset};
  assign bin2_in_range = bin2[12:8] == 5'd0;
  assign lag2_found = hist_word[31] & (hist_word[9:0] == pulse_number - 10'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
    end else if (phase == 2'd3) begin
      stage1_valid <= launch_valid & accumulating;
      stage2_valid <= stage1_valid & accumulating;
      stage3_valid <= stage2_valid & accumulating;
      stage4_valid <= stage3_valid & accumulating;
      stage5_valid <= stage4_valid & accumulating;
      stage6_valid <= stage5_valid & accumulating;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd3) begin
      stage1_gate <= launch_gate;
      stage1_bin2 <= bin2[7:0];
      stage1_trip2 <= power2_ok & bin2_in_range;
      stage1_final <= launch_final;
      stage2_gate <= stage1_gate;
      stage2_bin2 <= stage1_bin2;
      stage2_trip2 <= stage1_trip2;
      stage2_final <= stage1_final;
      stage3_gate <= stage2_gate;
      stage3_bin2 <= stage2_bin2;
      stage3_trip2 <= stage2_trip2;
      stage3_final <= stage2_final;
      stage4_bin2 <= stage3_bin2;
      stage4_trip2 <= stage3_trip2;
      stage4_final <= stage3_final;
      stage5_bin2 <= stage4_bin2;
      stage5_trip2 <= stage4_trip2;
      stage5_lag2 <= lag2_found;
      stage5_final <= stage4_final;
      stage6_final <= stage5_final;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_dropped <= 1'b0;
    end else begin
      range_dropped <= (phase == 2'd3) & launch_valid & accumulating & power2_ok & ~bin2_in_range;
    end
  end

  assign dwell_end = (phase == 2'd3) & stage6_valid & stage6_final;

  // s1 history copy, taken in the one cycle that the capture register holds it
  always_ff @(posedge clk) begin
    if (phase == 2'd2) begin
      prev <= hist_word;
    end
  end

  // reads for the access in the next cycle
  always_comb begin
    read_hist = 1'b0;
    read_a = 1'b0;
    read_b = 1'b0;
    read_c = 1'b0;
    addr_hist = {stage4_bin2, 1'b1};
    addr_a = {stage3_gate, 1'b1};
    addr_b = {stage3_gate, 1'b0};
    addr_c = {stage5_bin2, parity_prev};
    if (phase == 2'd3) begin
      read_hist = launch_valid & accumulating;
      addr_hist = {launch_gate, 1'b0};
      read_a = stage1_valid & accumulating;
      addr_a = {stage1_gate, 1'b0};
      read_b = stage4_valid & stage4_trip2 & accumulating;
      addr_b = {stage4_bin2, 1'b1};
      read_c = stage5_valid & stage5_trip2 & stage5_lag2 & accumulating;
    end
    if (phase == 2'd0) begin
      read_hist = stage4_valid & stage4_trip2 & accumulating;
      read_a = stage3_valid & lag1_ok & ~parity & accumulating;
      read_b = stage3_valid & lag1_ok & parity & accumulating;
    end
  end

  // terms, each loaded in the cycle that the read word is captured
  always_ff @(posedge clk) begin
    if (phase == 2'd1) begin
      term_a_lag <= 1'b0;
      term_a_high <= {22'd0, lag1_ok & parity, lag1_ok & ~parity, 1'b1};
      term_a_low <= {1'b0, power1};
      term_b_lag <= 1'b0;
      term_b_high <= {22'd0, stage5_lag2 & parity_prev, stage5_lag2 & ~parity_prev, 1'b1};
      term_b_low <= {1'b0, power2};
    end else begin
      term_a_lag <= 1'b1;
      term_a_high <= lag1_re;
      term_a_low <= lag1_im;
      term_b_lag <= 1'b1;
      term_b_high <= lag1_re;
      term_b_low <= lag1_im;
    end
    term_c_high <= lag2_re;
    term_c_low <= lag2_im;
  end

endmodule
