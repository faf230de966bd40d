module ppp_input_stage (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       bf_valid,
  input  logic [3:0][15:0] bf_i,
  input  logic [3:0][15:0] bf_q,
  input  logic [3:0]       bf_pulse,
  input  logic [3:0]       bf_parity,
  input  logic [3:0]       bf_dwell,
  output logic [3:0][19:0] channel
);

  // pin registers
  logic [3:0]       edge_valid;
  logic [3:0][15:0] edge_i;
  logic [3:0][15:0] edge_q;
  logic [3:0][2:0]  edge_tags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_valid <= '0;
    end else begin
      edge_valid <= bf_valid;
    end
  end

  always_ff @(posedge clk) begin
    edge_i <= bf_i;
    edge_q <= bf_q;
    for (int s = 0; s < 4; s++) begin
      edge_tags[s] <= {bf_pulse[s], bf_parity[s], bf_dwell[s]};
    end
  end

  // two beats per sample
  logic [3:0][15:0] held_q;
  logic [3:0]       send_start;
  logic [3:0]       beat_start;
  logic [3:0][18:0] beat_word;

  assign send_start = edge_valid & ~beat_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_start <= '0;
    end else begin
      beat_start <= send_start;
    end
  end

  // a sample that arrives in the cycle after another takes no beat of its
  // own. Its arrival is flagged in bit 16 of the Q beat, so the distributor
  // can still count it and raise the tag error.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (send_start[s]) begin
        held_q[s] <= edge_q[s];
        beat_word[s] <= {edge_tags[s], edge_i[s]};
      end else begin
        beat_word[s] <= {2'b00, edge_valid[s], held_q[s]};
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      channel[s] = {beat_start[s], beat_word[s]};
    end
  end

endmodule
