// Read capture register

module capture_register #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             advance,
  input  logic [WIDTH-1:0] read_data,
  output logic [WIDTH-1:0] captured
);

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    captured <= read_data;
  end

endmodule
