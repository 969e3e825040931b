// Output register

module output_register (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         advance,

  // Final stage of the read pipeline
  input  logic         result_valid,
  input  logic [1:0]   result_tag,
  input  logic [8:0]   result_index,
  input  logic [2:0][63:0] result_position,
  input  logic [2:0][23:0] result_velocity,
  input  logic [79:0]  reply_word,

  // Particle output port
  output logic         out_valid,
  output logic [274:0] out_data
);

  logic valid_clk;
  logic data_clk;
  logic data_enable;

  clock_gate u_gate_valid (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  // Load the word only with a valid result, so that the port keeps the last word
  assign data_enable = advance & result_valid;

  clock_gate u_gate_data (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // Select the particle or the status reply
  logic         reply;
  logic [274:0] word;

  assign reply = result_tag == 2'd2;

  always_comb begin
    if (reply) begin
      word = {2'd2, 9'd0, 184'd0, reply_word};
    end else begin
      word = {result_tag, result_index, result_velocity[2], result_velocity[1], result_velocity[0],
              result_position[2], result_position[1], result_position[0]};
    end
  end

  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= result_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    out_data <= word;
  end

endmodule
