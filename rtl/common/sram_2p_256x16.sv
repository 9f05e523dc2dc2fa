// Two-port 256x16 macro: port A writes, port B reads
module sram_2p_256x16 (
  input  logic        clk,

  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [15:0] wr_data,

  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [15:0] rd_data,

  input  logic        bist_a_en,
  input  logic        bist_b_en,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic [15:0] bist_data,
  output logic [15:0] bist_a_rdata,
  output logic [15:0] bist_b_rdata
);

  logic [15:0] a_dout;
  logic [15:0] b_dout;

  // The delay cells on A_DLY and B_DLY stay enabled, as the datasheet asks
  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (wr_en),
    .A_WEN       (wr_en),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_a_en),
    .A_BIST_MEN  (bist_write | bist_read),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   ({16{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (rd_en),
    .B_WEN       (1'b0),
    .B_REN       (rd_en),
    .B_ADDR      (rd_addr),
    .B_DIN       (16'h0000),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({16{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_b_en),
    .B_BIST_MEN  (bist_write | bist_read),
    .B_BIST_WEN  (bist_write),
    .B_BIST_REN  (bist_read),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  (bist_data),
    .B_BIST_BM   ({16{1'b1}})
  );

  assign rd_data      = b_dout;
  assign bist_a_rdata = a_dout;
  assign bist_b_rdata = b_dout;

endmodule
