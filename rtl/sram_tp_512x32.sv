// Two-port SRAM 512x32

module sram_tp_512x32 (
  input  logic        clk,
  input  logic        test_mode,

  // Port A, read only
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data,

  // Port B, write only
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [31:0] write_mask
);

  logic read_port_enable;
  logic write_port_enable;
  logic [31:0] unused_write_port_data;

  // Hold every enable low in test mode
  assign read_port_enable = read_enable & ~test_mode;
  assign write_port_enable = write_enable & ~test_mode;

  // Flag a read and a write of one address in one cycle
  always @(posedge clk) begin
    assert (!(read_port_enable && write_port_enable && read_address == write_address));
  end

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_port_enable),
    .A_WEN       (1'b0),
    .A_REN       (read_port_enable),
    .A_ADDR      (read_address),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (32'd0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (write_port_enable),
    .B_WEN       (write_port_enable),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (unused_write_port_data),
    .B_BM        (write_mask),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
