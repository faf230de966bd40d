module ppp_lane_accumulate (
  input  logic [63:0] word,
  input  logic        lag,
  input  logic [24:0] term_high,
  input  logic [24:0] term_low,
  input  logic        zero,
  output logic [63:0] sum
);

  logic [32:0] low_sum;
  logic [32:0] high_sum;
  logic        low_held;
  logic        high_held;
  logic [31:0] low_limited;
  logic [31:0] high_limited;
  logic [9:0]  power_count;
  logic [9:0]  lag1_count;
  logic [9:0]  lag2_count;

  // a power word is unsigned in its low half, a lag word is two signed halves
  assign low_sum = {lag & word[31], word[31:0]} + {{8{term_low[24]}}, term_low};
  assign high_sum = {word[63], word[63:32]} + {{8{term_high[24]}}, term_high};

  // a signed sum that has reached either limit holds it
  assign low_held = lag & (word[31:0] == 32'h7fff_ffff || word[31:0] == 32'h8000_0000);
  assign high_held = word[63:32] == 32'h7fff_ffff || word[63:32] == 32'h8000_0000;

  always_comb begin
    if (!lag && low_sum[32]) begin
      low_limited = 32'hffff_ffff;
    end else if (low_held) begin
      low_limited = word[31:0];
    end else if (lag && low_sum[32] != low_sum[31]) begin
      low_limited = low_sum[32] ? 32'h8000_0000 : 32'h7fff_ffff;
    end else begin
      low_limited = low_sum[31:0];
    end
    if (high_held) begin
      high_limited = word[63:32];
    end else if (high_sum[32] != high_sum[31]) begin
      high_limited = high_sum[32] ? 32'h8000_0000 : 32'h7fff_ffff;
    end else begin
      high_limited = high_sum[31:0];
    end
  end

  // contribution counts
  assign power_count = word[41:32] + {9'd0, term_high[0] & ~(&word[41:32])};
  assign lag1_count = word[51:42] + {9'd0, term_high[1] & ~(&word[51:42])};
  assign lag2_count = word[61:52] + {9'd0, term_high[2] & ~(&word[61:52])};

  always_comb begin
    if (zero) begin
      sum = 64'd0;
    end else if (lag) begin
      sum = {high_limited, low_limited};
    end else begin
      sum = {2'b00, lag2_count, lag1_count, power_count, low_limited};
    end
  end

endmodule
