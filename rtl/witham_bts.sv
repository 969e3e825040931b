// Witham-BTS block

module witham_bts #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,

  // Packet input
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         in_ready,

  // Particle output
  output logic         out_valid,
  output logic [274:0] out_data,
  input  logic         out_ready,

  // Return bus
  input  logic         rbus_in_valid,
  input  logic [191:0] rbus_in_data,
  output logic         rbus_out_valid,
  output logic [191:0] rbus_out_data,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int DEPTH = (LANES == 3) ? 9 : 11;

  // Leave the scan outputs low until the chains are stitched
  assign scan_out = 8'd0;

  // Synchronize the reset
  logic rst_sync_n;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // Pass the return bus
  return_bus u_return_bus (
    .clk            (clk),
    .rbus_in_valid  (rbus_in_valid),
    .rbus_in_data   (rbus_in_data),
    .rbus_out_valid (rbus_out_valid),
    .rbus_out_data  (rbus_out_data)
  );

  // Advance the read side
  logic advance;

  assign advance = out_ready | ~out_valid;

  // Buffer the packet input
  logic         head_valid;
  logic [127:0] head_data;
  logic         pop;
  logic         intake_hold;

  input_buffer u_input_buffer (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_ready   (in_ready),
    .hold       (intake_hold),
    .head_valid (head_valid),
    .head_data  (head_data),
    .pop        (pop)
  );

  // Decode packets and write particles back
  logic        accept_read;
  logic [8:0]  accept_address;
  logic [31:0] link_read_data;
  logic        link_write;
  logic [8:0]  link_write_address;
  logic [31:0] link_write_data;
  logic [31:0] link_write_mask;
  logic        particle_write;
  logic [8:0]  particle_address;
  logic [2:0][63:0] coef_write_data;
  logic [2:0][63:0] position_write_data;
  logic [3:0]  table_level;
  logic [9:0]  table_count;
  logic [8:0]  table_tail;
  logic [15:0] table_next;
  logic        append;
  logic [3:0]  append_level;
  logic [8:0]  append_index;
  logic [15:0] append_time;
  logic        clear_levels;
  logic        release_detached;
  logic        scan_start;
  logic        scan_done;
  logic        scan_found;
  logic [15:0] scan_time;
  logic [9:0]  scan_count;
  logic        walk_request;
  logic        walk_reply_only;
  logic        walk_phase;
  logic        walker_busy;
  logic [15:0] block_time;
  logic [79:0] reply_word;
  logic [15:0] level_occupied;
  logic [15:0] detach_mask;

  packet_decoder u_packet_decoder (
    .clk                 (clk),
    .rst_n               (rst_sync_n),
    .head_valid          (head_valid),
    .head_data           (head_data),
    .pop                 (pop),
    .intake_hold         (intake_hold),
    .accept_read         (accept_read),
    .accept_address      (accept_address),
    .link_read_data      (link_read_data),
    .link_write          (link_write),
    .link_write_address  (link_write_address),
    .link_write_data     (link_write_data),
    .link_write_mask     (link_write_mask),
    .particle_write      (particle_write),
    .particle_address    (particle_address),
    .coef_write_data     (coef_write_data),
    .position_write_data (position_write_data),
    .table_level         (table_level),
    .table_count         (table_count),
    .table_tail          (table_tail),
    .table_next          (table_next),
    .append              (append),
    .append_level        (append_level),
    .append_index        (append_index),
    .append_time         (append_time),
    .clear_levels        (clear_levels),
    .release_detached    (release_detached),
    .level_occupied      (level_occupied),
    .scan_start          (scan_start),
    .scan_done           (scan_done),
    .scan_found          (scan_found),
    .scan_time           (scan_time),
    .scan_count          (scan_count),
    .detach_mask         (detach_mask),
    .walk_request        (walk_request),
    .walk_reply_only     (walk_reply_only),
    .walk_phase          (walk_phase),
    .walker_busy         (walker_busy),
    .out_valid           (out_valid),
    .block_time          (block_time),
    .reply_word          (reply_word)
  );

  // Keep the levels
  logic [3:0]  scan_level;
  logic [9:0]  scan_level_count;
  logic [15:0] scan_level_next;
  logic [3:0]  walk_level;
  logic [8:0]  walk_head;
  logic [9:0]  walk_count;

  bin_table u_bin_table (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .decide_level     (table_level),
    .decide_count     (table_count),
    .decide_tail      (table_tail),
    .decide_next      (table_next),
    .scan_level       (scan_level),
    .scan_count       (scan_level_count),
    .scan_next        (scan_level_next),
    .walk_level       (walk_level),
    .walk_head        (walk_head),
    .walk_count       (walk_count),
    .append           (append),
    .append_level     (append_level),
    .append_index     (append_index),
    .append_time      (append_time),
    .clear_all        (clear_levels),
    .release_detached (release_detached),
    .detach_mask      (detach_mask),
    .level_occupied   (level_occupied)
  );

  // Pick the next block time
  scheduler u_scheduler (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .start           (scan_start),
    .block_time      (block_time),
    .scan_level      (scan_level),
    .level_count     (scan_level_count),
    .level_next      (scan_level_next),
    .done            (scan_done),
    .found           (scan_found),
    .next_block_time (scan_time),
    .active_count    (scan_count),
    .detach_mask     (detach_mask)
  );

  // Walk the lists and the particles
  logic             walker_link_read;
  logic [8:0]       walker_link_address;
  logic [2:0]       coef_read;
  logic [2:0][8:0]  coef_address;
  logic [2:0]       position_read;
  logic [2:0][8:0]  position_address;
  logic [15:0]      dt;
  logic [DEPTH:1]   stage_particle;
  logic [DEPTH:1]   stage_lane;
  logic             result_valid;
  logic [1:0]       result_tag;
  logic [8:0]       result_index;

  list_walker #(
    .LANES (LANES)
  ) u_list_walker (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .advance          (advance),
    .walk_request     (walk_request),
    .walk_reply_only  (walk_reply_only),
    .detach_mask      (detach_mask),
    .block_time       (block_time),
    .busy             (walker_busy),
    .walk_level       (walk_level),
    .level_head       (walk_head),
    .level_count      (walk_count),
    .link_read        (walker_link_read),
    .link_address     (walker_link_address),
    .link_read_data   (link_read_data),
    .coef_read        (coef_read),
    .coef_address     (coef_address),
    .position_read    (position_read),
    .position_address (position_address),
    .dt               (dt),
    .stage_particle   (stage_particle),
    .stage_lane       (stage_lane),
    .result_valid     (result_valid),
    .result_tag       (result_tag),
    .result_index     (result_index)
  );

  // Link memory
  logic       link_port_read;
  logic [8:0] link_port_address;

  assign link_port_read = walker_link_read | accept_read;
  assign link_port_address = walk_phase ? walker_link_address : accept_address;

  sram_tp_512x32 u_mem_link (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (link_port_read),
    .read_address  (link_port_address),
    .read_data     (link_read_data),
    .write_enable  (link_write),
    .write_address (link_write_address),
    .write_data    (link_write_data),
    .write_mask    (link_write_mask)
  );

  // Coefficient and position memories
  logic [2:0][8:0]  coef_port_address;
  logic [2:0][8:0]  position_port_address;
  logic [2:0][63:0] coef_read_data;
  logic [2:0][63:0] position_read_data;

  for (genvar axis = 0; axis < 3; axis++) begin : g_address
    assign coef_port_address[axis] = walk_phase ? coef_address[axis] : particle_address;
    assign position_port_address[axis] = walk_phase ? position_address[axis] : particle_address;
  end

  sram_sp_512x64 u_mem_coef_x (
    .clk          (clk),
    .test_mode    (test_mode),
    .read_enable  (coef_read[0]),
    .write_enable (particle_write),
    .address      (coef_port_address[0]),
    .write_data   (coef_write_data[0]),
    .read_data    (coef_read_data[0])
  );

  sram_sp_512x64 u_mem_coef_y (
    .clk          (clk),
    .test_mode    (test_mode),
    .read_enable  (coef_read[1]),
    .write_enable (particle_write),
    .address      (coef_port_address[1]),
    .write_data   (coef_write_data[1]),
    .read_data    (coef_read_data[1])
  );

  sram_sp_512x64 u_mem_coef_z (
    .clk          (clk),
    .test_mode    (test_mode),
    .read_enable  (coef_read[2]),
    .write_enable (particle_write),
    .address      (coef_port_address[2]),
    .write_data   (coef_write_data[2]),
    .read_data    (coef_read_data[2])
  );

  sram_sp_512x64 u_mem_pos_x (
    .clk          (clk),
    .test_mode    (test_mode),
    .read_enable  (position_read[0]),
    .write_enable (particle_write),
    .address      (position_port_address[0]),
    .write_data   (position_write_data[0]),
    .read_data    (position_read_data[0])
  );

  sram_sp_512x64 u_mem_pos_y (
    .clk          (clk),
    .test_mode    (test_mode),
    .read_enable  (position_read[1]),
    .write_enable (particle_write),
    .address      (position_port_address[1]),
    .write_data   (position_write_data[1]),
    .read_data    (position_read_data[1])
  );

  sram_sp_512x64 u_mem_pos_z (
    .clk          (clk),
    .test_mode    (test_mode),
    .read_enable  (position_read[2]),
    .write_enable (particle_write),
    .address      (position_port_address[2]),
    .write_data   (position_write_data[2]),
    .read_data    (position_read_data[2])
  );

  // Capture the read words at the macros
  logic [2:0][51:0] coef_word;
  logic [2:0][63:0] position_word;

  for (genvar axis = 0; axis < 3; axis++) begin : g_capture
    capture_register #(
      .WIDTH (52)
    ) u_capture_coef (
      .clk       (clk),
      .scan_en   (scan_en),
      .advance   (advance),
      .read_data (coef_read_data[axis][51:0]),
      .captured  (coef_word[axis])
    );

    capture_register #(
      .WIDTH (64)
    ) u_capture_position (
      .clk       (clk),
      .scan_en   (scan_en),
      .advance   (advance),
      .read_data (position_read_data[axis]),
      .captured  (position_word[axis])
    );
  end

  // Predict the particles
  logic [2:0][63:0] result_position;
  logic [2:0][23:0] result_velocity;

  lane_array #(
    .LANES (LANES)
  ) u_lane_array (
    .clk             (clk),
    .scan_en         (scan_en),
    .advance         (advance),
    .dt              (dt),
    .stage_particle  (stage_particle),
    .stage_lane      (stage_lane),
    .coef_word       (coef_word),
    .position_word   (position_word),
    .result_position (result_position),
    .result_velocity (result_velocity)
  );

  // Drive the particle output
  output_register u_output_register (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .advance         (advance),
    .result_valid    (result_valid),
    .result_tag      (result_tag),
    .result_index    (result_index),
    .result_position (result_position),
    .result_velocity (result_velocity),
    .reply_word      (reply_word),
    .out_valid       (out_valid),
    .out_data        (out_data)
  );

endmodule
