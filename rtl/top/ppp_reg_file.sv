module ppp_reg_file (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             request,
  input  logic             held_write,
  input  logic [7:0]       held_addr,
  input  logic [15:0]      held_wdata,
  output logic             acknowledge,
  output logic [31:0]      read_data,

  output logic             enable,
  output logic             counter_clear,
  output logic             bist_start,
  output logic [8:0]       cfg_gates,
  output logic [10:0]      cfg_prt_short,
  output logic [10:0]      cfg_prt_long,
  output logic [10:0]      cfg_trip2_base,
  output logic [7:0]       cfg_code,
  output logic [2:0]       cfg_stagger,
  output logic [15:0]      cfg_coef0_0,
  output logic [15:0]      cfg_coef0_1,
  output logic [15:0]      cfg_coef0_2,
  output logic [15:0]      cfg_coef1_0,
  output logic [15:0]      cfg_coef1_1,
  output logic [15:0]      cfg_coef1_2,

  input  logic             bist_busy,
  input  logic             bist_done,
  input  logic             bist_pass,
  input  logic [17:0]      bist_fail,
  input  logic [3:0]       dump_pending,
  input  logic             dump_busy,
  input  logic [9:0]       fifo_level,
  input  logic             record_written,
  input  logic [3:0][15:0] samples_dropped,
  input  logic [3:0][15:0] tag_errors,
  input  logic [3:0][15:0] dwells_dropped,
  input  logic [3:0][15:0] range_dropped
);

  localparam logic [31:0] BLOCK_ID = 32'h4A50_5031;

  // request from the reg_clk domain
  logic request_seen;
  logic armed;
  logic serve;

  // the request synchroniser is left out of the core reset. After a core
  // reset the core must see a real low on the request before it serves
  // again, and a reset value of 0 would pass for one.
  ppp_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(request),
    .q(request_seen)
  );

  assign serve = request_seen && armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
      acknowledge <= 1'b0;
    end else if (armed) begin
      armed <= 1'b0;
      acknowledge <= 1'b1;
    end
  end

  // write decode
  logic write_strobe;
  logic config_address;
  logic config_open;
  logic value_ok;
  logic config_write;
  logic ctrl_write;
  logic ctrl_refused;
  logic bist_write;
  logic bist_allowed;

  assign write_strobe = serve && held_write;
  assign config_address = held_addr >= 8'h02 && held_addr <= 8'h0D;
  assign config_open = !enable && !bist_busy;
  assign ctrl_write = write_strobe && held_addr == 8'h01;
  assign ctrl_refused = held_wdata[0] && bist_busy;
  assign bist_write = write_strobe && held_addr == 8'h10 && held_wdata[0];
  assign bist_allowed = !enable && dump_pending == 4'd0 && !dump_busy && fifo_level == 10'd0 && !bist_busy;

  always_comb begin
    case (held_addr)
      8'h02: value_ok = held_wdata[8:0] != 9'd0 && held_wdata[8:0] <= 9'd256;
      8'h03: value_ok = held_wdata[10:0] != 11'd0;
      8'h04: value_ok = held_wdata[10:0] != 11'd0;
      8'h07: value_ok = held_wdata[2:0] >= 3'd2 && held_wdata[2:0] <= 3'd4;
      default: value_ok = 1'b1;
    endcase
  end

  assign config_write = write_strobe && config_address && config_open && value_ok;

  // control and configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      cfg_gates <= 9'd256;
      cfg_prt_short <= 11'd200;
      cfg_prt_long <= 11'd300;
      cfg_trip2_base <= 11'd200;
      cfg_code <= 8'd8;
      cfg_stagger <= 3'd2;
      cfg_coef0_0 <= 16'd4096;
      cfg_coef0_1 <= 16'hE000;
      cfg_coef0_2 <= 16'd4096;
      cfg_coef1_0 <= 16'd4096;
      cfg_coef1_1 <= 16'hE000;
      cfg_coef1_2 <= 16'd4096;
    end else begin
      if (ctrl_write && !ctrl_refused) begin
        enable <= held_wdata[0];
      end
      if (config_write) begin
        case (held_addr)
          8'h02: cfg_gates <= held_wdata[8:0];
          8'h03: cfg_prt_short <= held_wdata[10:0];
          8'h04: cfg_prt_long <= held_wdata[10:0];
          8'h05: cfg_trip2_base <= held_wdata[10:0];
          8'h06: cfg_code <= held_wdata[7:0];
          8'h07: cfg_stagger <= held_wdata[2:0];
          8'h08: cfg_coef0_0 <= held_wdata[15:0];
          8'h09: cfg_coef0_1 <= held_wdata[15:0];
          8'h0A: cfg_coef0_2 <= held_wdata[15:0];
          8'h0B: cfg_coef1_0 <= held_wdata[15:0];
          8'h0C: cfg_coef1_1 <= held_wdata[15:0];
          default: cfg_coef1_2 <= held_wdata[15:0];
        endcase
      end
    end
  end

  // strobes, sticky bits and the record count
  logic        cfg_error;
  logic        bist_refused;
  logic [31:0] records;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_clear <= 1'b0;
      bist_start <= 1'b0;
      cfg_error <= 1'b0;
      bist_refused <= 1'b0;
      records <= '0;
    end else begin
      counter_clear <= ctrl_write && !ctrl_refused && held_wdata[1];
      bist_start <= bist_write && bist_allowed;

      if (counter_clear) begin
        cfg_error <= 1'b0;
        bist_refused <= 1'b0;
        records <= '0;
      end else begin
        if ((write_strobe && config_address && !(config_open && value_ok)) || (ctrl_write && ctrl_refused)) begin
          cfg_error <= 1'b1;
        end
        if (bist_write && !bist_allowed) begin
          bist_refused <= 1'b1;
        end
        if (record_written) begin
          records <= records + 32'd1;
        end
      end
    end
  end

  // read
  logic [31:0] read_value;
  logic [1:0]  lane;

  assign lane = held_addr[3:2];

  always_comb begin
    read_value = '0;
    case (held_addr)
      8'h00: read_value = BLOCK_ID;
      8'h01: read_value[0] = enable;
      8'h02: read_value[8:0] = cfg_gates;
      8'h03: read_value[10:0] = cfg_prt_short;
      8'h04: read_value[10:0] = cfg_prt_long;
      8'h05: read_value[10:0] = cfg_trip2_base;
      8'h06: read_value[7:0] = cfg_code;
      8'h07: read_value[2:0] = cfg_stagger;
      8'h08: read_value = {{16{cfg_coef0_0[15]}}, cfg_coef0_0};
      8'h09: read_value = {{16{cfg_coef0_1[15]}}, cfg_coef0_1};
      8'h0A: read_value = {{16{cfg_coef0_2[15]}}, cfg_coef0_2};
      8'h0B: read_value = {{16{cfg_coef1_0[15]}}, cfg_coef1_0};
      8'h0C: read_value = {{16{cfg_coef1_1[15]}}, cfg_coef1_1};
      8'h0D: read_value = {{16{cfg_coef1_2[15]}}, cfg_coef1_2};
      8'h11: read_value[2:0] = {bist_pass, bist_done, bist_busy};
      8'h12: read_value[17:0] = bist_fail;
      8'h13: read_value[16:0] = {fifo_level, dump_busy, dump_pending, bist_refused, cfg_error};
      8'h30: read_value = records;
      default: begin
        if (held_addr[7:4] == 4'h2) begin
          case (held_addr[1:0])
            2'd0: read_value[15:0] = samples_dropped[lane];
            2'd1: read_value[15:0] = tag_errors[lane];
            2'd2: read_value[15:0] = dwells_dropped[lane];
            default: read_value[15:0] = range_dropped[lane];
          endcase
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (serve && !held_write) begin
      read_data <= read_value;
    end
  end

endmodule
