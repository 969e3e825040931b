// Single-port SRAM 512x64

module sram_sp_512x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        read_enable,
  input  logic        write_enable,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic memory_enable;
  logic macro_read;
  logic macro_write;

  // Hold every enable low in test mode
  assign memory_enable = (read_enable | write_enable) & ~test_mode;
  assign macro_read = read_enable & ~test_mode;
  assign macro_write = write_enable & ~test_mode;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (macro_write),
    .A_REN       (macro_read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
