module ppp_lane_access (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sweep,
  input  logic [8:0]  sweep_addr,
  input  logic        read,
  input  logic [8:0]  read_addr,
  input  logic        read_clears,
  output logic        men,
  output logic        wen,
  output logic        ren,
  output logic [8:0]  addr,
  output logic        zero,
  input  logic [63:0] dout,
  output logic [63:0] word
);

  logic       write_due;
  logic [8:0] write_addr;
  logic       write_zero;

  // every read is written back two cycles later at the same address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_due <= 1'b0;
      write_addr <= 9'd0;
      write_zero <= 1'b0;
    end else begin
      write_due <= men & ren;
      write_addr <= addr;
      write_zero <= zero;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men <= 1'b0;
      wen <= 1'b0;
      ren <= 1'b0;
      addr <= 9'd0;
      zero <= 1'b0;
    end else if (sweep) begin
      men <= 1'b1;
      wen <= 1'b1;
      ren <= 1'b0;
      addr <= sweep_addr;
      zero <= 1'b1;
    end else if (write_due) begin
      men <= 1'b1;
      wen <= 1'b1;
      ren <= 1'b0;
      addr <= write_addr;
      zero <= write_zero;
    end else if (read) begin
      men <= 1'b1;
      wen <= 1'b0;
      ren <= 1'b1;
      addr <= read_addr;
      zero <= read_clears;
    end else begin
      men <= 1'b0;
      wen <= 1'b0;
      ren <= 1'b0;
      zero <= 1'b0;
    end
  end

  // read capture, straight from the macro pins
  always_ff @(posedge clk) begin
    word <= dout;
  end

endmodule
