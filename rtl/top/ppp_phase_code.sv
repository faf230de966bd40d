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
  logic       lane_done;

  assign lane_done = busy && field == 2'd3;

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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      busy <= 1'b0;
      lane <= 2'd0;
      field <= 2'd0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (restart[l] || advance[l]) begin
          pending[l] <= 1'b1;
        end else if (lane_done && lane == 2'(l)) begin
          pending[l] <= 1'b0;
        end
      end

      if (busy) begin
        field <= field + 2'd1;
        if (field == 2'd3) begin
          busy <= 1'b0;
        end
      end else if (pending != 4'd0) begin
        busy <= 1'b1;
        field <= 2'd0;
        if (pending[0]) begin
          lane <= 2'd0;
        end else if (pending[1]) begin
          lane <= 2'd1;
        end else if (pending[2]) begin
          lane <= 2'd2;
        end else begin
          lane <= 2'd3;
        end
      end
    end
  end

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rom_valid <= 1'b0;
    end else begin
      rom_valid <= busy;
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
      look_valid <= rom_valid;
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
  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (look_valid && look_lane == 2'(l)) begin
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
