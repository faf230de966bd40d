module ppp_lane_dump (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        active,
  input  logic        grant,
  input  logic [63:0] word_a,
  input  logic [63:0] word_b,
  input  logic [63:0] word_c,
  output logic        read_hist,
  output logic [8:0]  addr_hist,
  output logic        read_a,
  output logic [8:0]  addr_a,
  output logic        read_b,
  output logic [8:0]  addr_b,
  output logic        read_c,
  output logic [8:0]  addr_c,
  output logic        done,
  output logic        dump_req,
  output logic        dump_valid,
  output logic [63:0] dump_data
);

  logic [9:0] granted;
  logic       grant_taken;
  logic [1:0] waiting;
  logic [1:0] step;
  logic       start;
  logic       busy;
  logic       trip;
  logic [7:0] bin;
  logic [9:0] started;
  logic [2:0] quiet;
  logic [1:0] source;
  logic [2:0] word_valid;
  logic [1:0] word_source [3];

  assign grant_taken = active & grant & (granted != 10'd512);
  assign start = active & (step == 2'd2) & (waiting != 2'd0);

  // grants
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted <= 10'd0;
      waiting <= 2'd0;
      dump_req <= 1'b0;
    end else if (!active) begin
      granted <= 10'd0;
      waiting <= 2'd0;
      dump_req <= 1'b0;
    end else begin
      granted <= granted + {9'd0, grant_taken};
      waiting <= waiting + {1'b0, grant_taken} - {1'b0, start};
      dump_req <= !(granted == 10'd512 || (granted == 10'd511 && grant_taken));
    end
  end

  // one bin and trip every 3 cycles, on a fixed grid so that the
  // write-back of one never meets a read of the next
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 2'd0;
      busy <= 1'b0;
      trip <= 1'b0;
      bin <= 8'd0;
      started <= 10'd0;
      quiet <= 3'd0;
    end else if (!active) begin
      step <= 2'd0;
      busy <= 1'b0;
      trip <= 1'b0;
      bin <= 8'd0;
      started <= 10'd0;
      quiet <= 3'd0;
    end else begin
      step <= (step == 2'd2) ? 2'd0 : step + 2'd1;
      if (start) begin
        busy <= 1'b1;
        trip <= started[0];
        bin <= started[8:1];
        started <= started + 10'd1;
      end else if (step == 2'd2) begin
        busy <= 1'b0;
      end
      if (started == 10'd512 && !busy && quiet != 3'd7) begin
        quiet <= quiet + 3'd1;
      end
    end
  end

  assign done = active & (quiet == 3'd7);

  // trip 1: power and T1 from u_acc_a, T2 from u_acc_b
  // trip 2: power from u_acc_b, T1 and T2 from u_acc_c, history cleared
  always_comb begin
    read_a = busy & ~trip & (step != 2'd2);
    read_b = busy & (trip ? (step == 2'd0) : (step == 2'd2));
    read_c = busy & trip & (step != 2'd0);
    read_hist = busy & trip & (step != 2'd2);
    addr_a = {bin, step[0]};
    addr_b = {bin, trip};
    addr_c = {bin, step[1]};
    addr_hist = {bin, step[0]};
    if (trip) begin
      source = (step == 2'd0) ? 2'd1 : 2'd2;
    end else begin
      source = (step == 2'd2) ? 2'd1 : 2'd0;
    end
  end

  // read data reaches the capture registers three cycles after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 3'd0;
      word_source[0] <= 2'd0;
      word_source[1] <= 2'd0;
      word_source[2] <= 2'd0;
    end else begin
      word_valid <= {word_valid[1:0], busy};
      word_source[0] <= source;
      word_source[1] <= word_source[0];
      word_source[2] <= word_source[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
      dump_data <= 64'd0;
    end else begin
      dump_valid <= word_valid[2];
      if (word_valid[2]) begin
        case (word_source[2])
          2'd0: dump_data <= word_a;
          2'd1: dump_data <= word_b;
          default: dump_data <= word_c;
        endcase
      end
    end
  end

endmodule
