module ppp_moments (
  input  logic               clk,
  input  logic               rst_n,
  input  logic        [2:0]  cfg_stagger,
  input  logic               op_valid,
  input  logic        [1:0]  op_kind,
  input  logic        [4:0]  op_shift,
  input  logic               op_zero,
  input  logic        [19:0] op_x,
  input  logic        [15:0] op_z,
  input  logic        [9:0]  op_count,
  input  logic               op_count_zero,
  input  logic        [1:0]  tag_lane,
  input  logic               tag_sat,
  input  logic        [9:0]  tag_count,
  output logic               rec_write,
  output logic        [63:0] rec_record
);

  localparam logic [1:0] KIND_POWER = 2'd0;
  localparam logic [1:0] KIND_LAG1 = 2'd1;
  localparam logic [1:0] KIND_LAG2 = 2'd2;

  // logarithms of the magnitude and of the count
  logic [16:0] log_magnitude;
  logic [15:0] log_count;

  ppp_log2 #(
    .WIDTH(20),
    .LOW(17)
  ) u_log_magnitude (
    .clk(clk),
    .value(op_x),
    .lg(log_magnitude)
  );

  ppp_log2 #(
    .WIDTH(10),
    .LOW(0)
  ) u_log_count (
    .clk(clk),
    .value(op_count),
    .lg(log_count)
  );

  // operation fields alongside the two logarithm registers
  logic        early_valid;
  logic [12:0] early_tag;
  logic [1:0]  early_kind;
  logic [4:0]  early_shift;
  logic        early_bad;
  logic [15:0] early_z;
  logic        log_valid;
  logic [12:0] log_tag;
  logic [1:0]  log_kind;
  logic [4:0]  log_shift;
  logic        log_bad;
  logic [15:0] log_z;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_valid <= 1'b0;
      log_valid <= 1'b0;
    end else begin
      early_valid <= op_valid;
      log_valid <= early_valid;
    end
  end

  always_ff @(posedge clk) begin
    early_tag <= {tag_lane, tag_sat, tag_count};
    early_kind <= op_kind;
    early_shift <= op_shift;
    early_bad <= op_zero || op_count_zero;
    early_z <= op_z;
    log_tag <= early_tag;
    log_kind <= early_kind;
    log_shift <= early_shift;
    log_bad <= early_bad;
    log_z <= early_z;
  end

  // lg(X) + 4096 (s + 17) - 72580 - lg(n), with 72580 = 17 * 4096 + 2948
  logic signed [18:0] level;

  assign level = 19'(signed'({2'd0, log_magnitude}) + signed'({2'd0, log_shift, 12'd0})
               - 19'sd72580 - signed'({3'd0, log_count}));

  // gather the three operations of a record
  logic signed [18:0] mean_power;
  logic               power_bad;
  logic signed [18:0] lag_level;
  logic        [15:0] phase1;
  logic               lag1_bad;
  logic signed [18:0] excess;

  always_ff @(posedge clk) begin
    if (log_valid && log_kind == KIND_POWER) begin
      mean_power <= level;
      power_bad <= log_bad;
    end
    if (log_valid && log_kind == KIND_LAG1) begin
      lag_level <= level;
      phase1 <= log_z;
      lag1_bad <= log_bad;
    end
  end

  assign excess = mean_power - lag_level;

  logic               record_valid;
  logic [12:0]        record_tag;
  logic               power_invalid;
  logic               velocity_invalid;
  logic               width_invalid;
  logic signed [18:0] record_power;
  logic        [17:0] record_excess;
  logic signed [15:0] record_difference;
  logic signed [15:0] record_phase1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= log_valid && log_kind == KIND_LAG2;
    end
  end

  always_ff @(posedge clk) begin
    if (log_valid && log_kind == KIND_LAG2) begin
      record_tag <= log_tag;
      power_invalid <= power_bad;
      velocity_invalid <= lag1_bad || log_bad;
      width_invalid <= power_bad || lag1_bad;
      record_power <= mean_power;
      record_excess <= excess[18] ? 18'd0 : excess[17:0];
      record_difference <= log_z - phase1;
      record_phase1 <= phase1;
    end
  end

  // power in 1/32 dB
  logic signed [33:0] power_product;
  logic signed [13:0] power_rounded;
  logic        [11:0] power;

  assign power_product = 34'sd24660 * 34'(record_power);
  assign power_rounded = 14'((power_product + 34'sd524288) >>> 20);

  always_comb begin
    if (power_invalid || power_rounded[13]) begin
      power = '0;
    end else if (power_rounded[12]) begin
      power = 12'd4095;
    end else begin
      power = power_rounded[11:0];
    end
  end

  // unfold the T1 phase with the T2 - T1 difference
  logic signed [3:0]  fold;
  logic        [15:0] velocity;

  assign fold = 4'((20'(signed'({1'b0, cfg_stagger}) * record_difference)
                    - 20'(record_phase1) + 20'sd32768) >>> 16);

  always_comb begin
    if (velocity_invalid) begin
      velocity = '0;
    end else begin
      velocity = 16'((17'(record_phase1) + 17'sd8) >>> 4) + {fold, 12'd0};
    end
  end

  // width, root of 4 W
  logic        root_valid;
  logic [9:0]  root;
  logic [43:0] carried;

  ppp_isqrt #(
    .WIDTH(20),
    .STAGES(5),
    .PAYLOAD(44)
  ) u_isqrt (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(record_valid),
    .in_value({record_excess, 2'b00}),
    .in_payload({record_tag, power_invalid, velocity_invalid, width_invalid, power, velocity}),
    .out_valid(root_valid),
    .out_root(root),
    .out_payload(carried)
  );

  // record, numbered in dump order
  logic [1:0]  lane;
  logic        sat;
  logic [9:0]  count;
  logic [10:0] width;
  logic [8:0]  index;

  assign {lane, sat, count} = carried[43:31];
  assign width = carried[28] ? 11'd0 : {1'b0, root};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_write <= 1'b0;
      index <= '0;
    end else begin
      rec_write <= root_valid;
      if (root_valid) begin
        index <= index + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (root_valid) begin
      rec_record <= {lane, index[0], index[8:1], sat, carried[30:28], carried[27:0], width, count};
    end
  end

endmodule
