module ppp_isqrt #(
  parameter int WIDTH = 20,
  parameter int STAGES = 3,
  parameter int PAYLOAD = 1,
  localparam int ROOT_BITS = WIDTH / 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [WIDTH-1:0]     in_value,
  input  logic [PAYLOAD-1:0]   in_payload,
  output logic                 out_valid,
  output logic [ROOT_BITS-1:0] out_root,
  output logic [PAYLOAD-1:0]   out_payload
);

  localparam int STEPS = ROOT_BITS;
  localparam int PER_STAGE = (STEPS + STAGES - 1) / STAGES;

  // one result bit a step, most significant first
  for (genvar t = 0; t < STEPS; t++) begin : gen_step
    logic                 valid_in;
    logic [WIDTH-1:0]     value_in;
    logic [ROOT_BITS-1:0] root_in;
    logic [ROOT_BITS:0]   remainder_in;
    logic [PAYLOAD-1:0]   payload_in;
    logic [ROOT_BITS+2:0] partial;
    logic [ROOT_BITS+2:0] trial;
    logic [ROOT_BITS-1:0] root_next;
    logic [ROOT_BITS:0]   remainder_next;
    logic                 valid_out;
    logic [WIDTH-1:0]     value_out;
    logic [ROOT_BITS-1:0] root_out;
    logic [ROOT_BITS:0]   remainder_out;
    logic [PAYLOAD-1:0]   payload_out;

    if (t == 0) begin : gen_first
      assign valid_in = in_valid;
      assign value_in = in_value;
      assign root_in = '0;
      assign remainder_in = '0;
      assign payload_in = in_payload;
    end else begin : gen_next
      assign valid_in = gen_step[t-1].valid_out;
      assign value_in = gen_step[t-1].value_out;
      assign root_in = gen_step[t-1].root_out;
      assign remainder_in = gen_step[t-1].remainder_out;
      assign payload_in = gen_step[t-1].payload_out;
    end

    assign partial = {remainder_in, value_in[WIDTH-1-2*t -: 2]};
    assign trial = {1'b0, root_in, 2'b01};

    always_comb begin
      if (partial >= trial) begin
        remainder_next = (ROOT_BITS+1)'(partial - trial);
        root_next = {root_in[ROOT_BITS-2:0], 1'b1};
      end else begin
        remainder_next = (ROOT_BITS+1)'(partial);
        root_next = {root_in[ROOT_BITS-2:0], 1'b0};
      end
    end

    if ((t + 1) % PER_STAGE == 0 && t != STEPS - 1) begin : gen_register
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          valid_out <= 1'b0;
        end else begin
          valid_out <= valid_in;
        end
      end

      always_ff @(posedge clk) begin
        value_out <= value_in;
        root_out <= root_next;
        remainder_out <= remainder_next;
        payload_out <= payload_in;
      end
    end else begin : gen_wire
      assign valid_out = valid_in;
      assign value_out = value_in;
      assign root_out = root_next;
      assign remainder_out = remainder_next;
      assign payload_out = payload_in;
    end
  end

  logic unused_tail;

  assign unused_tail = ^{gen_step[STEPS-1].value_out, gen_step[STEPS-1].remainder_out};
  assign out_valid = gen_step[STEPS-1].valid_out;
  assign out_root = gen_step[STEPS-1].root_out;
  assign out_payload = gen_step[STEPS-1].payload_out;

endmodule
