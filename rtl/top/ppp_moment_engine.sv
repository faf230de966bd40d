module ppp_moment_engine #(
  parameter int CORDIC_STAGES = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [3:0]   lane_dump_req,
  output logic [3:0]   lane_dump_grant,
  input  logic [3:0]   lane_dump_valid,
  input  logic [255:0] lane_dump_data,
  input  logic [2:0]   cfg_stagger,
  input  logic [9:0]   fifo_free,
  output logic         rec_write,
  output logic [63:0]  rec_record,
  output logic         dump_busy,
  output logic [3:0]   dump_pending
);

  localparam int PASSES = (12 + CORDIC_STAGES - 1) / CORDIC_STAGES;
  localparam int TAG_DEPTH = 8;

  // one spare cordic entry slot a grant lets the queue drain after late words
  localparam int SPACING = PASSES > 1 ? 3 * PASSES + 1 : 3;

  // arbiter and credit, on the free-running clock
  logic       pipeline_enable;
  logic [1:0] lane;
  logic       word_valid;
  logic [1:0] word_kind;

  ppp_dump_arbiter #(
    .SPACING(SPACING)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .lane_dump_req(lane_dump_req),
    .lane_dump_valid(lane_dump_valid),
    .fifo_free(fifo_free),
    .rec_write(rec_write),
    .lane_dump_grant(lane_dump_grant),
    .dump_busy(dump_busy),
    .dump_pending(dump_pending),
    .lane(lane),
    .word_valid(word_valid),
    .word_kind(word_kind),
    .pipeline_enable(pipeline_enable)
  );

  // the datapath runs only while records are in flight
  logic gated_clk;

  ppp_clock_gate u_clock_gate (
    .clk(clk),
    .enable(pipeline_enable),
    .test_enable(test_mode),
    .gated_clk(gated_clk)
  );

  // word capture
  logic        capture_valid;
  logic [1:0]  capture_kind;
  logic [1:0]  capture_lane;
  logic [63:0] capture_word;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= word_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (word_valid) begin
      capture_kind <= word_kind;
      capture_lane <= lane;
      capture_word <= lane_dump_data[64*lane +: 64];
    end
  end

  // operands: (S, 0) for the power word, (re, im) for a lag word
  logic               capture_power;
  logic signed [32:0] operand_x;
  logic signed [32:0] operand_y;
  logic               lag_limit;

  assign capture_power = capture_kind == 2'd0;
  assign operand_x = capture_power ? {1'b0, capture_word[31:0]} : 33'(signed'(capture_word[63:32]));
  assign operand_y = capture_power ? '0 : 33'(signed'(capture_word[31:0]));
  assign lag_limit = capture_word[63:32] == 32'h8000_0000 || capture_word[63:32] == 32'h7fff_ffff
                  || capture_word[31:0] == 32'h8000_0000 || capture_word[31:0] == 32'h7fff_ffff;

  // record tags, written with the T2 word
  logic [9:0] power_count;
  logic [9:0] lag1_count;
  logic       lag2_count_zero;
  logic       saturated;

  logic [1:0] tag_lane      [TAG_DEPTH];
  logic       tag_sat       [TAG_DEPTH];
  logic [9:0] tag_count     [TAG_DEPTH];
  logic [9:0] tag_lag1      [TAG_DEPTH];
  logic       tag_lag2_zero [TAG_DEPTH];
  logic [2:0] tag_write;
  logic [2:0] tag_read;

  always_ff @(posedge gated_clk) begin
    if (capture_valid && capture_power) begin
      power_count <= capture_word[41:32];
      lag1_count <= capture_word[51:42];
      lag2_count_zero <= capture_word[61:52] == '0;
      saturated <= capture_word[31:0] == 32'hffff_ffff;
    end else if (capture_valid && capture_kind == 2'd1) begin
      saturated <= saturated || lag_limit;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (capture_valid && capture_kind == 2'd2) begin
      tag_lane[tag_write] <= capture_lane;
      tag_sat[tag_write] <= saturated || lag_limit;
      tag_count[tag_write] <= power_count;
      tag_lag1[tag_write] <= lag1_count;
      tag_lag2_zero[tag_write] <= lag2_count_zero;
    end
  end

  // normaliser and cordic
  logic               normal_valid;
  logic [1:0]         normal_kind;
  logic [4:0]         normal_shift;
  logic               normal_zero;
  logic               normal_flip;
  logic signed [20:0] normal_x;
  logic signed [20:0] normal_y;

  ppp_normaliser u_normaliser (
    .clk(gated_clk),
    .rst_n(rst_n),
    .in_valid(capture_valid),
    .in_kind(capture_kind),
    .in_x(operand_x),
    .in_y(operand_y),
    .out_valid(normal_valid),
    .out_kind(normal_kind),
    .out_shift(normal_shift),
    .out_zero(normal_zero),
    .out_flip(normal_flip),
    .out_x(normal_x),
    .out_y(normal_y)
  );

  logic               vector_valid;
  logic [1:0]         vector_kind;
  logic [4:0]         vector_shift;
  logic               vector_zero;
  logic        [19:0] vector_x;
  logic        [15:0] vector_z;

  ppp_cordic #(
    .STAGES(CORDIC_STAGES)
  ) u_cordic (
    .clk(gated_clk),
    .rst_n(rst_n),
    .in_valid(normal_valid),
    .in_kind(normal_kind),
    .in_shift(normal_shift),
    .in_zero(normal_zero),
    .in_flip(normal_flip),
    .in_x(normal_x),
    .in_y(normal_y),
    .out_valid(vector_valid),
    .out_kind(vector_kind),
    .out_shift(vector_shift),
    .out_zero(vector_zero),
    .out_x(vector_x),
    .out_z(vector_z)
  );

  // count for the logarithm that follows the cordic
  logic [9:0] vector_count;
  logic       vector_count_zero;

  always_comb begin
    case (vector_kind)
      2'd0: begin
        vector_count = tag_count[tag_read];
        vector_count_zero = vector_count == '0;
      end
      2'd1: begin
        vector_count = tag_lag1[tag_read];
        vector_count_zero = vector_count == '0;
      end
      default: begin
        vector_count = tag_lag1[tag_read];
        vector_count_zero = tag_lag2_zero[tag_read];
      end
    endcase
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_write <= '0;
      tag_read <= '0;
    end else begin
      if (capture_valid && capture_kind == 2'd2) begin
        tag_write <= tag_write + 3'd1;
      end
      if (vector_valid && vector_kind == 2'd2) begin
        tag_read <= tag_read + 3'd1;
      end
    end
  end

  // moments and record
  ppp_moments u_moments (
    .clk(gated_clk),
    .rst_n(rst_n),
    .cfg_stagger(cfg_stagger),
    .op_valid(vector_valid),
    .op_kind(vector_kind),
    .op_shift(vector_shift),
    .op_zero(vector_zero),
    .op_x(vector_x),
    .op_z(vector_z),
    .op_count(vector_count),
    .op_count_zero(vector_count_zero),
    .tag_lane(tag_lane[tag_read]),
    .tag_sat(tag_sat[tag_read]),
    .tag_count(tag_count[tag_read]),
    .rec_write(rec_write),
    .rec_record(rec_record)
  );

endmodule
