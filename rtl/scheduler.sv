// Block time scheduler

module scheduler (
  input  logic        clk,
  input  logic        rst_n,

  // Scan request
  input  logic        start,
  input  logic [15:0] block_time,

  // Bin table lookup
  output logic [3:0]  scan_level,
  input  logic [9:0]  level_count,
  input  logic [15:0] level_next,

  // Result
  output logic        done,
  output logic        found,
  output logic [15:0] next_block_time,
  output logic [9:0]  active_count,
  output logic [15:0] detach_mask
);

  logic        running;
  logic [15:0] best_distance;
  logic [15:0] distance;
  logic        occupied;
  logic        nearer;
  logic        equal;
  logic [15:0] level_bit;

  // Measure the level against T
  assign distance = level_next - block_time;
  assign occupied = level_count != 10'd0;
  assign nearer = occupied & (~found | (distance < best_distance));
  assign equal = occupied & found & (distance == best_distance);
  assign level_bit = 16'd1 << scan_level;

  // Scan the levels in order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      scan_level <= 4'd0;
      done <= 1'b0;
      found <= 1'b0;
      detach_mask <= 16'd0;
    end else begin
      done <= running & (scan_level == 4'd15);
      if (start) begin
        running <= 1'b1;
        scan_level <= 4'd0;
        found <= 1'b0;
        detach_mask <= 16'd0;
      end else if (running) begin
        scan_level <= scan_level + 4'd1;
        if (scan_level == 4'd15) begin
          running <= 1'b0;
        end
        if (nearer) begin
          found <= 1'b1;
          detach_mask <= level_bit;
        end else if (equal) begin
          detach_mask <= detach_mask | level_bit;
        end
      end
    end
  end

  // Track the nearest distance and its count
  always_ff @(posedge clk) begin
    if (start) begin
      active_count <= 10'd0;
    end else if (running & nearer) begin
      best_distance <= distance;
      active_count <= level_count;
    end else if (running & equal) begin
      active_count <= active_count + level_count;
    end
  end

  assign next_block_time = block_time + best_distance;

endmodule
