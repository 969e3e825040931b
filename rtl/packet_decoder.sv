// Packet decoder

module packet_decoder (
  input  logic         clk,
  input  logic         rst_n,

  // Input buffer
  input  logic         head_valid,
  input  logic [127:0] head_data,
  output logic         pop,
  output logic         intake_hold,

  // Acceptance read on link port A
  output logic         accept_read,
  output logic [8:0]   accept_address,
  input  logic [31:0]  link_read_data,

  // Link port B
  output logic         link_write,
  output logic [8:0]   link_write_address,
  output logic [31:0]  link_write_data,
  output logic [31:0]  link_write_mask,

  // Coefficient and position writes
  output logic         particle_write,
  output logic [8:0]   particle_address,
  output logic [2:0][63:0] coef_write_data,
  output logic [2:0][63:0] position_write_data,

  // Bin table
  output logic [3:0]   table_level,
  input  logic [9:0]   table_count,
  input  logic [8:0]   table_tail,
  input  logic [15:0]  table_next,
  output logic         append,
  output logic [3:0]   append_level,
  output logic [8:0]   append_index,
  output logic [15:0]  append_time,
  output logic         clear_levels,
  output logic         release_detached,
  input  logic [15:0]  level_occupied,

  // Scheduler
  output logic         scan_start,
  input  logic         scan_done,
  input  logic         scan_found,
  input  logic [15:0]  scan_time,
  input  logic [9:0]   scan_count,
  input  logic [15:0]  detach_mask,

  // Walker and output
  output logic         walk_request,
  output logic         walk_reply_only,
  output logic         walk_phase,
  input  logic         walker_busy,
  input  logic         out_valid,

  // Status
  output logic [15:0]  block_time,
  output logic [79:0]  reply_word
);

  typedef enum logic [2:0] {
    SWEEP,
    HEADER,
    DATA,
    SCAN,
    START,
    FINISH
  } state_t;

  localparam logic [2:0] KIND_PARTICLE = 3'd0;
  localparam logic [2:0] KIND_STEP = 3'd1;
  localparam logic [2:0] KIND_STATUS = 3'd2;
  localparam logic [2:0] KIND_CLEAR = 3'd3;
  localparam logic [2:0] KIND_SET_TIME = 3'd4;

  state_t      state;
  logic [8:0]  sweep_index;
  logic        sweep_reply;
  logic [1:0]  beat_count;
  logic [8:0]  packet_index;
  logic [3:0]  packet_level;
  logic        step_walk;

  logic [115:0] beat_x;
  logic [115:0] beat_y;
  logic [115:0] beat_z;

  logic [31:0] accept_capture;
  logic        read_pending;
  logic        capture_fresh;
  logic        decision_accept;
  logic        decision_was_valid;
  logic        decision_empty;
  logic [8:0]  decision_tail;

  logic        tail_write_pending;
  logic        write_pending;

  logic [9:0]  outstanding;
  logic [9:0]  valid_count;
  logic [7:0]  framing_count;
  logic [7:0]  refused_count;
  logic [2:0]  reply_kind;
  logic        reply_refused;

  // Decode the head beat
  logic        head_header;
  logic [2:0]  head_kind;
  logic [8:0]  head_index;
  logic [3:0]  head_level;
  logic [15:0] head_time;
  logic        head_particle;
  logic        head_blocked;

  assign head_header = head_data[127];
  assign head_kind = head_data[126:124];
  assign head_index = head_data[8:0];
  assign head_level = head_data[19:16];
  assign head_time = head_data[47:32];
  assign head_particle = head_header & (head_kind == KIND_PARTICLE);

  // Hold a header whose entry has an old-tail write in this cycle
  assign head_blocked = tail_write_pending & (head_index == decision_tail);

  // Sequence the packets
  logic take_particle;
  logic take_config;
  logic drop_beat;
  logic abort_packet;
  logic take_data;
  logic commit;
  logic sweep_active;
  logic sweep_write;
  logic step_accepted;
  logic finished;

  assign take_particle = (state == HEADER) & head_valid & head_particle & ~head_blocked;
  assign take_config = (state == HEADER) & head_valid & head_header & ~head_particle;
  assign drop_beat = (state == HEADER) & head_valid & ~head_header;
  assign abort_packet = (state == DATA) & head_valid & head_header;
  assign take_data = (state == DATA) & head_valid & ~head_header;
  assign commit = take_data & (beat_count == 2'd2);
  assign sweep_active = state == SWEEP;
  assign step_accepted = outstanding == 10'd0;
  assign finished = (state == FINISH) & ~walker_busy & ~out_valid;

  // Write link entries only once the synchronized reset has released
  assign sweep_write = sweep_active & rst_n;

  assign pop = take_particle | take_config | drop_beat | take_data;
  assign intake_hold = sweep_active | (take_config & (head_kind == KIND_CLEAR));
  assign accept_read = take_particle;
  assign accept_address = head_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SWEEP;
      sweep_index <= 9'd0;
      sweep_reply <= 1'b0;
      beat_count <= 2'd0;
      step_walk <= 1'b0;
      walk_reply_only <= 1'b0;
      reply_kind <= 3'd0;
      reply_refused <= 1'b0;
    end else begin
      case (state)
        SWEEP: begin
          sweep_index <= sweep_index + 9'd1;
          if ((sweep_index == 9'd511) & sweep_reply) begin
            state <= START;
          end else if (sweep_index == 9'd511) begin
            state <= HEADER;
          end
        end
        HEADER: begin
          if (take_particle) begin
            state <= DATA;
            beat_count <= 2'd0;
          end else if (take_config) begin
            reply_kind <= head_kind;
            walk_reply_only <= 1'b1;
            step_walk <= 1'b0;
            case (head_kind)
              KIND_STEP: begin
                reply_refused <= ~step_accepted;
                if (step_accepted) begin
                  state <= SCAN;
                end else begin
                  state <= START;
                end
              end
              KIND_STATUS: begin
                reply_refused <= 1'b0;
                state <= START;
              end
              KIND_CLEAR: begin
                reply_refused <= 1'b0;
                sweep_index <= 9'd0;
                sweep_reply <= 1'b1;
                state <= SWEEP;
              end
              KIND_SET_TIME: begin
                reply_refused <= valid_count != 10'd0;
                state <= START;
              end
              default: begin
                reply_refused <= 1'b1;
                state <= START;
              end
            endcase
          end
        end
        DATA: begin
          if (abort_packet) begin
            state <= HEADER;
          end else if (take_data) begin
            beat_count <= beat_count + 2'd1;
            if (beat_count == 2'd2) begin
              state <= HEADER;
            end
          end
        end
        SCAN: begin
          if (scan_done) begin
            walk_reply_only <= 1'b0;
            step_walk <= 1'b1;
            state <= START;
          end
        end
        START: begin
          if (walker_busy) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (finished) begin
            state <= HEADER;
          end
        end
        default: begin
          state <= HEADER;
        end
      endcase
    end
  end

  assign scan_start = take_config & (head_kind == KIND_STEP) & step_accepted;
  assign walk_request = state == START;
  assign walk_phase = (state == START) | (state == FINISH);
  assign clear_levels = take_config & (head_kind == KIND_CLEAR);
  assign release_detached = finished & step_walk;

  // Register the packet header
  always_ff @(posedge clk) begin
    if (take_particle) begin
      packet_index <= head_index;
      packet_level <= head_level;
    end
  end

  // Store the data beats
  always_ff @(posedge clk) begin
    if (take_data & (beat_count == 2'd0)) begin
      beat_x <= head_data[115:0];
    end
    if (take_data & (beat_count == 2'd1)) begin
      beat_y <= head_data[115:0];
    end
    if (commit) begin
      beat_z <= head_data[115:0];
    end
  end

  // Capture the acceptance read, which the macro holds until the next read
  always_ff @(posedge clk) begin
    accept_capture <= link_read_data;
  end

  // Time the acceptance decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      capture_fresh <= 1'b0;
    end else begin
      read_pending <= take_particle;
      capture_fresh <= read_pending;
    end
  end

  // Decide acceptance
  logic [15:0] stored_time;
  logic [3:0]  stored_level;
  logic        stored_valid;
  logic [15:0] stored_step;
  logic [15:0] new_step;
  logic        in_active_set;
  logic        level_empty;
  logic        level_aligned;

  assign stored_time = accept_capture[15:0];
  assign stored_level = accept_capture[19:16];
  assign stored_valid = accept_capture[20];
  assign stored_step = 16'h8000 >> stored_level;
  assign new_step = 16'h8000 >> packet_level;
  assign in_active_set = ~stored_valid | ((stored_time + stored_step) == block_time);
  assign level_empty = table_count == 10'd0;
  assign level_aligned = table_next == (block_time + new_step);
  assign table_level = packet_level;

  always_ff @(posedge clk) begin
    if (capture_fresh) begin
      decision_accept <= in_active_set & (level_empty | level_aligned);
      decision_was_valid <= stored_valid;
      decision_empty <= level_empty;
      decision_tail <= table_tail;
    end
  end

  // Schedule the writes that follow a commit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_write_pending <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      tail_write_pending <= commit & decision_accept & ~decision_empty;
      write_pending <= commit & decision_accept;
    end
  end

  // Drive link port B
  logic entry_write;

  assign entry_write = commit & decision_accept;
  assign link_write = sweep_write | entry_write | tail_write_pending;

  always_comb begin
    if (sweep_active) begin
      link_write_address = sweep_index;
      link_write_data = 32'd0;
      link_write_mask = 32'hFFFF_FFFF;
    end else if (tail_write_pending) begin
      link_write_address = decision_tail;
      link_write_data = {2'b00, packet_index, 21'd0};
      link_write_mask = 32'h3FE0_0000;
    end else begin
      link_write_address = packet_index;
      link_write_data = {2'b00, 9'd0, 1'b1, packet_level, block_time};
      link_write_mask = 32'hFFFF_FFFF;
    end
  end

  // Write the coefficient and position words
  assign particle_write = write_pending;
  assign particle_address = packet_index;
  assign coef_write_data[0] = {12'd0, beat_x[115:64]};
  assign coef_write_data[1] = {12'd0, beat_y[115:64]};
  assign coef_write_data[2] = {12'd0, beat_z[115:64]};
  assign position_write_data[0] = beat_x[63:0];
  assign position_write_data[1] = beat_y[63:0];
  assign position_write_data[2] = beat_z[63:0];

  // Append to the new level
  assign append = entry_write;
  assign append_level = packet_level;
  assign append_index = packet_index;
  assign append_time = block_time + new_step;

  // Keep T and the counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_time <= 16'd0;
      outstanding <= 10'd0;
      valid_count <= 10'd0;
    end else if (clear_levels) begin
      block_time <= 16'd0;
      outstanding <= 10'd0;
      valid_count <= 10'd0;
    end else if (take_config & (head_kind == KIND_SET_TIME) & (valid_count == 10'd0)) begin
      block_time <= head_time;
    end else if ((state == SCAN) & scan_done & scan_found) begin
      block_time <= scan_time;
      outstanding <= scan_count;
    end else if (entry_write & decision_was_valid) begin
      outstanding <= outstanding - 10'd1;
    end else if (entry_write) begin
      valid_count <= valid_count + 10'd1;
    end
  end

  // Count the errors until the next reply
  logic framing_error;
  logic refusal;

  assign framing_error = drop_beat | abort_packet;
  assign refusal = commit & ~decision_accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_count <= 8'd0;
      refused_count <= 8'd0;
    end else if (finished) begin
      framing_count <= 8'd0;
      refused_count <= 8'd0;
    end else begin
      if (framing_error & (framing_count != 8'hFF)) begin
        framing_count <= framing_count + 8'd1;
      end
      if (refusal & (refused_count != 8'hFF)) begin
        refused_count <= refused_count + 8'd1;
      end
    end
  end

  // Mask the levels that the answered step detached, whose counts the bin
  // table clears only once the reply has been transferred
  logic [15:0] level_mask;

  assign level_mask = level_occupied & ~(detach_mask & {16{step_walk}});

  // Assemble the status reply
  assign reply_word = {
    level_mask,
    6'd0,
    framing_count != 8'd0,
    refused_count != 8'd0,
    framing_count,
    refused_count,
    outstanding,
    valid_count,
    reply_refused,
    reply_kind,
    block_time
  };

endmodule
