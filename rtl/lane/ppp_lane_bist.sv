module ppp_lane_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [63:0] word_hist,
  input  logic [63:0] word_a,
  input  logic [63:0] word_b,
  input  logic [63:0] word_c,
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic        bist_data,
  output logic        busy,
  output logic        done,
  output logic [3:0]  fail,
  output logic        finish
);

  logic       running;
  logic       background;
  logic [2:0] element;
  logic [8:0] count;
  logic       second;
  logic       has_read;
  logic       has_write;
  logic       read_value;
  logic       write_value;
  logic       descending;
  logic       reading;
  logic       last_address;
  logic       last_element;
  logic [1:0] read_pending;
  logic       bist_expect;
  logic [1:0] expected;
  logic [2:0] drain;

  // march c-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  always_comb begin
    has_read = 1'b1;
    has_write = 1'b1;
    read_value = background;
    write_value = ~background;
    descending = 1'b0;
    case (element)
      3'd0: begin
        has_read = 1'b0;
        write_value = background;
      end
      3'd1: begin
      end
      3'd2: begin
        read_value = ~background;
        write_value = background;
      end
      3'd3: begin
        descending = 1'b1;
      end
      3'd4: begin
        read_value = ~background;
        write_value = background;
        descending = 1'b1;
      end
      default: begin
        has_write = 1'b0;
      end
    endcase
  end

  assign reading = has_read & ~second;
  assign last_address = count == 9'd511;
  assign last_element = element == 3'd5;

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      background <= 1'b0;
      element <= 3'd0;
      count <= 9'd0;
      second <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      background <= 1'b0;
      element <= 3'd0;
      count <= 9'd0;
      second <= 1'b0;
    end else if (running) begin
      if (reading && has_write) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        count <= count + 9'd1;
        if (last_address) begin
          element <= last_element ? 3'd0 : element + 3'd1;
          if (last_element) begin
            background <= 1'b1;
            running <= ~background;
          end
        end
      end
    end
  end

  // macro bist ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= 9'd0;
      bist_data <= 1'b0;
      bist_expect <= 1'b0;
    end else begin
      bist_men <= running;
      bist_wen <= running & ~reading;
      bist_ren <= running & reading;
      bist_addr <= descending ? ~count : count;
      bist_data <= write_value;
      bist_expect <= read_value;
    end
  end

  // compare two cycles after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 2'd0;
      expected <= 2'd0;
    end else begin
      read_pending <= {read_pending[0], bist_men & bist_ren};
      expected <= {expected[0], bist_expect};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 4'd0;
    end else if (start) begin
      fail <= 4'd0;
    end else if (read_pending[1]) begin
      fail[0] <= fail[0] | (word_hist != {64{expected[1]}});
      fail[1] <= fail[1] | (word_a != {64{expected[1]}});
      fail[2] <= fail[2] | (word_b != {64{expected[1]}});
      fail[3] <= fail[3] | (word_c != {64{expected[1]}});
    end
  end

  // status, and the enable that hands the macros to the bist ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      drain <= 3'd0;
      finish <= 1'b0;
    end else begin
      finish <= 1'b0;
      if (start) begin
        bist_en <= 1'b1;
        busy <= 1'b1;
        done <= 1'b0;
        drain <= 3'd0;
      end else if (busy && !running) begin
        drain <= drain + 3'd1;
        if (drain == 3'd4) begin
          bist_en <= 1'b0;
          busy <= 1'b0;
          done <= 1'b1;
          finish <= 1'b1;
        end
      end
    end
  end

endmodule
