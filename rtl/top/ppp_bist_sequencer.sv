module ppp_bist_sequencer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  output logic            run_start,
  input  logic [3:0]      lane_busy,
  input  logic [3:0]      lane_done,
  input  logic [3:0][3:0] lane_fail,
  input  logic            fifo_busy,
  input  logic [1:0]      fifo_fail,
  output logic            busy,
  output logic            done,
  output logic            pass,
  output logic [17:0]     fail
);

  // the lanes answer through two spine registers and their own port
  // registers, so their busy flags are read only after a settle time.
  // Each lane runs its 512-cycle clear sweep once its BIST is done, so busy
  // stays high for a sweep after the last lane has finished.
  logic [3:0] settle;
  logic       finished;
  logic       sweeping;
  logic [9:0] sweep;
  logic       result_pass;
  logic [17:0] result_fail;

  assign finished = lane_busy == 4'd0 && lane_done == 4'hF && !fifo_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_start <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
      fail <= '0;
      settle <= '0;
      sweeping <= 1'b0;
      sweep <= '0;
      result_pass <= 1'b0;
      result_fail <= '0;
    end else begin
      run_start <= start && !busy;

      if (!busy) begin
        if (start) begin
          busy <= 1'b1;
          settle <= 4'd15;
        end
      end else if (settle != 4'd0) begin
        settle <= settle - 4'd1;
      end else if (sweeping) begin
        if (sweep == 10'd0) begin
          sweeping <= 1'b0;
          busy <= 1'b0;
          done <= 1'b1;
          fail <= result_fail;
          pass <= result_pass;
        end else begin
          sweep <= sweep - 10'd1;
        end
      end else if (finished) begin
        sweeping <= 1'b1;
        sweep <= 10'd527;
        result_fail <= {fifo_fail, lane_fail[3], lane_fail[2], lane_fail[1], lane_fail[0]};
        result_pass <= lane_fail == 16'd0 && fifo_fail == 2'd0;
      end
    end
  end

endmodule
