module ppp_record_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [63:0] write_data,
  output logic [9:0]  free,
  output logic [9:0]  level,
  output logic        rec_valid,
  output logic [63:0] rec_data,
  input  logic        rec_ready,
  input  logic        bist_start,
  output logic        bist_busy,
  output logic [1:0]  bist_fail
);

  logic [9:0] write_pointer;
  logic [9:0] read_pointer;
  logic [1:0] outstanding;
  logic       issue;
  logic       fetched;
  logic       pop;
  logic       pop_q;

  // a read is issued only while the capture register and the skid buffer
  // can take every record already read, so the capture register is free
  // whenever a read word arrives.
  assign issue = write_pointer != read_pointer && outstanding != 2'd3;
  assign pop = rec_valid && rec_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      outstanding <= '0;
      fetched <= 1'b0;
      pop_q <= 1'b0;
      level <= '0;
      free <= 10'd512;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 10'd1;
      end
      if (issue) begin
        read_pointer <= read_pointer + 10'd1;
      end
      outstanding <= outstanding + {1'b0, issue} - {1'b0, pop_q};
      fetched <= issue;
      pop_q <= pop;
      level <= level + {9'd0, write} - {9'd0, pop_q};
      free <= 10'd512 - level;
    end
  end

  // macros
  logic        bist_enable;
  logic        bist_write_enable;
  logic [8:0]  bist_address;
  logic [31:0] bist_write_data;
  logic        bist_read_enable;
  logic [31:0] read_lo;
  logic [31:0] read_hi;

  ppp_sram_2p u_fifo_lo (
    .clk(clk),
    .write_enable(write),
    .write_address(write_pointer[8:0]),
    .write_data(write_data[31:0]),
    .read_enable(issue),
    .read_address(read_pointer[8:0]),
    .read_data(read_lo),
    .bist_enable(bist_enable),
    .bist_write_enable(bist_write_enable),
    .bist_write_address(bist_address),
    .bist_write_data(bist_write_data),
    .bist_read_enable(bist_read_enable),
    .bist_read_address(bist_address)
  );

  ppp_sram_2p u_fifo_hi (
    .clk(clk),
    .write_enable(write),
    .write_address(write_pointer[8:0]),
    .write_data(write_data[63:32]),
    .read_enable(issue),
    .read_address(read_pointer[8:0]),
    .read_data(read_hi),
    .bist_enable(bist_enable),
    .bist_write_enable(bist_write_enable),
    .bist_write_address(bist_address),
    .bist_write_data(bist_write_data),
    .bist_read_enable(bist_read_enable),
    .bist_read_address(bist_address)
  );

  // capture register, placed at the macro pins
  logic        capture_valid;
  logic        capture_ready;
  logic [63:0] capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= fetched || (capture_valid && !capture_ready);
    end
  end

  // Captured in every cycle, with no enable in front of the flop, because the
  // read data leaves the macro 6.6 ns after the edge. The macro holds its
  // output between reads, so the register still holds the last word read.
  always_ff @(posedge clk) begin
    capture <= {read_hi, read_lo};
  end

  ppp_skid_buffer #(
    .WIDTH(64)
  ) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(capture_valid),
    .in_ready(capture_ready),
    .in_data(capture),
    .out_valid(rec_valid),
    .out_ready(rec_ready),
    .out_data(rec_data)
  );

  ppp_fifo_bist u_bist (
    .clk(clk),
    .rst_n(rst_n),
    .start(bist_start),
    .busy(bist_busy),
    .fail(bist_fail),
    .bist_enable(bist_enable),
    .write_enable(bist_write_enable),
    .address(bist_address),
    .write_data(bist_write_data),
    .read_enable(bist_read_enable),
    .read_data(capture)
  );

endmodule
