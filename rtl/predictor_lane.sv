// Predictor lane

module predictor_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        advance,

  // Time difference, loaded per particle
  input  logic        dt_load,
  input  logic [15:0] dt_in,

  // Coefficient word of the axis
  input  logic [11:0] jerk,
  input  logic [15:0] acceleration,
  input  logic [23:0] velocity,

  // Results
  output logic [24:0] position_step,
  output logic [23:0] velocity_new
);

  // Form byte products as sums of shifted operands, because synthesis turns
  // such a sum into one carry-save tree, which is faster here than a multiplier
  function automatic logic [39:0] byte_product(input logic [7:0] factor, input logic signed [31:0] operand);
    logic [39:0] sum;
    sum = 40'd0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      sum = sum + ({40{factor[bit_index]}} & (40'(operand) << bit_index));
    end
    return sum;
  endfunction

  logic dt_clk;
  logic clk_1a;
  logic clk_1b;
  logic clk_2a;
  logic clk_2b;
  logic clk_3a;
  logic clk_3b;

  clock_gate u_gate_dt (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (dt_clk)
  );

  clock_gate u_gate_1a (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (clk_1a)
  );

  clock_gate u_gate_1b (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (clk_1b)
  );

  clock_gate u_gate_2a (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (clk_2a)
  );

  clock_gate u_gate_2b (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (clk_2b)
  );

  clock_gate u_gate_3a (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (clk_3a)
  );

  clock_gate u_gate_3b (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (clk_3b)
  );

  // Hold dt for the particle in the lane
  logic [15:0] dt_capture;

  always_ff @(posedge dt_clk) begin
    dt_capture <= dt_load ? dt_in : dt_capture;
  end

  // M1a: dt J by bytes of dt
  logic [19:0] jerk_low;
  logic [19:0] jerk_high;

  assign jerk_low = 20'(byte_product(dt_capture[7:0], 32'($signed(jerk))));
  assign jerk_high = 20'(byte_product(dt_capture[15:8], 32'($signed(jerk))));

  logic [19:0] jerk_low_1a;
  logic [19:0] jerk_high_1a;
  logic [15:0] acceleration_1a;
  logic [23:0] velocity_1a;
  logic [15:0] dt_1a;

  always_ff @(posedge clk_1a) begin
    jerk_low_1a <= jerk_low;
    jerk_high_1a <= jerk_high;
    acceleration_1a <= acceleration;
    velocity_1a <= velocity;
    dt_1a <= dt_capture;
  end

  // M1b: s1 = A + R(dt J) and s3 = 2A + R(3 dt J)
  logic [30:0] s1_sum;
  logic [31:0] s3_sum;

  assign s1_sum = {{3{jerk_high_1a[19]}}, jerk_high_1a, 8'd0}
                + {{11{jerk_low_1a[19]}}, jerk_low_1a}
                + {acceleration_1a, 15'd0}
                + 31'd16384;

  // Form 3 dt J as dt J plus twice dt J, so that M1a needs no second product
  assign s3_sum = {{4{jerk_high_1a[19]}}, jerk_high_1a, 8'd0}
                + {{3{jerk_high_1a[19]}}, jerk_high_1a, 9'd0}
                + {{12{jerk_low_1a[19]}}, jerk_low_1a}
                + {{11{jerk_low_1a[19]}}, jerk_low_1a, 1'b0}
                + {acceleration_1a, 16'd0}
                + 32'd16384;

  logic [15:0] s1_1b;
  logic [16:0] s3_1b;
  logic [23:0] velocity_1b;
  logic [15:0] dt_1b;

  always_ff @(posedge clk_1b) begin
    s1_1b <= s1_sum[30:15];
    s3_1b <= s3_sum[31:15];
    velocity_1b <= velocity_1a;
    dt_1b <= dt_1a;
  end

  // M2a: dt s1 and dt s3 by bytes of dt
  logic [23:0] s1_low;
  logic [23:0] s1_high;
  logic [24:0] s3_low;
  logic [24:0] s3_high;

  assign s1_low = 24'(byte_product(dt_1b[7:0], 32'($signed(s1_1b))));
  assign s1_high = 24'(byte_product(dt_1b[15:8], 32'($signed(s1_1b))));
  assign s3_low = 25'(byte_product(dt_1b[7:0], 32'($signed(s3_1b))));
  assign s3_high = 25'(byte_product(dt_1b[15:8], 32'($signed(s3_1b))));

  logic [23:0] s1_low_2a;
  logic [23:0] s1_high_2a;
  logic [24:0] s3_low_2a;
  logic [24:0] s3_high_2a;
  logic [23:0] velocity_2a;
  logic [15:0] dt_2a;

  always_ff @(posedge clk_2a) begin
    s1_low_2a <= s1_low;
    s1_high_2a <= s1_high;
    s3_low_2a <= s3_low;
    s3_high_2a <= s3_high;
    velocity_2a <= velocity_1b;
    dt_2a <= dt_1b;
  end

  // M2b: s2 = v + R(dt s1) and v' = v + R(dt s3)
  logic [38:0] s2_sum;
  logic [38:0] velocity_sum;

  assign s2_sum = {{7{s1_high_2a[23]}}, s1_high_2a, 8'd0}
                + {{15{s1_low_2a[23]}}, s1_low_2a}
                + {velocity_2a, 15'd0}
                + 39'd16384;

  assign velocity_sum = {{6{s3_high_2a[24]}}, s3_high_2a, 8'd0}
                      + {{14{s3_low_2a[24]}}, s3_low_2a}
                      + {velocity_2a, 15'd0}
                      + 39'd16384;

  logic [23:0] s2_2b;
  logic [23:0] velocity_2b;
  logic [15:0] dt_2b;

  always_ff @(posedge clk_2b) begin
    s2_2b <= s2_sum[38:15];
    velocity_2b <= velocity_sum[38:15];
    dt_2b <= dt_2a;
  end

  // M3a: dt s2 by bytes of dt
  logic [31:0] s2_low;
  logic [31:0] s2_high;

  assign s2_low = 32'(byte_product(dt_2b[7:0], 32'($signed(s2_2b))));
  assign s2_high = 32'(byte_product(dt_2b[15:8], 32'($signed(s2_2b))));

  logic [31:0] s2_low_3a;
  logic [31:0] s2_high_3a;
  logic [23:0] velocity_3a;

  always_ff @(posedge clk_3a) begin
    s2_low_3a <= s2_low;
    s2_high_3a <= s2_high;
    velocity_3a <= velocity_2b;
  end

  // M3b: a3 = R(dt s2)
  logic [39:0] step_sum;

  assign step_sum = {s2_high_3a, 8'd0}
                  + {{8{s2_low_3a[31]}}, s2_low_3a}
                  + 40'd16384;

  always_ff @(posedge clk_3b) begin
    position_step <= step_sum[39:15];
    velocity_new <= velocity_3a;
  end

endmodule
