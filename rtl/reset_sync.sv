// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage_first;
  logic stage_second;

  // Sample the reset on both edges
  always_ff @(posedge clk) begin
    stage_first <= rst_n;
    stage_second <= stage_first;
  end

  // Bypass the synchronizer in test mode
  assign rst_sync_n = test_mode ? rst_n : stage_second;

endmodule
