// Predictor lane array

module lane_array #(
  parameter int LANES = 3,
  parameter int DEPTH = (LANES == 3) ? 9 : 11
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        advance,

  // Time difference of the captured particle
  input  logic [15:0] dt,

  // Lane schedule
  input  logic [DEPTH:1] stage_particle,
  input  logic [DEPTH:1] stage_lane,

  // Captured words, x, y, z
  input  logic [2:0][51:0] coef_word,
  input  logic [2:0][63:0] position_word,

  // Predicted particle
  output logic [2:0][63:0] result_position,
  output logic [2:0][23:0] result_velocity
);

  if (LANES == 3) begin : g_lane_per_axis

    for (genvar axis = 0; axis < 3; axis++) begin : g_axis
      logic [24:0] position_step;

      predictor_lane u_lane (
        .clk           (clk),
        .scan_en       (scan_en),
        .advance       (advance),
        .dt_load       (1'b1),
        .dt_in         (dt),
        .jerk          (coef_word[axis][11:0]),
        .acceleration  (coef_word[axis][27:12]),
        .velocity      (coef_word[axis][51:28]),
        .position_step (position_step),
        .velocity_new  (result_velocity[axis])
      );

      position_adder u_adder (
        .position      (position_word[axis]),
        .position_step (position_step),
        .position_new  (result_position[axis])
      );
    end

  end else begin : g_shared_lanes

    logic [1:0][63:0] lane_position;
    logic [1:0][23:0] lane_velocity;
    logic [1:0][63:0] first_position;
    logic [1:0][23:0] first_velocity;
    logic [1:0][63:0] second_position;
    logic [1:0][23:0] second_velocity;

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      logic        dt_load;
      logic [1:0]  feed_axis;
      logic [1:0]  final_axis;
      logic [51:0] feed_word;
      logic [24:0] position_step;
      logic        collect_clk;
      logic        schedule_clk;
      logic [1:0]  feed_axis_next;
      logic [1:0]  final_axis_next;

      // Load dt when the lane's particle has its link word captured
      assign dt_load = stage_particle[2] & (stage_lane[2] == 1'(lane));

      // Select the axes of the next slot from the stages one slot behind
      always_comb begin
        feed_axis_next = 2'd0;
        if (stage_particle[3] & (stage_lane[3] == 1'(lane))) begin
          feed_axis_next = 2'd1;
        end
        if (stage_particle[4] & (stage_lane[4] == 1'(lane))) begin
          feed_axis_next = 2'd2;
        end
      end

      always_comb begin
        final_axis_next = 2'd0;
        if (stage_particle[DEPTH-2] & (stage_lane[DEPTH-2] == 1'(lane))) begin
          final_axis_next = 2'd1;
        end
        if (stage_particle[DEPTH-1] & (stage_lane[DEPTH-1] == 1'(lane))) begin
          final_axis_next = 2'd2;
        end
      end

      clock_gate u_gate_schedule (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (schedule_clk)
      );

      always_ff @(posedge schedule_clk) begin
        feed_axis <= feed_axis_next;
        final_axis <= final_axis_next;
      end

      // Feed the lane x, y, z in turn
      assign feed_word = coef_word[feed_axis];

      predictor_lane u_lane (
        .clk           (clk),
        .scan_en       (scan_en),
        .advance       (advance),
        .dt_load       (dt_load),
        .dt_in         (dt),
        .jerk          (feed_word[11:0]),
        .acceleration  (feed_word[27:12]),
        .velocity      (feed_word[51:28]),
        .position_step (position_step),
        .velocity_new  (lane_velocity[lane])
      );

      // Add the position of the axis leaving the lane
      position_adder u_adder (
        .position      (position_word[final_axis]),
        .position_step (position_step),
        .position_new  (lane_position[lane])
      );

      // Delay x and y until z leaves the lane
      clock_gate u_gate_collect (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (collect_clk)
      );

      always_ff @(posedge collect_clk) begin
        first_position[lane] <= lane_position[lane];
        first_velocity[lane] <= lane_velocity[lane];
        second_position[lane] <= first_position[lane];
        second_velocity[lane] <= first_velocity[lane];
      end
    end

    // Take the particle from the lane that finishes it
    logic finishing_lane;

    assign finishing_lane = stage_lane[DEPTH];
    assign result_position[0] = second_position[finishing_lane];
    assign result_position[1] = first_position[finishing_lane];
    assign result_position[2] = lane_position[finishing_lane];
    assign result_velocity[0] = second_velocity[finishing_lane];
    assign result_velocity[1] = first_velocity[finishing_lane];
    assign result_velocity[2] = lane_velocity[finishing_lane];

  end

endmodule
