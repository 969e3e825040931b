// Bin table

module bin_table (
  input  logic        clk,
  input  logic        rst_n,

  // Decision lookup
  input  logic [3:0]  decide_level,
  output logic [9:0]  decide_count,
  output logic [8:0]  decide_tail,
  output logic [15:0] decide_next,

  // Scheduler lookup
  input  logic [3:0]  scan_level,
  output logic [9:0]  scan_count,
  output logic [15:0] scan_next,

  // Walker lookup
  input  logic [3:0]  walk_level,
  output logic [8:0]  walk_head,
  output logic [9:0]  walk_count,

  // Append of a written-back particle
  input  logic        append,
  input  logic [3:0]  append_level,
  input  logic [8:0]  append_index,
  input  logic [15:0] append_time,

  // Emptying
  input  logic        clear_all,
  input  logic        release_detached,
  input  logic [15:0] detach_mask,

  // Occupancy
  output logic [15:0] level_occupied
);

  logic [8:0]  head [16];
  logic [8:0]  tail [16];
  logic [9:0]  count [16];
  logic [15:0] next_time [16];

  for (genvar level = 0; level < 16; level++) begin : g_level
    logic selected;
    logic empty;
    logic emptied;

    assign selected = append & (append_level == 4'(level));
    assign empty = count[level] == 10'd0;
    assign emptied = clear_all | (release_detached & detach_mask[level]);
    assign level_occupied[level] = ~empty;

    // Count the list
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[level] <= 10'd0;
      end else if (emptied) begin
        count[level] <= 10'd0;
      end else if (selected) begin
        count[level] <= count[level] + 10'd1;
      end
    end

    // Link the new tail
    always_ff @(posedge clk) begin
      if (selected) begin
        tail[level] <= append_index;
      end
      if (selected & empty) begin
        head[level] <= append_index;
        next_time[level] <= append_time;
      end
    end
  end

  // Look up the levels
  assign decide_count = count[decide_level];
  assign decide_tail = tail[decide_level];
  assign decide_next = next_time[decide_level];
  assign scan_count = count[scan_level];
  assign scan_next = next_time[scan_level];
  assign walk_head = head[walk_level];
  assign walk_count = count[walk_level];

endmodule
