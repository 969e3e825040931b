// Return bus pass-through

module return_bus (
  input  logic         clk,
  input  logic         rbus_in_valid,
  input  logic [191:0] rbus_in_data,
  output logic         rbus_out_valid,
  output logic [191:0] rbus_out_data
);

  logic         east_valid;
  logic [191:0] east_data;

  // East stage
  always_ff @(posedge clk) begin
    east_valid <= rbus_in_valid;
    east_data <= rbus_in_data;
  end

  // West stage
  always_ff @(posedge clk) begin
    rbus_out_valid <= east_valid;
    rbus_out_data <= east_data;
  end

endmodule
