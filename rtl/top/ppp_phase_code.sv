module ppp_phase_code (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [6:0]       code_n,
  input  logic [3:0]       restart,
  input  logic [3:0]       advance,
  output logic [3:0][15:0] code1_i,
  output logic [3:0][15:0] code1_q,
  output logic [3:0][15:0] code2_i,
  output logic [3:0][15:0] code2_q
);

  // each lane holds the phases of its next pulse: d(n), phi(n) and the
  // difference d(n+1) - d(n), which grows by 4N a pulse. Every term is a
  // multiple of 2N modulo 256, so bit 7 of N is never needed.
  logic [3:0][7:0] step;
  logic [3:0][7:0] phase;
  logic [3:0][7:0] increment;
  logic [3:0]      pending;

  logic       busy;
  logic [1:0] lane;
  logic [1:0] field;
  logic       serve;
  logic [1:0] next_lane;

  assign serve = !busy && pending != 4'd0;

  // Pending lanes are served in turn, starting after the lane served last,
  // so that a lane waits for at most one service of each other lane however
  // often the others ask.
  always_comb begin
    next_lane = lane;
    for (int k = 4; k >= 1; k--) begin
      if (pending[2'(lane + 2'(k))]) begin
        next_lane = 2'(lane + 2'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (restart[l]) begin
        step[l] <= 8'd0;
        phase[l] <= 8'd0;
        increment[l] <= {code_n[6:0], 1'b0};
      end else if (advance[l]) begin
        step[l] <= step[l] + increment[l];
        phase[l] <= phase[l] + step[l] + increment[l];
        increment[l] <= increment[l] + {code_n[5:0], 2'b00};
      end
    end
  end

  // lookup sequencer, four table reads a lane
  // A lane leaves the queue when its service starts, so that a restart or
  // advance during the service queues it again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      busy <= 1'b0;
      lane <= 2'd3;
      field <= 2'd0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (restart[l] || advance[l]) begin
          pending[l] <= 1'b1;
        end else if (serve && next_lane == 2'(l)) begin
          pending[l] <= 1'b0;
        end
      end

      if (busy) begin
        field <= field + 2'd1;
        if (field == 2'd3) begin
          busy <= 1'b0;
        end
      end else if (serve) begin
        busy <= 1'b1;
        field <= 2'd0;
        lane <= next_lane;
      end
    end
  end

  localparam logic [14:0] W0_COS = 15'd32767;

  // W(k) = (cos, sin), with cos(k) read as sin(k + 64)
  logic [7:0] angle;

  always_comb begin
    case (field)
      2'd0: angle = 8'd64 - phase[lane];
      2'd1: angle = 8'd0 - phase[lane];
      2'd2: angle = step[lane] + 8'd64;
      default: angle = step[lane];
    endcase
  end

  // quarter-wave fold
  logic       rom_valid;
  logic [1:0] rom_lane;
  logic [1:0] rom_field;
  logic [6:0] rom_index;
  logic       rom_negate;

  // a read made before its lane's restart is not written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rom_valid <= 1'b0;
    end else begin
      rom_valid <= busy && !restart[lane];
    end
  end

  always_ff @(posedge clk) begin
    rom_lane <= lane;
    rom_field <= field;
    rom_negate <= angle[7];
    if (angle[6]) begin
      rom_index <= 7'd64 - {1'b0, angle[5:0]};
    end else begin
      rom_index <= {1'b0, angle[5:0]};
    end
  end

  logic [14:0] rom_value;

  ppp_sine_rom u_sine_rom (
    .index(rom_index),
    .value(rom_value)
  );

  logic        look_valid;
  logic [1:0]  look_lane;
  logic [1:0]  look_field;
  logic [15:0] look_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      look_valid <= 1'b0;
    end else begin
      look_valid <= rom_valid && !restart[rom_lane];
    end
  end

  always_ff @(posedge clk) begin
    look_lane <= rom_lane;
    look_field <= rom_field;
    if (rom_negate) begin
      look_value <= 16'd0 - {1'b0, rom_value};
    end else begin
      look_value <= {1'b0, rom_value};
    end
  end

  // code registers, rewritten a few cycles after the gate 0 that used them
  // A restart writes W(0) one cycle after it arrives, when the lane has taken
  // the codes of the tagged gate 0 and before a gate 0 two cycles after that
  // one, which can synchronise the stream, reaches the lane.
  logic [3:0] restart_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_late <= '0;
    end else begin
      restart_late <= restart;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (restart_late[l]) begin
        code1_i[l] <= {1'b0, W0_COS};
        code1_q[l] <= 16'd0;
        code2_i[l] <= {1'b0, W0_COS};
        code2_q[l] <= 16'd0;
      end else if (look_valid && look_lane == 2'(l)) begin
        case (look_field)
          2'd0: code1_i[l] <= look_value;
          2'd1: code1_q[l] <= look_value;
          2'd2: code2_i[l] <= look_value;
          default: code2_q[l] <= look_value;
        endcase
      end
    end
  end

endmodule
