// Predictor lane

module predictor_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        advance,

  // Time difference, loaded per particle
  input  logic        dt_load,
  input  logic [15:0] dt_in,
  input  logic [17:0] dt_triple_in,

  // Coefficient word of the axis
  input  logic [11:0] jerk,
  input  logic [15:0] acceleration,
  input  logic [23:0] velocity,

  // Results
  output logic [24:0] position_step,
  output logic [23:0] velocity_new
);

  logic dt_clk;
  logic first_clk;
  logic second_clk;
  logic third_clk;

  clock_gate u_gate_dt (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (dt_clk)
  );

  clock_gate u_gate_first (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  clock_gate u_gate_second (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  clock_gate u_gate_third (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (third_clk)
  );

  // Hold dt for the particle in the lane
  logic [15:0] dt_capture;
  logic [17:0] dt_triple_capture;

  always_ff @(posedge dt_clk) begin
    dt_capture <= dt_load ? dt_in : dt_capture;
    dt_triple_capture <= dt_load ? dt_triple_in : dt_triple_capture;
  end

  // M1: s1 = A + R(dt J) and s3 = 2A + R(3 dt J)
  logic signed [28:0] jerk_product;
  logic signed [30:0] jerk_triple_product;
  logic [30:0] s1_sum;
  logic [31:0] s3_sum;

  assign jerk_product = $signed({1'b0, dt_capture}) * $signed(jerk);
  assign jerk_triple_product = $signed({1'b0, dt_triple_capture}) * $signed(jerk);
  assign s1_sum = {{2{jerk_product[28]}}, jerk_product} + {acceleration, 15'd0} + 31'd16384;
  assign s3_sum = {jerk_triple_product[30], jerk_triple_product} + {acceleration, 16'd0} + 32'd16384;

  logic [15:0] s1_first;
  logic [16:0] s3_first;
  logic [23:0] velocity_first;
  logic [15:0] dt_first;

  always_ff @(posedge first_clk) begin
    s1_first <= s1_sum[30:15];
    s3_first <= s3_sum[31:15];
    velocity_first <= velocity;
    dt_first <= dt_capture;
  end

  // M2: s2 = v + R(dt s1) and v' = v + R(dt s3)
  logic signed [32:0] s1_product;
  logic signed [33:0] s3_product;
  logic [38:0] s2_sum;
  logic [38:0] velocity_sum;

  assign s1_product = $signed({1'b0, dt_first}) * $signed(s1_first);
  assign s3_product = $signed({1'b0, dt_first}) * $signed(s3_first);
  assign s2_sum = {{6{s1_product[32]}}, s1_product} + {velocity_first, 15'd0} + 39'd16384;
  assign velocity_sum = {{5{s3_product[33]}}, s3_product} + {velocity_first, 15'd0} + 39'd16384;

  logic [23:0] s2_second;
  logic [23:0] velocity_second;
  logic [15:0] dt_second;

  always_ff @(posedge second_clk) begin
    s2_second <= s2_sum[38:15];
    velocity_second <= velocity_sum[38:15];
    dt_second <= dt_first;
  end

  // M3: a3 = R(dt s2)
  logic signed [39:0] s2_product;
  logic [39:0] step_sum;

  assign s2_product = $signed({1'b0, dt_second}) * $signed(s2_second);
  assign step_sum = s2_product + 40'd16384;

  always_ff @(posedge third_clk) begin
    position_step <= step_sum[39:15];
    velocity_new <= velocity_second;
  end

endmodule
