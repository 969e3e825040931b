// Witham-BTS reference model

package bts_model_pkg;

  typedef bit [127:0] beat_t;
  typedef bit [274:0] word_t;

  typedef struct packed {
    bit [63:0] position;
    bit [23:0] velocity;
    bit [15:0] half_accel;
    bit [11:0] sixth_jerk;
  } axis_t;

  // Packet kinds
  localparam bit [2:0] KIND_PARTICLE = 3'd0;
  localparam bit [2:0] KIND_STEP = 3'd1;
  localparam bit [2:0] KIND_STATUS = 3'd2;
  localparam bit [2:0] KIND_CLEAR = 3'd3;
  localparam bit [2:0] KIND_SET_TIME = 3'd4;

  // Output tags
  localparam bit [1:0] TAG_I = 2'd0;
  localparam bit [1:0] TAG_J = 2'd1;
  localparam bit [1:0] TAG_STATUS = 2'd2;

  // Outcome of an acceptance check
  localparam int ACCEPT = 0;
  localparam int REFUSE_INDEX = 1;
  localparam int REFUSE_LEVEL = 2;

  // Status replies that show a case of the level mask
  localparam int CASE_AFTER_RESET = 0;
  localparam int CASE_RESET_OCCUPIED = 1;
  localparam int CASE_STEP_DETACHED = 2;
  localparam int CASE_DETACHED_WITH_OTHERS = 3;
  localparam int CASE_WRITE_BACKS = 4;
  localparam int CASE_REFILLED = 5;
  localparam int CASE_CLEAR = 6;
  localparam int CASE_CLEAR_OCCUPIED = 7;
  localparam int CASE_REFUSED_PARTICLE = 8;
  localparam int CASE_REFUSED_STEP = 9;
  localparam int CASE_EMPTY_STEP = 10;
  localparam int CASE_SET_TIME = 11;
  localparam int CASE_RESERVED = 12;
  localparam int MODEL_CASES = 13;

  function automatic string case_name(int number);
    case (number)
      CASE_AFTER_RESET: return "after_reset";
      CASE_RESET_OCCUPIED: return "after_reset_of_occupied_levels";
      CASE_STEP_DETACHED: return "step_detached";
      CASE_DETACHED_WITH_OTHERS: return "step_detached_with_others_occupied";
      CASE_WRITE_BACKS: return "during_write_backs";
      CASE_REFILLED: return "detached_level_refilled";
      CASE_CLEAR: return "after_clear";
      CASE_CLEAR_OCCUPIED: return "after_clear_of_occupied_levels";
      CASE_REFUSED_PARTICLE: return "after_refused_particle";
      CASE_REFUSED_STEP: return "refused_step";
      CASE_EMPTY_STEP: return "step_all_empty";
      CASE_SET_TIME: return "set_time";
      CASE_RESERVED: return "reserved_kind";
      default: return $sformatf("case_%0d", number);
    endcase
  endfunction

  function automatic bit [15:0] level_step(bit [3:0] level);
    return 16'(17'd1 << (15 - level));
  endfunction

  // Stimulus coverage of the predictor
  int round_half_count;
  bit [15:0] dt_ones_seen;
  bit [15:0] dt_zeros_seen;

  // Drop the 15 low bits of a product with round half up
  function automatic longint round_product(longint product);
    if (product[14:0] == 15'h4000)
      round_half_count++;
    return (product + 64'sd16384) >>> 15;
  endfunction

  function automatic longint sign_extend(bit [63:0] value, int width);
    longint shifted;
    shifted = longint'(value << (64 - width));
    return shifted >>> (64 - width);
  endfunction

  // Flag a result that does not fit the width of its stage
  function automatic void check_width(string name, longint value, int width);
    if (sign_extend(64'(value), width) != value)
      $error("model: %s = %0d does not fit %0d bits", name, value, width);
  endfunction

  // Predict one axis over dt finest steps
  function automatic void predict_axis(input bit [15:0] dt, input axis_t coef,
                                       output bit [63:0] position, output bit [23:0] velocity);
    longint step_dt;
    longint jerk;
    longint accel;
    longint vel;
    longint a1;
    longint s1;
    longint a2;
    longint s2;
    longint a3;
    longint b1;
    longint s3;
    longint b2;

    dt_ones_seen |= dt;
    dt_zeros_seen |= ~dt;
    step_dt = longint'({48'd0, dt});
    jerk = sign_extend(64'(coef.sixth_jerk), 12);
    accel = sign_extend(64'(coef.half_accel), 16);
    vel = sign_extend(64'(coef.velocity), 24);

    // Position chain
    a1 = round_product(step_dt * jerk);
    check_width("a1", a1, 13);
    s1 = sign_extend(64'(accel + a1), 16);
    a2 = round_product(step_dt * s1);
    check_width("a2", a2, 17);
    s2 = sign_extend(64'(vel + a2), 24);
    a3 = round_product(step_dt * s2);
    check_width("a3", a3, 25);
    position = coef.position + 64'(a3);

    // Velocity chain
    b1 = round_product(step_dt * (3 * jerk));
    check_width("b1", b1, 15);
    s3 = sign_extend(64'(2 * accel + b1), 17);
    b2 = round_product(step_dt * s3);
    check_width("b2", b2, 18);
    velocity = 24'(vel + b2);
  endfunction

  // Build the beats of a packet
  function automatic beat_t data_beat(axis_t coef, bit [10:0] ignored);
    beat_t beat;
    beat = '0;
    beat[126:116] = ignored;
    beat[115:92] = coef.velocity;
    beat[91:76] = coef.half_accel;
    beat[75:64] = coef.sixth_jerk;
    beat[63:0] = coef.position;
    return beat;
  endfunction

  function automatic beat_t header_beat(bit [2:0] kind, bit [15:0] time_value, bit [3:0] level,
                                        bit [8:0] index, beat_t ignored);
    beat_t beat;
    beat = ignored;
    beat[127] = 1'b1;
    beat[126:124] = kind;
    if (kind == KIND_SET_TIME)
      beat[47:32] = time_value;
    if (kind == KIND_PARTICLE) begin
      beat[19:16] = level;
      beat[8:0] = index;
    end
    return beat;
  endfunction

  function automatic string describe(word_t word);
    string text;
    case (word[274:273])
      TAG_I, TAG_J:
        text = $sformatf("%s p=%0d x=%h y=%h z=%h vx=%h vy=%h vz=%h",
                         word[274:273] == TAG_I ? "i" : "j", word[272:264], word[63:0],
                         word[127:64], word[191:128], word[215:192], word[239:216], word[263:240]);
      TAG_STATUS:
        // Format in parts, as a concatenated format string prints as a number here
        text = {$sformatf("status kind=%0d refused=%0d T=%h valid=%0d outstanding=%0d ",
                          word[18:16], word[19], word[15:0], word[29:20], word[39:30]),
                $sformatf("refused_count=%0d framing_count=%0d wb_flag=%0d framing_flag=%0d ",
                          word[47:40], word[55:48], word[56], word[57]),
                $sformatf("level_mask=%h rest=%0d", word[79:64], (word[272:80] != 0 || word[63:58] != 0))};
      default:
        text = $sformatf("tag 3 word %h", word);
    endcase
    return text;
  endfunction

  class bts_model;

    // Link memory
    bit [15:0] link_time [512];
    bit [3:0] link_level [512];
    bit link_valid [512];
    bit [8:0] link_next [512];

    // Coefficient and position memories
    axis_t coef [512][3];

    // Bin table
    bit [8:0] head [16];
    bit [8:0] tail [16];
    bit [9:0] count [16];
    bit [15:0] next_time [16];

    // Scheduler and counts
    bit [15:0] block_time;
    bit [9:0] valid_count;
    bit [9:0] outstanding;
    bit framing_flag;
    bit refused_flag;
    bit [7:0] framing_count;
    bit [7:0] refused_count;

    // Decoder
    bit in_packet;
    int data_count;
    beat_t header;
    beat_t data [3];

    // Results
    bit keep_words;
    word_t expected [$];
    int expected_cases [$];
    int active [$];
    int steps;
    int refused_steps;
    int accepted;
    int refused;
    int framing;
    int last_refusal;

    // Level mask cases
    bit replied_since_reset;
    bit reset_occupied;
    bit clear_occupied;
    bit [15:0] step_detached;
    int written_since_step;
    int step_cases;

    function new();
      keep_words = 1'b1;
      for (int p = 0; p < 512; p++)
        for (int axis = 0; axis < 3; axis++)
          coef[p][axis] = '0;
      reset();
    endfunction

    // Reset that keeps the link memory, as in test mode
    function void reset_control();
      reset_occupied = occupied_levels() != 0;
      replied_since_reset = 1'b0;
      step_detached = '0;
      written_since_step = 0;
      step_cases = 0;
      for (int level = 0; level < 16; level++) begin
        head[level] = '0;
        tail[level] = '0;
        count[level] = '0;
        next_time[level] = '0;
      end
      block_time = '0;
      valid_count = '0;
      outstanding = '0;
      framing_flag = 1'b0;
      refused_flag = 1'b0;
      framing_count = '0;
      refused_count = '0;
      in_packet = 1'b0;
      data_count = 0;
      expected.delete();
      expected_cases.delete();
      active.delete();
    endfunction

    function void clear_links();
      for (int p = 0; p < 512; p++) begin
        link_time[p] = '0;
        link_level[p] = '0;
        link_valid[p] = 1'b0;
        link_next[p] = '0;
      end
    endfunction

    // Reset with its clearing sweep
    function void reset();
      reset_control();
      clear_links();
    endfunction

    function void copy_from(bts_model other);
      link_time = other.link_time;
      link_level = other.link_level;
      link_valid = other.link_valid;
      link_next = other.link_next;
      coef = other.coef;
      head = other.head;
      tail = other.tail;
      count = other.count;
      next_time = other.next_time;
      block_time = other.block_time;
      valid_count = other.valid_count;
      outstanding = other.outstanding;
      framing_flag = other.framing_flag;
      refused_flag = other.refused_flag;
      framing_count = other.framing_count;
      refused_count = other.refused_count;
      in_packet = other.in_packet;
      data_count = other.data_count;
      header = other.header;
      data = other.data;
      expected = other.expected;
      expected_cases = other.expected_cases;
      active = other.active;
      replied_since_reset = other.replied_since_reset;
      reset_occupied = other.reset_occupied;
      clear_occupied = other.clear_occupied;
      step_detached = other.step_detached;
      written_since_step = other.written_since_step;
      step_cases = other.step_cases;
    endfunction

    // Levels that hold a particle, by their counts
    function bit [15:0] occupied_levels();
      bit [15:0] mask;
      for (int level = 0; level < 16; level++)
        mask[level] = count[level] != 0;
      return mask;
    endfunction

    function bit is_active(int p);
      return link_valid[p] && (16'(link_time[p] + level_step(link_level[p])) == block_time);
    endfunction

    function int accept_check(int p, bit [3:0] level);
      if (link_valid[p] && !is_active(p))
        return REFUSE_INDEX;
      if (count[level] != 0 && next_time[level] != 16'(block_time + level_step(level)))
        return REFUSE_LEVEL;
      return ACCEPT;
    endfunction

    function void predict(int p, output bit [63:0] position [3], output bit [23:0] velocity [3]);
      bit [15:0] dt;
      dt = block_time - link_time[p];
      for (int axis = 0; axis < 3; axis++)
        predict_axis(dt, coef[p][axis], position[axis], velocity[axis]);
    endfunction

    function word_t particle_word(bit [1:0] tag, int p);
      bit [63:0] position [3];
      bit [23:0] velocity [3];
      predict(p, position, velocity);
      return {tag, 9'(p), velocity[2], velocity[1], velocity[0], position[2], position[1], position[0]};
    endfunction

    // Note the cases of the level mask that a reply shows
    function int mask_cases(bit [2:0] kind, bit refused_packet);
      int cases;
      cases = step_cases;
      step_cases = 0;
      if (!replied_since_reset)
        cases |= 1 << CASE_AFTER_RESET;
      if (!replied_since_reset && reset_occupied)
        cases |= 1 << CASE_RESET_OCCUPIED;
      if (outstanding != 0 && written_since_step != 0)
        cases |= 1 << CASE_WRITE_BACKS;
      if (!(kind == KIND_STEP && !refused_packet) && (step_detached & occupied_levels()) != 0)
        cases |= 1 << CASE_REFILLED;
      if (kind == KIND_CLEAR)
        cases |= 1 << CASE_CLEAR;
      if (kind == KIND_CLEAR && clear_occupied)
        cases |= 1 << CASE_CLEAR_OCCUPIED;
      if (refused_flag)
        cases |= 1 << CASE_REFUSED_PARTICLE;
      if (kind == KIND_STEP && refused_packet)
        cases |= 1 << CASE_REFUSED_STEP;
      if (kind == KIND_SET_TIME)
        cases |= 1 << CASE_SET_TIME;
      if (kind > KIND_SET_TIME)
        cases |= 1 << CASE_RESERVED;
      replied_since_reset = 1'b1;
      return cases;
    endfunction

    // Load a status reply, which clears the error counts
    function void reply(bit [2:0] kind, bit refused_packet);
      word_t word;
      int cases;
      cases = mask_cases(kind, refused_packet);
      word = '0;
      word[274:273] = TAG_STATUS;
      word[57] = framing_flag;
      word[56] = refused_flag;
      word[55:48] = framing_count;
      word[47:40] = refused_count;
      word[39:30] = outstanding;
      word[29:20] = valid_count;
      word[19] = refused_packet;
      word[18:16] = kind;
      word[15:0] = block_time;
      word[79:64] = occupied_levels();
      emit(word, cases);
      framing_flag = 1'b0;
      refused_flag = 1'b0;
      framing_count = '0;
      refused_count = '0;
    endfunction

    function void emit(word_t word, int cases = 0);
      if (keep_words) begin
        expected.push_back(word);
        expected_cases.push_back(cases);
      end
    endfunction

    function void count_framing();
      framing++;
      framing_flag = 1'b1;
      if (framing_count != 8'd255)
        framing_count++;
    endfunction

    function void execute_particle();
      int p;
      bit [3:0] level;
      bit was_valid;
      p = header[8:0];
      level = header[19:16];
      last_refusal = accept_check(p, level);
      if (last_refusal != ACCEPT) begin
        refused++;
        refused_flag = 1'b1;
        if (refused_count != 8'd255)
          refused_count++;
        return;
      end
      accepted++;

      // Write the coefficients and the link entry
      for (int axis = 0; axis < 3; axis++) begin
        coef[p][axis].position = data[axis][63:0];
        coef[p][axis].velocity = data[axis][115:92];
        coef[p][axis].half_accel = data[axis][91:76];
        coef[p][axis].sixth_jerk = data[axis][75:64];
      end
      was_valid = link_valid[p];
      link_time[p] = block_time;
      link_level[p] = level;
      link_valid[p] = 1'b1;
      link_next[p] = '0;

      // Append at the tail of the new level
      if (count[level] == 0) begin
        head[level] = 9'(p);
        tail[level] = 9'(p);
        count[level] = 10'd1;
        next_time[level] = block_time + level_step(level);
      end else begin
        link_next[tail[level]] = 9'(p);
        tail[level] = 9'(p);
        count[level]++;
      end

      if (was_valid) begin
        outstanding--;
        written_since_step++;
      end else
        valid_count++;
    endfunction

    function void execute_step();
      bit found;
      bit [15:0] nearest;
      bit [15:0] distance;
      bit [8:0] p;
      bit detached [16];

      if (outstanding != 0) begin
        refused_steps++;
        reply(KIND_STEP, 1'b1);
        return;
      end
      steps++;

      // Pick the nearest next time
      found = 1'b0;
      nearest = '0;
      for (int level = 0; level < 16; level++) begin
        distance = next_time[level] - block_time;
        if (count[level] != 0 && (!found || distance < nearest)) begin
          found = 1'b1;
          nearest = distance;
        end
      end
      block_time = block_time + nearest;

      // Detach the levels that are due
      step_detached = '0;
      written_since_step = 0;
      for (int level = 0; level < 16; level++) begin
        detached[level] = count[level] != 0 && next_time[level] == block_time;
        step_detached[level] = detached[level];
        if (detached[level])
          outstanding += count[level];
      end

      // Walk the active set
      active.delete();
      for (int level = 0; level < 16; level++) begin
        if (detached[level]) begin
          p = head[level];
          for (int k = 0; k < count[level]; k++) begin
            emit(particle_word(TAG_I, p));
            active.push_back(p);
            p = link_next[p];
          end
          count[level] = '0;
        end
      end

      // Walk every valid particle
      for (int q = 0; q < 512; q++)
        if (link_valid[q])
          emit(particle_word(TAG_J, q));

      // Note the cases of this step
      if (!found)
        step_cases |= 1 << CASE_EMPTY_STEP;
      if (step_detached != 0)
        step_cases |= 1 << CASE_STEP_DETACHED;
      if (step_detached != 0 && occupied_levels() != 0)
        step_cases |= 1 << CASE_DETACHED_WITH_OTHERS;
      reply(KIND_STEP, 1'b0);
    endfunction

    function void execute_config(bit [2:0] kind);
      case (kind)
        KIND_STEP:
          execute_step();
        KIND_STATUS:
          reply(KIND_STATUS, 1'b0);
        KIND_CLEAR: begin
          clear_occupied = occupied_levels() != 0;
          clear_links();
          for (int level = 0; level < 16; level++)
            count[level] = '0;
          valid_count = '0;
          outstanding = '0;
          block_time = '0;
          reply(KIND_CLEAR, 1'b0);
        end
        KIND_SET_TIME: begin
          if (valid_count == 0) begin
            block_time = header[47:32];
            reply(KIND_SET_TIME, 1'b0);
          end else begin
            reply(KIND_SET_TIME, 1'b1);
          end
        end
        default:
          reply(kind, 1'b1);
      endcase
    endfunction

    // Take one input beat in arrival order
    function void put_beat(beat_t beat);
      if (beat[127]) begin
        if (in_packet)
          count_framing();
        in_packet = 1'b0;
        header = beat;
        if (beat[126:124] == KIND_PARTICLE) begin
          in_packet = 1'b1;
          data_count = 0;
        end else begin
          execute_config(beat[126:124]);
        end
      end else if (!in_packet) begin
        count_framing();
      end else begin
        data[data_count] = beat;
        data_count++;
        if (data_count == 3) begin
          in_packet = 1'b0;
          execute_particle();
        end
      end
    endfunction

  endclass

endpackage
