// Two-port SRAM model 512x32

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output reg  [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [8:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output reg  [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [8:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  // Select the functional or the BIST pins of each port
  wire        a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        a_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        a_write_enable = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        a_read_enable = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [8:0]  a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] a_mask = A_BIST_EN ? A_BIST_BM : A_BM;

  wire        b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire        b_enable = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire        b_write_enable = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire        b_read_enable = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [8:0]  b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_data = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [31:0] b_mask = B_BIST_EN ? B_BIST_BM : B_BM;

  reg [31:0] memory [0:511];

  // Access of each port at its last edge
  real       a_edge = -1.0;
  reg        a_read = 1'b0;
  reg        a_write = 1'b0;
  reg [8:0]  a_row = 9'd0;
  reg [31:0] a_word = 32'd0;
  real       b_edge = -1.0;
  reg        b_read = 1'b0;
  reg        b_write = 1'b0;
  reg [8:0]  b_row = 9'd0;
  reg [31:0] b_word = 32'd0;

  // Collision flag, armed after a run of edges without both ports enabled
  integer    quiet_edges = 0;
  reg        armed = 1'b0;

  // Resolve one shared edge of the two ports. The datasheet gives no
  // conflict handling, so a read of the address that the other port writes
  // returns the inverse of the written word, and two writes leave the
  // inverse, rather than a word that looks right. The flag starts only once
  // the ports have gone 32 edges without both being enabled, which first
  // happens in the clearing sweep after reset, because before reset acts a
  // random start state can drive any enables.
  task automatic meet();
    if ((a_read | a_write) & (b_read | b_write)) begin
      quiet_edges = 0;
    end else if (quiet_edges < 32) begin
      quiet_edges = quiet_edges + 1;
    end
    if (quiet_edges == 32) begin
      armed = 1'b1;
    end
    if ((a_read | a_write) & (b_read | b_write) & (a_row == b_row) & (a_write | b_write)) begin
      if (armed) begin
        $error("port A %0s and port B %0s address %0d in one cycle", a_write ? "writes" : "reads",
               b_write ? "writes" : "reads", a_row);
      end
      if (a_read) begin
        A_DOUT <= ~(b_write ? b_word : a_word);
      end
      if (b_read) begin
        B_DOUT <= ~(a_write ? a_word : b_word);
      end
      if (a_write & b_write) begin
        memory[a_row] <= ~a_word;
      end
    end
  endtask

  // Port A
  always @(posedge a_clock) begin
    a_edge = $realtime;
    a_read = a_enable & a_read_enable;
    a_write = a_enable & a_write_enable;
    a_row = a_address;
    a_word = (memory[a_address] & ~a_mask) | (a_data & a_mask);
    if (a_write) begin
      memory[a_address] <= a_word;
    end
    if (a_read) begin
      A_DOUT <= a_write ? a_word : memory[a_address];
    end
    if (b_edge == a_edge) begin
      meet();
    end
  end

  // Port B
  always @(posedge b_clock) begin
    b_edge = $realtime;
    b_read = b_enable & b_read_enable;
    b_write = b_enable & b_write_enable;
    b_row = b_address;
    b_word = (memory[b_address] & ~b_mask) | (b_data & b_mask);
    if (b_write) begin
      memory[b_address] <= b_word;
    end
    if (b_read) begin
      B_DOUT <= b_write ? b_word : memory[b_address];
    end
    if (a_edge == b_edge) begin
      meet();
    end
  end

endmodule
