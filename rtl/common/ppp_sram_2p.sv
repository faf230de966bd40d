module ppp_sram_2p (
  input  logic        clk,

  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data,

  input  logic        bist_enable,
  input  logic        bist_write_enable,
  input  logic [8:0]  bist_write_address,
  input  logic [31:0] bist_write_data,
  input  logic        bist_read_enable,
  input  logic [8:0]  bist_read_address
);

  // port A writes, port B reads, in both functional use and BIST
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(write_enable),
    .A_WEN(write_enable),
    .A_REN(1'b0),
    .A_ADDR(write_address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    /* verilator lint_off PINCONNECTEMPTY */
    .A_DOUT(),
    /* verilator lint_on PINCONNECTEMPTY */
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_enable),
    .A_BIST_MEN(bist_write_enable),
    .A_BIST_WEN(bist_write_enable),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(bist_write_address),
    .A_BIST_DIN(bist_write_data),
    .A_BIST_BM({32{1'b1}}),
    .B_CLK(clk),
    .B_MEN(read_enable),
    .B_WEN(1'b0),
    .B_REN(read_enable),
    .B_ADDR(read_address),
    .B_DIN({32{1'b0}}),
    .B_DLY(1'b1),
    .B_DOUT(read_data),
    .B_BM({32{1'b0}}),
    .B_BIST_CLK(clk),
    .B_BIST_EN(bist_enable),
    .B_BIST_MEN(bist_read_enable),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(bist_read_enable),
    .B_BIST_ADDR(bist_read_address),
    .B_BIST_DIN({32{1'b0}}),
    .B_BIST_BM({32{1'b0}})
  );

endmodule
