// Single-port SRAM model 512x64

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output reg  [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  // Select the functional or the BIST pins
  wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write_enable = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        read_enable = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [8:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [63:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;

  reg [63:0] memory [0:511];
  reg [63:0] word;

  // Write-through flag, armed after a run of idle edges
  integer    idle_edges = 0;
  reg        armed = 1'b0;

  // Read, write or write through, as the datasheet's operation table gives
  always @(posedge clock) begin
    word = (memory[address] & ~mask) | (data & mask);
    if (enable & write_enable) begin
      memory[address] <= word;
    end
    if (enable & read_enable) begin
      A_DOUT <= write_enable ? word : memory[address];
    end

    // Flag a read and a write in one cycle, which the block never issues to
    // these memories. The flag starts after 32 idle edges, which first occur
    // in the clearing sweep after reset, because before reset acts a random
    // start state can drive any enables.
    if (enable & write_enable & read_enable & armed) begin
      $error("write-through at address %0d, a read and a write in one cycle", address);
    end
    if (enable) begin
      idle_edges = 0;
    end else if (idle_edges < 32) begin
      idle_edges = idle_edges + 1;
    end
    if (idle_edges == 32) begin
      armed = 1'b1;
    end
  end

endmodule
