// Position adder

module position_adder (
  input  logic [63:0] position,
  input  logic [24:0] position_step,
  output logic [63:0] position_new
);

  // Add the sign-extended step, wrapping at 64 bits
  assign position_new = position + {{39{position_step[24]}}, position_step};

endmodule
