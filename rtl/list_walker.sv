// List walker

module list_walker #(
  parameter int LANES = 3,
  parameter int DEPTH = (LANES == 3) ? 9 : 11
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,

  // Walk request
  input  logic        walk_request,
  input  logic        walk_reply_only,
  input  logic [15:0] detach_mask,
  input  logic [15:0] block_time,
  output logic        busy,

  // Bin table lookup
  output logic [3:0]  walk_level,
  input  logic [8:0]  level_head,
  input  logic [9:0]  level_count,

  // Link reads on port A
  output logic        link_read,
  output logic [8:0]  link_address,
  input  logic [31:0] link_read_data,

  // Coefficient and position reads
  output logic [2:0]  coef_read,
  output logic [2:0][8:0] coef_address,
  output logic [2:0]  position_read,
  output logic [2:0][8:0] position_address,

  // Time difference of the captured particle
  output logic [15:0] dt,

  // Lane schedule
  output logic [DEPTH:1] stage_particle,
  output logic [DEPTH:1] stage_lane,

  // Final stage
  output logic        result_valid,
  output logic [1:0]  result_tag,
  output logic [8:0]  result_index
);

  typedef enum logic [2:0] {
    IDLE,
    ISSUE,
    WAIT,
    JWALK,
    TOKEN
  } walk_state_t;

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  walk_state_t state;
  logic        first_of_level;
  logic [9:0]  remaining;
  logic [8:0]  jwalk_index;
  logic [31:0] link_capture;

  logic [DEPTH:3] stage_live;
  logic [DEPTH:1] stage_token;
  logic [DEPTH:1] stage_jwalk;
  logic [DEPTH:1][8:0] stage_index;

  // Find the detached levels above the current one
  logic [15:0] upper_levels;
  logic [3:0]  next_level;
  logic        next_level_found;
  logic [3:0]  first_level;

  assign upper_levels = detach_mask & ~((16'd2 << walk_level) - 16'd1);

  always_comb begin
    next_level = 4'd0;
    next_level_found = 1'b0;
    first_level = 4'd0;
    for (int level = 15; level >= 0; level--) begin
      if (upper_levels[level]) begin
        next_level = 4'(level);
        next_level_found = 1'b1;
      end
      if (detach_mask[level]) begin
        first_level = 4'(level);
      end
    end
  end

  // Pick a free lane
  logic lane_free;
  logic issue_lane;
  logic issue_particle;

  if (LANES == 3) begin : g_lanes_per_axis
    assign lane_free = 1'b1;
    assign issue_lane = 1'b0;
  end else begin : g_lanes_shared
    logic [1:0] lane_busy [2];

    assign lane_free = (lane_busy[0] == 2'd0) | (lane_busy[1] == 2'd0);
    assign issue_lane = lane_busy[0] != 2'd0;

    // Block a lane for the three slots of its particle
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          lane_busy[lane] <= 2'd0;
        end else if (issue_particle & (issue_lane == 1'(lane))) begin
          lane_busy[lane] <= 2'd2;
        end else if (lane_busy[lane] != 2'd0) begin
          lane_busy[lane] <= lane_busy[lane] - 2'd1;
        end
      end
    end
  end

  // Issue a particle or the reply token
  logic       issue_token;
  logic       issue_jwalk;
  logic [8:0] issue_address;

  always_comb begin
    issue_particle = 1'b0;
    issue_token = 1'b0;
    issue_jwalk = 1'b0;
    issue_address = jwalk_index;
    case (state)
      ISSUE: begin
        issue_particle = lane_free;
        issue_address = first_of_level ? level_head : link_capture[29:21];
      end
      JWALK: begin
        issue_particle = lane_free;
        issue_jwalk = 1'b1;
      end
      TOKEN: begin
        issue_token = 1'b1;
      end
      default: begin
        issue_particle = 1'b0;
      end
    endcase
  end

  assign link_read = issue_particle & advance;
  assign link_address = issue_address;

  // Step the walk
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      walk_level <= 4'd0;
      first_of_level <= 1'b0;
      remaining <= 10'd0;
      jwalk_index <= 9'd0;
    end else begin
      case (state)
        IDLE: begin
          jwalk_index <= 9'd0;
          if (walk_request & walk_reply_only) begin
            state <= TOKEN;
          end else if (walk_request & (detach_mask != 16'd0)) begin
            walk_level <= first_level;
            first_of_level <= 1'b1;
            state <= ISSUE;
          end else if (walk_request) begin
            state <= JWALK;
          end
        end
        ISSUE: begin
          if (issue_particle) begin
            remaining <= (first_of_level ? level_count : remaining) - 10'd1;
            first_of_level <= 1'b0;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (remaining != 10'd0) begin
            state <= ISSUE;
          end else if (next_level_found) begin
            walk_level <= next_level;
            first_of_level <= 1'b1;
            state <= ISSUE;
          end else begin
            state <= JWALK;
          end
        end
        JWALK: begin
          if (issue_particle) begin
            jwalk_index <= jwalk_index + 9'd1;
            if (jwalk_index == 9'd511) begin
              state <= TOKEN;
            end
          end
        end
        TOKEN: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Capture the link word
  always_ff @(posedge gated_clk) begin
    link_capture <= link_read_data;
  end

  // Form dt from the captured link word
  assign dt = block_time - link_capture[15:0];

  // Shift the control words
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_particle <= '0;
      stage_live <= '0;
      stage_token <= '0;
    end else begin
      stage_particle <= {stage_particle[DEPTH-1:1], issue_particle};
      stage_token <= {stage_token[DEPTH-1:1], issue_token};
      stage_live <= {stage_live[DEPTH-1:3], stage_particle[2] & link_capture[20]};
    end
  end

  always_ff @(posedge gated_clk) begin
    stage_jwalk <= {stage_jwalk[DEPTH-1:1], issue_jwalk};
    stage_lane <= {stage_lane[DEPTH-1:1], issue_lane};
    stage_index <= {stage_index[DEPTH-1:1], issue_address};
  end

  // Address the coefficient and position reads
  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    if (LANES == 3) begin : g_same_slot
      assign coef_read[axis] = stage_particle[1] & advance;
      assign coef_address[axis] = stage_index[1];
      assign position_read[axis] = stage_live[DEPTH-2] & advance;
      assign position_address[axis] = stage_index[DEPTH-2];
    end else begin : g_staggered
      assign coef_read[axis] = stage_particle[1+axis] & advance;
      assign coef_address[axis] = stage_index[1+axis];
      assign position_read[axis] = stage_live[DEPTH-4+axis] & advance;
      assign position_address[axis] = stage_index[DEPTH-4+axis];
    end
  end

  // Present the final stage
  assign result_valid = stage_live[DEPTH] | stage_token[DEPTH];
  assign result_tag = stage_token[DEPTH] ? 2'd2 : {1'b0, stage_jwalk[DEPTH]};
  assign result_index = stage_token[DEPTH] ? 9'd0 : stage_index[DEPTH];

  // Report activity to the decoder
  assign busy = (state != IDLE) | (|stage_particle) | (|stage_token);

endmodule
