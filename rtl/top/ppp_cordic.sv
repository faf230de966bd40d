module ppp_cordic #(
  parameter int STAGES = 12
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic        [1:0]  in_kind,
  input  logic        [4:0]  in_shift,
  input  logic               in_zero,
  input  logic               in_flip,
  input  logic signed [20:0] in_x,
  input  logic signed [20:0] in_y,
  output logic               out_valid,
  output logic        [1:0]  out_kind,
  output logic        [4:0]  out_shift,
  output logic               out_zero,
  output logic        [19:0] out_x,
  output logic        [15:0] out_z
);

  localparam int PASSES = (12 + STAGES - 1) / STAGES;
  localparam int PASS_BITS = PASSES > 1 ? $clog2(PASSES) : 1;
  localparam logic [PASS_BITS-1:0] LAST_PASS = PASS_BITS'(PASSES - 1);

  localparam int TAG_BITS = 2 + 5 + 1;

  // entry, from the queue or from the last stage
  logic                 entry_valid;
  logic [TAG_BITS-1:0]  entry_tag;
  logic [PASS_BITS-1:0] entry_pass;
  logic signed [20:0]   entry_x;
  logic signed [20:0]   entry_y;
  logic        [15:0]   entry_z;
  logic                 last_valid;
  logic [TAG_BITS-1:0]  last_tag;
  logic [PASS_BITS-1:0] last_pass;
  logic signed [20:0]   last_x;
  logic signed [20:0]   last_y;
  logic        [15:0]   last_z;

  if (PASSES > 1) begin : gen_recirculate
    localparam int DEPTH = 8;

    logic [TAG_BITS-1:0]  queue_tag  [DEPTH];
    logic                 queue_flip [DEPTH];
    logic signed [20:0]   queue_x    [DEPTH];
    logic signed [20:0]   queue_y    [DEPTH];
    logic [2:0]           head;
    logic [2:0]           tail;
    logic [3:0]           count;
    logic                 slot;
    logic                 returning;
    logic                 take;
    logic                 select_valid;
    logic [TAG_BITS-1:0]  select_tag;
    logic [PASS_BITS-1:0] select_pass;
    logic signed [20:0]   select_x;
    logic signed [20:0]   select_y;
    logic        [15:0]   select_z;

    // new operations enter only while slot is high, every second cycle. the loop
    // has an odd number of registers, so a returning operation falls between slots.
    assign returning = last_valid && last_pass != LAST_PASS;
    assign take = slot && !returning && count != 4'd0;

    always_ff @(posedge clk) begin
      if (in_valid) begin
        queue_tag[tail] <= {in_kind, in_shift, in_zero};
        queue_flip[tail] <= in_flip;
        queue_x[tail] <= in_x;
        queue_y[tail] <= in_y;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head <= '0;
        tail <= '0;
        count <= '0;
        slot <= 1'b0;
      end else begin
        slot <= !slot;
        if (in_valid) begin
          tail <= tail + 3'd1;
        end
        if (take) begin
          head <= head + 3'd1;
        end
        count <= count + 4'(in_valid) - 4'(take);
      end
    end

    always_comb begin
      if (returning) begin
        select_valid = 1'b1;
        select_tag = last_tag;
        select_pass = last_pass + 1'b1;
        select_x = last_x;
        select_y = last_y;
        select_z = last_z;
      end else begin
        select_valid = take;
        select_tag = queue_tag[head];
        select_pass = '0;
        select_x = queue_x[head];
        select_y = queue_y[head];
        select_z = {queue_flip[head], 15'd0};
      end
    end

    // an even stage count gets one more register at the entry
    if (STAGES % 2 == 0) begin : gen_entry_register
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_valid <= 1'b0;
        end else begin
          entry_valid <= select_valid;
        end
      end

      always_ff @(posedge clk) begin
        entry_tag <= select_tag;
        entry_pass <= select_pass;
        entry_x <= select_x;
        entry_y <= select_y;
        entry_z <= select_z;
      end
    end else begin : gen_entry_wire
      assign entry_valid = select_valid;
      assign entry_tag = select_tag;
      assign entry_pass = select_pass;
      assign entry_x = select_x;
      assign entry_y = select_y;
      assign entry_z = select_z;
    end
  end else begin : gen_direct
    logic unused_last;

    assign unused_last = ^{last_x[20], last_y};
    assign entry_valid = in_valid;
    assign entry_tag = {in_kind, in_shift, in_zero};
    assign entry_pass = '0;
    assign entry_x = in_x;
    assign entry_y = in_y;
    assign entry_z = {in_flip, 15'd0};
  end

  // unrolled stages, one register each
  for (genvar k = 0; k < STAGES; k++) begin : gen_stage
    logic                 valid_in;
    logic [TAG_BITS-1:0]  tag_in;
    logic [PASS_BITS-1:0] pass_in;
    logic signed [20:0]   x_in;
    logic signed [20:0]   y_in;
    logic        [15:0]   z_in;
    logic signed [20:0]   x_next;
    logic signed [20:0]   y_next;
    logic        [15:0]   z_next;
    logic                 valid_out;
    logic [TAG_BITS-1:0]  tag_out;
    logic [PASS_BITS-1:0] pass_out;
    logic signed [20:0]   x_out;
    logic signed [20:0]   y_out;
    logic        [15:0]   z_out;

    if (k == 0) begin : gen_first
      assign valid_in = entry_valid;
      assign tag_in = entry_tag;
      assign pass_in = entry_pass;
      assign x_in = entry_x;
      assign y_in = entry_y;
      assign z_in = entry_z;
    end else begin : gen_next
      assign valid_in = gen_stage[k-1].valid_out;
      assign tag_in = gen_stage[k-1].tag_out;
      assign pass_in = gen_stage[k-1].pass_out;
      assign x_in = gen_stage[k-1].x_out;
      assign y_in = gen_stage[k-1].y_out;
      assign z_in = gen_stage[k-1].z_out;
    end

    ppp_cordic_stage #(
      .FIRST_SHIFT(k),
      .SECOND_SHIFT(k + STAGES)
    ) u_stage (
      .second_pass(pass_in != '0),
      .x_in(x_in),
      .y_in(y_in),
      .z_in(z_in),
      .x_out(x_next),
      .y_out(y_next),
      .z_out(z_next)
    );

    // In the first stages the low bits of z_out only ever take a constant.
    // They are reset, because the kept stage hierarchy leaves them as flops
    // that would otherwise start at their power-up value.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_out <= 1'b0;
        z_out <= '0;
      end else begin
        valid_out <= valid_in;
        z_out <= z_next;
      end
    end

    always_ff @(posedge clk) begin
      tag_out <= tag_in;
      pass_out <= pass_in;
      x_out <= x_next;
      y_out <= y_next;
    end
  end

  assign last_valid = gen_stage[STAGES-1].valid_out;
  assign last_tag = gen_stage[STAGES-1].tag_out;
  assign last_pass = gen_stage[STAGES-1].pass_out;
  assign last_x = gen_stage[STAGES-1].x_out;
  assign last_y = gen_stage[STAGES-1].y_out;
  assign last_z = gen_stage[STAGES-1].z_out;

  // exit after the last pass
  assign out_valid = last_valid && last_pass == LAST_PASS;
  assign {out_kind, out_shift, out_zero} = last_tag;
  assign out_x = last_x[19:0];
  assign out_z = last_z;

endmodule
