module ppp_fifo_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        busy,
  output logic [1:0]  fail,
  output logic        bist_enable,
  output logic        write_enable,
  output logic [8:0]  address,
  output logic [31:0] write_data,
  output logic        read_enable,
  input  logic [63:0] read_data
);

  // march C-: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       running;
  logic [2:0] element;
  logic [8:0] cursor;
  logic       write_phase;
  logic [1:0] drain;

  logic descending;
  logic background;
  logic element_writes;
  logic element_reads;
  logic address_done;
  logic last_address;

  assign descending = element == 3'd3 || element == 3'd4;
  assign background = element == 3'd2 || element == 3'd4;
  assign element_reads = element != 3'd0;
  assign element_writes = element != LAST_ELEMENT;
  assign last_address = descending ? cursor == 9'd0 : cursor == 9'd511;
  assign address_done = !element_reads || !element_writes || write_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= 3'd0;
      cursor <= 9'd0;
      write_phase <= 1'b0;
      drain <= 2'd0;
      busy <= 1'b0;
      bist_enable <= 1'b0;
    end else if (!running) begin
      if (start) begin
        running <= 1'b1;
        busy <= 1'b1;
        bist_enable <= 1'b1;
        element <= 3'd0;
        cursor <= 9'd0;
        write_phase <= 1'b0;
      end else if (drain != 2'd0) begin
        drain <= drain - 2'd1;
        if (drain == 2'd1) begin
          busy <= 1'b0;
          bist_enable <= 1'b0;
        end
      end
    end else begin
      if (element_reads && element_writes) begin
        write_phase <= !write_phase;
      end
      if (address_done) begin
        if (last_address && element == LAST_ELEMENT) begin
          running <= 1'b0;
          drain <= 2'd3;
        end else begin
          if (last_address) begin
            element <= element + 3'd1;
          end
          // the descending elements start where the element before them ended
          if (!(last_address && (element == 3'd2 || element == 3'd4))) begin
            cursor <= descending ? cursor - 9'd1 : cursor + 9'd1;
          end
        end
      end
    end
  end

  // macro port registers
  logic do_read;
  logic do_write;
  logic write_value;

  assign do_read = running && element_reads && !write_phase;
  assign do_write = running && element_writes && (write_phase || !element_reads);
  assign write_value = element_reads && !background;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      write_enable <= do_write;
      read_enable <= do_read;
    end
  end

  logic expect_read;

  always_ff @(posedge clk) begin
    address <= cursor;
    write_data <= {32{write_value}};
    expect_read <= background;
  end

  // compare two cycles after the read, on the captured words
  logic       check_macro;
  logic       check;
  logic       expect_macro;
  logic       expect_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_macro <= 1'b0;
      check <= 1'b0;
      fail <= 2'b00;
    end else begin
      check_macro <= read_enable;
      check <= check_macro;
      if (start && !running) begin
        fail <= 2'b00;
      end else if (check) begin
        if (read_data[31:0] != {32{expect_capture}}) begin
          fail[0] <= 1'b1;
        end
        if (read_data[63:32] != {32{expect_capture}}) begin
          fail[1] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    expect_macro <= expect_read;
    expect_capture <= expect_macro;
  end

endmodule
