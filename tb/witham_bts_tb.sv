// Witham-BTS testbench

module witham_bts_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import bts_model_pkg::*;

  typedef axis_t [2:0] axes_t;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  // Block ports
  logic clk;
  logic rst_n;
  logic in_valid;
  logic [127:0] in_data;
  logic in_ready;
  logic out_valid;
  logic [274:0] out_data;
  logic out_ready;
  logic rbus_in_valid;
  logic [191:0] rbus_in_data;
  logic rbus_out_valid;
  logic [191:0] rbus_out_data;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  witham_bts dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_ready(out_ready),
    .rbus_in_valid(rbus_in_valid),
    .rbus_in_data(rbus_in_data),
    .rbus_out_valid(rbus_out_valid),
    .rbus_out_data(rbus_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  int seed;
  real period_ns;
  longint watchdog_edges;
  bit failed;

  // Edge record
  longint edges = 0;
  bit [3:0] rst_history = 4'b1111;
  realtime edge_time = 0;
  bit edge_rule_on;

  // Models and input queues
  bts_model check;
  bts_model plan;
  bts_model gen;
  beat_t send_q [$];
  beat_t stim [$];
  bit to_stim;
  int order [$];

  // Monitor state
  bit have_sample;
  bit seen_in_ready;
  bit seen_out_valid;
  word_t seen_out_data;
  bit drove_in_valid;
  beat_t drove_in_data;
  bit drove_out_ready;
  bit presenting;
  bit checking;
  bit word_check;
  bit feed_model;
  bit reset_applied;
  int test_quiet;
  int release_count;
  longint release_edge;
  int sweeps_done;
  bit took_since_release;
  bit expect_ready_at_first_low;
  bit clear_window;
  int clear_low_run;
  int clear_low_longest;
  longint first_take_offset;
  bit clear_timing_armed;
  bit clear_timing;
  longint clear_edge;
  int clear_timed_low;

  // Stimulus policy
  int ready_mode;
  int ready_percent;
  int ready_burst_left;
  bit ready_burst_value;
  int force_low_left;
  int hold_at_j;
  int hold_status;
  int hold_length;
  int in_gap_percent;
  bit input_open;
  bit header_noise;
  bit idle_noise;
  int coef_mix;
  int level_spread;

  // Return bus drive and history
  int rbus_mode;
  int rbus_left;
  int rbus_x_left;
  bit rbus_toggle;
  logic rbus_valid_d1;
  logic rbus_valid_d2;
  logic [191:0] rbus_data_d1;
  logic [191:0] rbus_data_d2;
  int rbus_drives;
  int rbus_checked;
  int rbus_words;
  int rbus_back_to_back;
  int rbus_gaps;

  // Statistics
  longint in_edges [$];
  word_t out_log [$];
  int beats_taken;
  int words_checked;
  int i_checked;
  int j_checked;
  int replies_checked;
  int steps_checked;
  int step_i;
  int step_j;
  longint first_j_edge;
  longint last_j_edge;
  int j_figure;
  int wb_figure;
  int wb_figure_particles;
  int wb_worst;
  int ready_high_cycles;
  int ready_cycles;

  // Level mask cases seen in transferred replies
  int mask_cases [MODEL_CASES];
  int mask_random_ready;
  int mask_held;
  int replies_masked;
  bit word_held;

  // Random numbers
  bit [63:0] rng_state;

  function automatic bit [63:0] random64();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % 64'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // Value in [-2^bits, 2^bits)
  function automatic bit [63:0] small_signed(int bits);
    longint magnitude;
    magnitude = longint'(random64() >> (63 - bits));
    return 64'(magnitude - (longint'(1) <<< bits));
  endfunction

  function automatic bit [63:0] extreme(int width);
    bit [63:0] value;
    case (random_below(5))
      0: value = '0;
      1: value = 64'd1;
      2: value = '1;
      3: value = (64'd1 << (width - 1)) - 1;
      default: value = 64'd1 << (width - 1);
    endcase
    return value;
  endfunction

  function automatic void fail(string message);
    if (!failed)
      $display("BENCH FAIL: %s (test %s, edge %0d)", message, test_name, edges);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void progress(string message);
    $display("[edge %0d] %s", edges, message);
  endfunction

  // Record each rising edge
  always @(posedge clk) begin
    edges = edges + 1;
    rst_history = {rst_history[2:0], rst_n};
    edge_time = $realtime;
  end

  // Flag in_ready or out_valid moving between clock edges
  always @(in_ready or out_valid) begin
    if (edge_rule_on && test_mode === 1'b0 && $realtime != edge_time)
      fail($sformatf("in_ready or out_valid changed at %0t, between clock edges", $realtime));
  end

  // Stimulus targets
  function automatic bts_model target();
    return to_stim ? gen : plan;
  endfunction

  function automatic void add_beat(beat_t beat);
    if (to_stim) begin
      stim.push_back(beat);
      gen.put_beat(beat);
    end else begin
      send_q.push_back(beat);
      plan.put_beat(beat);
    end
  endfunction

  function automatic beat_t noise128();
    return header_noise ? {random64(), random64()} : '0;
  endfunction

  function automatic void add_config(bit [2:0] kind, bit [15:0] time_value = '0);
    add_beat(header_beat(kind, time_value, 4'(random64()), 9'(random64()), noise128()));
  endfunction

  function automatic void add_stray(int number);
    beat_t beat;
    for (int k = 0; k < number; k++) begin
      beat = {random64(), random64()};
      beat[127] = 1'b0;
      add_beat(beat);
    end
  endfunction

  // Value whose product with a small power-of-two dt lies next to a rounding tie
  function automatic bit [63:0] near_tie();
    bit [63:0] value;
    value = (64'h4000 >> random_below(3)) + small_signed(3);
    return chance(50) ? value : -value;
  endfunction

  function automatic axis_t random_axis();
    axis_t axis;
    int style;
    style = coef_mix == 0 ? 0 : random_below(11);
    axis.position = random64();
    if (style == 10) begin
      axis.velocity = 24'(near_tie());
      axis.half_accel = chance(50) ? 16'(near_tie()) : 16'(near_tie() >> 1);
      axis.sixth_jerk = 12'(small_signed(3));
    end else if (style < 6) begin
      axis.velocity = 24'(random64());
      axis.half_accel = 16'(random64());
      axis.sixth_jerk = 12'(random64());
    end else if (style < 8) begin
      axis.velocity = 24'(small_signed(12));
      axis.half_accel = 16'(small_signed(8));
      axis.sixth_jerk = 12'(small_signed(5));
    end else begin
      axis.position = extreme(64);
      axis.velocity = 24'(extreme(24));
      axis.half_accel = 16'(extreme(16));
      axis.sixth_jerk = 12'(extreme(12));
    end
    return axis;
  endfunction

  function automatic axes_t random_axes();
    axes_t axes;
    for (int axis = 0; axis < 3; axis++)
      axes[axis] = random_axis();
    return axes;
  endfunction

  // Corrected values near the prediction at the current block time
  function automatic axes_t corrected_axes(int p);
    bts_model m;
    axes_t axes;
    bit [63:0] position [3];
    bit [23:0] velocity [3];
    m = target();
    m.predict(p, position, velocity);
    for (int axis = 0; axis < 3; axis++) begin
      if (coef_mix != 0 && chance(20)) begin
        axes[axis] = random_axis();
      end else begin
        axes[axis].position = position[axis] + small_signed(12);
        axes[axis].velocity = velocity[axis] + 24'(small_signed(10));
        axes[axis].half_accel = 16'(random64());
        axes[axis].sixth_jerk = 12'(random64());
      end
    end
    return axes;
  endfunction

  function automatic void add_particle(int p, int level, axes_t axes);
    add_beat(header_beat(KIND_PARTICLE, 16'(random64()), 4'(level), 9'(p), noise128()));
    for (int axis = 0; axis < 3; axis++)
      add_beat(data_beat(axes[axis], header_noise ? 11'(random64()) : '0));
  endfunction

  function automatic void make_order();
    int other;
    int swap;
    order.delete();
    for (int k = 0; k < 512; k++)
      order.push_back(k);
    for (int k = 511; k > 0; k--) begin
      other = random_below(k + 1);
      swap = order[k];
      order[k] = order[other];
      order[other] = swap;
    end
  endfunction

  // Add new particles on acceptable levels in a range
  function automatic int add_population(int number, int level_low, int level_high);
    bts_model m;
    int added;
    int level;
    m = target();
    added = 0;
    make_order();
    foreach (order[k]) begin
      if (added == number)
        break;
      if (m.link_valid[order[k]])
        continue;
      level = level_low + random_below(level_high - level_low + 1);
      for (int attempt = 0; attempt < 16 && m.accept_check(order[k], 4'(level)) != ACCEPT; attempt++)
        level = level_low + random_below(level_high - level_low + 1);
      if (m.accept_check(order[k], 4'(level)) != ACCEPT)
        continue;
      add_particle(order[k], level, random_axes());
      added++;
    end
    return added;
  endfunction

  function automatic int choose_level(int p, int change_percent);
    bts_model m;
    int level;
    int candidate;
    m = target();
    level = m.link_level[p];
    if (chance(change_percent)) begin
      for (int attempt = 0; attempt < 4; attempt++) begin
        candidate = level + random_below(2 * level_spread + 1) - level_spread;
        if (candidate < 0)
          candidate = 0;
        if (candidate > 15)
          candidate = 15;
        if (m.accept_check(p, 4'(candidate)) == ACCEPT)
          return candidate;
      end
    end
    return level;
  endfunction

  // Write back every particle of the active set that is still outstanding
  function automatic int add_write_backs(int change_percent, int fraction_percent = 100);
    bts_model m;
    int members [$];
    int written;
    m = target();
    members = m.active;
    written = 0;
    foreach (members[k]) begin
      if (!m.is_active(members[k]))
        continue;
      if (!chance(fraction_percent))
        continue;
      add_particle(members[k], choose_level(members[k], change_percent), corrected_axes(members[k]));
      written++;
    end
    return written;
  endfunction

  function automatic int pick_active();
    bts_model m;
    int start;
    m = target();
    start = random_below(512);
    for (int k = 0; k < 512; k++)
      if (m.is_active((start + k) % 512))
        return (start + k) % 512;
    return -1;
  endfunction

  function automatic int pick_inactive_valid();
    bts_model m;
    int start;
    m = target();
    start = random_below(512);
    for (int k = 0; k < 512; k++)
      if (m.link_valid[(start + k) % 512] && !m.is_active((start + k) % 512))
        return (start + k) % 512;
    return -1;
  endfunction

  function automatic int pick_invalid();
    bts_model m;
    int start;
    m = target();
    start = random_below(512);
    for (int k = 0; k < 512; k++)
      if (!m.link_valid[(start + k) % 512])
        return (start + k) % 512;
    return -1;
  endfunction

  function automatic int count_valid(bts_model m);
    int total;
    total = 0;
    for (int p = 0; p < 512; p++)
      total += m.link_valid[p];
    return total;
  endfunction

  // Drop beats that are not yet taken, as a host would after a reset
  function automatic void flush_input();
    send_q.delete();
    presenting = 1'b0;
    resync_plan();
  endfunction

  function automatic void resync_plan();
    plan.copy_from(check);
    plan.expected.delete();
    plan.expected_cases.delete();
    foreach (send_q[k])
      plan.put_beat(send_q[k]);
  endfunction

  // Transfers at the last edge
  function automatic void take_beat();
    if (presenting) begin
      void'(send_q.pop_front());
      presenting = 1'b0;
    end
    in_edges.push_back(edges);
    beats_taken++;
    if (!took_since_release) begin
      took_since_release = 1'b1;
      first_take_offset = edges - release_edge;
    end
    if (feed_model)
      check.put_beat(drove_in_data);
    if (drove_in_data[127] && drove_in_data[126:124] == KIND_CLEAR) begin
      clear_window = 1'b1;
      clear_low_run = 0;
      clear_low_longest = 0;
      if (clear_timing_armed) begin
        clear_timing_armed = 1'b0;
        clear_timing = 1'b1;
        clear_edge = edges;
        clear_timed_low = 0;
      end
    end
  endfunction

  // Check the level mask and the zero bits 63:58 of a status reply
  function automatic void check_reply(word_t expected, word_t seen, string when);
    if (seen[274:273] != TAG_STATUS)
      return;
    if (seen[63:58] != 6'd0)
      fail({$sformatf("%s reply has bits 63:58 = %b, not zero\n  seen     ", when, seen[63:58]), describe(seen)});
    else if (expected[274:273] == TAG_STATUS && seen[79:64] != expected[79:64])
      fail({$sformatf("%s reply has level mask %h, expected %h (levels %h differ)\n  expected ",
                      when, seen[79:64], expected[79:64], seen[79:64] ^ expected[79:64]),
            describe(expected), "\n  seen     ", describe(seen)});
  endfunction

  function automatic void take_word();
    word_t expected;
    int cases;
    longint cycles;
    int value;
    if (!(checking && word_check))
      return;
    out_log.push_back(seen_out_data);
    if (check.expected.size() == 0) begin
      fail({"word transferred with none expected: ", describe(seen_out_data)});
      return;
    end
    expected = check.expected.pop_front();
    cases = check.expected_cases.pop_front();
    check_reply(expected, seen_out_data, "transferred");
    if (expected != seen_out_data) begin
      fail({"transferred word differs\n  expected ", describe(expected), "\n  seen     ", describe(seen_out_data)});
      return;
    end
    words_checked++;
    case (seen_out_data[274:273])
      TAG_I: begin
        i_checked++;
        step_i++;
      end
      TAG_J: begin
        if (step_j == 0)
          first_j_edge = edges;
        last_j_edge = edges;
        j_checked++;
        step_j++;
      end
      default: begin
        replies_checked++;

        // Count the level mask cases of the reply
        replies_masked++;
        for (int number = 0; number < MODEL_CASES; number++)
          if (cases[number])
            mask_cases[number]++;
        if (seen_out_data[79:64] != 0 && ready_mode == READY_RANDOM)
          mask_random_ready++;
        if (seen_out_data[79:64] != 0 && word_held)
          mask_held++;

        if (seen_out_data[18:16] == KIND_STEP && !seen_out_data[19]) begin
          steps_checked++;
          if (step_j > 0) begin
            cycles = last_j_edge - first_j_edge + 1;
            value = int'((cycles * 1000 + step_j - 1) / step_j);
            if (value > j_figure)
              j_figure = value;
          end
          progress($sformatf("checked %0d i-particles and %0d j-particles of step %0d, T=%h",
                             step_i, step_j, steps_checked, seen_out_data[15:0]));
        end
        step_i = 0;
        step_j = 0;
      end
    endcase
  endfunction

  function automatic void account();
    if (!have_sample)
      return;
    if (drove_in_valid && seen_in_ready)
      take_beat();
    if (seen_out_valid && !drove_out_ready)
      word_held = 1'b1;
    if (seen_out_valid && drove_out_ready)
      take_word();
    if (!seen_out_valid || drove_out_ready)
      word_held = 1'b0;
  endfunction

  // Check the return bus against the drive of two cycles before
  function automatic void check_rbus();
    if (rbus_drives < 2)
      return;
    if (!$isunknown(rbus_valid_d2) && $isunknown(rbus_out_valid))
      fail("rbus_out_valid unknown two cycles after rbus_in_valid was known");
    if (rbus_out_valid !== rbus_valid_d2 || rbus_out_data !== rbus_data_d2)
      fail($sformatf("return bus: expected valid %b data %h, seen valid %b data %h",
                     rbus_valid_d2, rbus_data_d2, rbus_out_valid, rbus_out_data));
    rbus_checked++;
  endfunction

  // Sample and check the outputs after the last edge
  function automatic void sample();
    bit cur_in_ready;
    bit cur_out_valid;
    word_t cur_out_data;
    bit guaranteed;
    bit may_act;
    bit taking_hold;
    int limit;

    check_rbus();

    if (test_mode !== 1'b0)
      test_quiet = 2;
    else if (test_quiet > 0)
      test_quiet--;
    edge_rule_on = checking && test_quiet == 0;

    cur_in_ready = in_ready;
    cur_out_valid = out_valid;
    cur_out_data = out_data;

    // Decide what the synchronized reset may have done
    if (test_mode === 1'b1) begin
      guaranteed = !rst_history[0];
      may_act = guaranteed;
      limit = 512;
    end else begin
      guaranteed = !rst_history[1];
      may_act = !rst_history[1] || !rst_history[2];
      limit = 514;
    end
    taking_hold = !rst_history[1] && rst_history[2];

    // Reset from idle must not reach in_ready before the synchronizer
    if (expect_ready_at_first_low && !rst_history[0] && rst_history[1]) begin
      expect_ready_at_first_low = 1'b0;
      if (test_mode === 1'b0 && cur_in_ready !== 1'b1)
        fail("in_ready fell at the first edge that sampled rst_n low");
      if (test_mode === 1'b1 && cur_in_ready !== 1'b0)
        fail("in_ready still high at the first edge that sampled rst_n low in test mode");
    end

    // Time the release from E0
    if (!rst_history[0]) begin
      release_count = -1;
    end else if (!rst_history[1]) begin
      release_count = 0;
      release_edge = edges;
      took_since_release = 1'b0;
    end else if (release_count >= 0) begin
      release_count++;
    end

    if (guaranteed) begin
      if (!reset_applied) begin
        reset_applied = 1'b1;
        if (test_mode === 1'b1)
          check.reset_control();
        else
          check.reset();
        resync_plan();
        checking = 1'b1;
        step_i = 0;
        step_j = 0;
      end
      if (cur_in_ready !== 1'b0 || cur_out_valid !== 1'b0)
        fail($sformatf("in_ready %b, out_valid %b while reset is asserted", cur_in_ready, cur_out_valid));
    end else begin
      reset_applied = 1'b0;
    end

    if (checking && release_count >= 0) begin
      if (release_count < limit) begin
        if (cur_in_ready !== 1'b0 || cur_out_valid !== 1'b0)
          fail($sformatf("in_ready %b, out_valid %b after E%0d, during the clearing sweep",
                         cur_in_ready, cur_out_valid, release_count));
      end else begin
        if (cur_in_ready !== 1'b1)
          fail($sformatf("in_ready did not rise after E%0d", limit));
        release_count = -1;
        sweeps_done++;
        progress($sformatf("clearing sweep done, in_ready rose after E%0d", limit));
      end
    end

    if (checking && !guaranteed && ($isunknown(in_ready) || $isunknown(out_valid)))
      fail("in_ready or out_valid unknown after reset");

    // Check the output word rules
    if (checking && test_quiet == 0 && have_sample) begin
      if (cur_out_valid) begin
        if (word_check && check.expected.size() == 0)
          fail({"out_valid high with no word expected: ", describe(cur_out_data)});
        if (word_check && check.expected.size() != 0)
          check_reply(check.expected[0], cur_out_data, "presented");
        if (word_check && check.expected.size() != 0 && cur_out_data != check.expected[0])
          fail({"presented word differs\n  expected ", describe(check.expected[0]),
                "\n  seen     ", describe(cur_out_data)});
      end else if (cur_out_data != seen_out_data && !taking_hold) begin
        fail({"out_data changed while out_valid low\n  before ", describe(seen_out_data),
              "\n  after  ", describe(cur_out_data)});
      end
      if (seen_out_valid && !drove_out_ready && !may_act && (!cur_out_valid || cur_out_data != seen_out_data))
        fail("word withdrawn or changed while out_ready was low");
    end

    // Require in_ready low through the sweep of a CLEAR before its reply
    if (clear_window) begin
      clear_low_run = cur_in_ready ? 0 : clear_low_run + 1;
      if (clear_low_run > clear_low_longest)
        clear_low_longest = clear_low_run;
      if (guaranteed || test_quiet != 0) begin
        clear_window = 1'b0;
      end else if (cur_out_valid && cur_out_data[274:273] == TAG_STATUS && cur_out_data[18:16] == KIND_CLEAR) begin
        clear_window = 1'b0;
        if (clear_low_longest < 511)
          fail($sformatf("in_ready low for only %0d cycles in a row between a CLEAR and its reply",
                         clear_low_longest));
      end
    end

    // Time in_ready against a CLEAR taken from idle (Witham-BTS interface, The clearing sweep)
    if (clear_timing && edges > clear_edge) begin
      if (guaranteed || test_quiet != 0) begin
        clear_timing = 1'b0;
      end else if (cur_in_ready !== 1'b0) begin
        fail($sformatf("in_ready high after edge h+%0d of a CLEAR taken from idle at edge h", edges - clear_edge));
      end else begin
        clear_timed_low++;
        if (clear_timed_low == 511) begin
          clear_timing = 1'b0;
          progress($sformatf("in_ready low from edge h+1 to h+511 of a CLEAR taken from idle at edge h=%0d", clear_edge));
        end
      end
    end

    seen_in_ready = cur_in_ready;
    seen_out_valid = cur_out_valid;
    seen_out_data = cur_out_data;
    have_sample = 1'b1;
  endfunction

  function automatic bit choose_ready();
    if (force_low_left > 0) begin
      force_low_left--;
      return 1'b0;
    end
    if (hold_at_j >= 0 && step_j >= hold_at_j) begin
      hold_at_j = -1;
      force_low_left = hold_length - 1;
      return 1'b0;
    end
    if (hold_status > 0 && seen_out_valid && seen_out_data[274:273] == TAG_STATUS) begin
      hold_status--;
      force_low_left = hold_length - 1;
      return 1'b0;
    end
    case (ready_mode)
      READY_HIGH:
        return 1'b1;
      READY_LOW:
        return 1'b0;
      default: begin
        if (ready_burst_left > 0) begin
          ready_burst_left--;
          return ready_burst_value;
        end
        if (chance(3)) begin
          ready_burst_left = random_below(40);
          ready_burst_value = chance(30);
          return ready_burst_value;
        end
        if (chance(2))
          ready_percent = 10 + 20 * random_below(5);
        return chance(ready_percent);
      end
    endcase
  endfunction

  function automatic void drive_rbus();
    if (rbus_left == 0) begin
      rbus_mode = random_below(5);
      rbus_left = 10 + random_below(100);
    end
    rbus_left--;
    rbus_toggle = !rbus_toggle;
    case (rbus_mode)
      0: rbus_in_valid = chance(50);
      1: rbus_in_valid = 1'b1;
      2: rbus_in_valid = rbus_toggle;
      3: rbus_in_valid = 1'b0;
      default: rbus_in_valid = chance(10);
    endcase
    rbus_in_data = {random64(), random64(), random64()};
    if (rbus_x_left > 0) begin
      rbus_x_left--;
      rbus_in_valid = 1'bx;
      rbus_in_data = 'x;
    end
    if (rbus_in_valid === 1'b1) begin
      rbus_words++;
      if (rbus_valid_d1 === 1'b1)
        rbus_back_to_back++;
    end else if (rbus_valid_d1 === 1'b1) begin
      rbus_gaps++;
    end
    rbus_valid_d2 = rbus_valid_d1;
    rbus_data_d2 = rbus_data_d1;
    rbus_valid_d1 = rbus_in_valid;
    rbus_data_d1 = rbus_in_data;
    rbus_drives++;
  endfunction

  // Drive the inputs for the next edge
  function automatic void drive();
    if (!presenting) begin
      if (send_q.size() != 0 && input_open && !chance(in_gap_percent)) begin
        presenting = 1'b1;
        in_valid = 1'b1;
        in_data = send_q[0];
      end else begin
        in_valid = 1'b0;
        if (idle_noise)
          in_data = {random64(), random64()};
      end
    end
    out_ready = choose_ready();
    ready_cycles++;
    ready_high_cycles += out_ready;
    drive_rbus();
    scan_in = 8'(random64());
    drove_in_valid = in_valid;
    drove_in_data = in_data;
    drove_out_ready = out_ready;
  endfunction

  // Sample and drive once a cycle, in one place, so that the simulator
  // builds this work once and not at every call of tick
  event cycle_done;
  bit cycle_running;

  always @(negedge clk) begin
    if (cycle_running) begin
      account();
      sample();
      drive();
      if (edges > watchdog_edges)
        fail("watchdog: the run took too many cycles");
      ->cycle_done;
    end
  end

  task automatic tick();
    cycle_running = 1'b1;
    @(cycle_done);
  endtask

  task automatic ticks(int number);
    repeat (number)
      tick();
  endtask

  // Change rst_n away from the clock edges
  task automatic set_reset_later(bit value, real delay);
    fork
      begin
        #(delay);
        rst_n = value;
      end
    join_none
  endtask

  // Hold rst_n low for exactly the given number of sampled edges
  task automatic apply_reset(int low_edges);
    real delay;
    int low;
    delay = period_ns * (0.05 + 0.4 * random_below(1000) / 1000.0);
    if (chance(50))
      delay = delay + period_ns / 2.0;
    set_reset_later(1'b0, delay);
    low = 0;
    while (low < low_edges) begin
      tick();
      if (!rst_history[0])
        low++;
    end
    set_reset_later(1'b1, period_ns * (0.05 + 0.4 * random_below(1000) / 1000.0));
    if (test_mode === 1'b1)
      progress($sformatf("rst_n low for %0d edges in test mode", low_edges));
    else
      progress($sformatf("rst_n low for %0d edges", low_edges));
  endtask

  task automatic wait_sweep();
    int target_count;
    int waited;
    target_count = sweeps_done + 1;
    waited = 0;
    while (sweeps_done < target_count) begin
      tick();
      waited++;
      if (waited > 2000)
        fail("the clearing sweep did not finish");
    end
  endtask

  // Reset, then offer a beat from the first cycle after the release
  task automatic reset_block(int low_edges, bit access);
    apply_reset(low_edges);
    if (access)
      add_config(KIND_STATUS);
    wait_sweep();
    if (access) begin
      wait_idle();
      if (first_take_offset != (test_mode === 1'b1 ? 513 : 515))
        fail($sformatf("first beat after the reset taken at E%0d", first_take_offset));
      progress($sformatf("first beat after the reset taken at E%0d", first_take_offset));
    end
  endtask

  task automatic wait_input(int limit = 100000);
    int waited;
    waited = 0;
    while (send_q.size() != 0 || presenting) begin
      tick();
      waited++;
      if (waited > limit)
        fail($sformatf("time-out with %0d beats not taken", send_q.size()));
    end
  endtask

  task automatic wait_idle(int limit = 100000);
    int waited;
    waited = 0;
    while (send_q.size() != 0 || presenting || check.expected.size() != 0) begin
      tick();
      waited++;
      if (waited > limit) begin
        if (check.expected.size() != 0)
          fail($sformatf("time-out with %0d beats not taken and %0d words missing, next %s",
                         send_q.size(), check.expected.size(), describe(check.expected[0])));
        else
          fail($sformatf("time-out with %0d beats not taken", send_q.size()));
      end
    end
  endtask

  task automatic wait_for_i(int number);
    int waited;
    waited = 0;
    while (step_i < number) begin
      tick();
      waited++;
      if (waited > 20000)
        fail($sformatf("time-out waiting for %0d i-particles", number));
    end
  endtask

  // Reset from idle, with in_ready checked at the first low sample
  task automatic reset_from_idle();
    wait_idle();
    ticks(4);
    if (!seen_in_ready)
      fail("in_ready low while the block is idle");
    expect_ready_at_first_low = 1'b1;
    reset_block(3, 1'b1);
  endtask

  // Send a CLEAR, and a STATUS right behind it, into an empty buffer with no write pending
  task automatic clear_from_idle();
    int gap;
    wait_idle();
    ticks(6);

    // Require in_ready high in idle (Witham-BTS interface, The clearing sweep)
    if (!seen_in_ready)
      fail("in_ready low while the block is idle");

    // Offer the STATUS in the cycle after the CLEAR
    gap = in_gap_percent;
    in_gap_percent = 0;
    clear_timing_armed = 1'b1;
    add_config(KIND_CLEAR);
    add_config(KIND_STATUS);
    wait_input();
    in_gap_percent = gap;
    wait_idle();
    if (clear_timing_armed || clear_timing)
      fail("bench: the CLEAR from idle was not timed");
  endtask

  task automatic wait_for_j(int number);
    int waited;
    waited = 0;
    while (step_j < number) begin
      tick();
      waited++;
      if (waited > 20000)
        fail($sformatf("time-out waiting for %0d j-particles", number));
    end
  endtask

  task automatic start_run();
    repeat (2)
      tick();
    reset_block(3, 1'b1);
    out_log.delete();
  endtask

  function automatic void record_wb(int first, int number, string label);
    longint cycles;
    int value;
    if (number == 0)
      return;
    cycles = in_edges[first + 4 * number - 1] - in_edges[first] + 1;
    value = int'((cycles * 1000 + number - 1) / number);
    progress($sformatf("%s: %0d particles written back in %0d cycles, %0d cycles per kparticle",
                       label, number, cycles, value));
    if (number > wb_figure_particles) begin
      wb_figure_particles = number;
      wb_figure = value;
    end
    if (value > wb_worst)
      wb_worst = value;
  endfunction

  function automatic void compare_logs(word_t reference [$], string label);
    int size;
    size = reference.size() < out_log.size() ? reference.size() : out_log.size();
    for (int k = 0; k < size; k++)
      if (reference[k] != out_log[k]) begin
        fail($sformatf("%s: word %0d differs between the passes\n  first  %s\n  second %s",
                       label, k, describe(reference[k]), describe(out_log[k])));
        return;
      end
    if (reference.size() != out_log.size())
      fail($sformatf("%s: %0d words in the first pass, %0d in the second", label, reference.size(), out_log.size()));
    progress($sformatf("%s: both passes gave the same %0d words", label, size));
  endfunction

  // Require a level mask case that a run is written to reach
  function automatic void require_mask_case(int number);
    if (mask_cases[number] == 0)
      fail({"bench: no reply showed the level mask case ", case_name(number)});
  endfunction

  task automatic finish_run();
    string line;
    add_config(KIND_STATUS);
    wait_idle();
    ready_mode = READY_HIGH;
    ticks(40);
    if (plan.valid_count != check.valid_count || plan.block_time != check.block_time)
      fail("bench: planned and checked model states disagree");
    progress($sformatf("checked %0d words (%0d i-particles, %0d j-particles, %0d replies), %0d beats, %0d return bus cycles",
                       words_checked, i_checked, j_checked, replies_checked, beats_taken, rbus_checked));

    // Report the level mask cases
    line = $sformatf("level mask checked in %0d replies, cases:", replies_masked);
    for (int number = 0; number < MODEL_CASES; number++)
      line = {line, $sformatf(" %s=%0d", case_name(number), mask_cases[number])};
    line = {line, $sformatf(" random_ready=%0d held_by_ready_low=%0d", mask_random_ready, mask_held)};
    progress(line);

    if (words_checked == 0 || rbus_checked == 0 || replies_masked == 0)
      fail("nothing was checked");
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

  // Sustained workload with ready held high
  task automatic test_workload();
    int level;
    int draw;
    int first;
    int written;
    header_noise = 1'b0;
    idle_noise = 1'b0;
    coef_mix = 0;
    ready_mode = READY_HIGH;
    in_gap_percent = 0;
    watchdog_edges = 40000;
    start_run();

    // Load every particle
    make_order();
    first = in_edges.size();
    for (int k = 0; k < 512; k++) begin
      draw = random_below(100);
      level = draw < 3 ? 14 : draw < 23 ? 13 : draw < 63 ? 12 : draw < 88 ? 11 : 10;
      add_particle(order[k], level, random_axes());
    end
    wait_input();
    record_wb(first, 512, "load");

    // Step and write back every active set
    first = -1;
    written = 0;
    for (int s = 0; s < 8; s++) begin
      add_config(KIND_STEP);
      wait_idle();
      if (first >= 0)
        record_wb(first, written, $sformatf("active set %0d", s));
      first = in_edges.size();
      written = add_write_backs(10);
    end
    add_config(KIND_STEP);
    wait_idle();
    record_wb(first, written, "active set 8");

    $display("FIGURE j_cycles_per_kparticle %0d", j_figure);
    $display("FIGURE wb_cycles_per_kparticle %0d", wb_figure);
    progress($sformatf("worst write-back run: %0d cycles per kparticle", wb_worst));
    finish_run();
  endtask

  // Same stimulus with ready high and with random ready
  task automatic test_stalls();
    word_t reference [$];
    int words;
    int level;
    int p;
    longint start_edge;
    longint cycles;
    watchdog_edges = 80000;

    // Build the stimulus
    to_stim = 1'b1;
    gen = new();
    gen.keep_words = 1'b0;
    add_config(KIND_SET_TIME, 16'hFFC0 + 16'(random_below(64)));
    make_order();
    for (int k = 0; k < 400; k++) begin
      level = 9 + random_below(6);
      add_particle(order[k], level, random_axes());
    end
    words = 0;
    for (int s = 0; s < 40 && words < 9500; s++) begin
      add_config(KIND_STEP);
      words += gen.active.size() + count_valid(gen) + 1;
      if (chance(30)) begin
        add_config(KIND_STATUS);
        words++;
      end
      if (chance(20))
        add_stray(1 + random_below(2));
      if (chance(20)) begin
        p = pick_inactive_valid();
        if (p >= 0)
          add_particle(p, random_below(16), random_axes());
      end
      if (chance(20)) begin
        p = pick_invalid();
        if (p >= 0)
          add_particle(p, 9 + random_below(6), random_axes());
      end
      void'(add_write_backs(15));
    end
    add_config(KIND_STATUS);
    to_stim = 1'b0;
    progress($sformatf("stimulus of %0d beats, about %0d output words", stim.size(), words));

    // Run with ready held high
    ready_mode = READY_HIGH;
    in_gap_percent = 0;
    start_run();
    start_edge = edges;
    foreach (stim[k])
      add_beat(stim[k]);
    wait_idle();
    reference = out_log;
    progress($sformatf("ready high: %0d words in %0d cycles", reference.size(), edges - start_edge));

    // Run again with random ready and input gaps
    reset_block(3, 1'b0);
    out_log.delete();
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    in_gap_percent = 15;
    start_edge = edges;
    ready_cycles = 0;
    ready_high_cycles = 0;
    foreach (stim[k])
      add_beat(stim[k]);
    wait_idle();
    cycles = edges - start_edge;
    progress($sformatf("random ready: %0d words in %0d cycles, ready high in %0d%% of them",
                       out_log.size(), cycles, ready_high_cycles * 100 / ready_cycles));
    if (cycles < 20000)
      fail($sformatf("the random-ready pass lasted only %0d cycles", cycles));
    compare_logs(reference, "stalls");
    finish_run();
  endtask

  // Return bus through gaps, bursts and a reset
  task automatic test_rbus();
    watchdog_edges = 20000;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    in_gap_percent = 10;
    start_run();

    void'(add_population(48, 11, 14));
    add_config(KIND_STEP);
    wait_idle();
    void'(add_write_backs(20));
    add_config(KIND_STEP);
    wait_for_j(20);

    // Reset in the middle of the j-stream
    apply_reset(3);
    flush_input();
    wait_sweep();

    void'(add_population(32, 10, 13));
    add_config(KIND_STEP);
    wait_idle();
    void'(add_write_backs(20));
    add_config(KIND_STEP);
    wait_idle();
    ticks(300);
    progress($sformatf("return bus: %0d words, %0d back to back, %0d gaps", rbus_words, rbus_back_to_back, rbus_gaps));
    if (rbus_back_to_back == 0 || rbus_gaps == 0)
      fail("return bus run had no back-to-back words or no gaps");
    finish_run();
  endtask

  // Resets at the minimum length, in mid-traffic and in mid-packet
  task automatic test_reset();
    beat_t packet [$];
    int p;
    watchdog_edges = 40000;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    in_gap_percent = 10;
    start_run();

    // Reset during the i-stream with a word held
    void'(add_population(40, 12, 14));
    add_config(KIND_STEP);
    wait_idle();
    void'(add_write_backs(0));
    add_config(KIND_STEP);
    wait_for_i(2);
    ready_mode = READY_LOW;
    ticks(2 + random_below(4));
    if (!seen_out_valid)
      fail("no word held before the reset");
    apply_reset(3);
    flush_input();
    ready_mode = READY_RANDOM;
    add_config(KIND_STATUS);
    wait_sweep();
    wait_idle();
    if (first_take_offset != 515)
      fail($sformatf("first beat after the reset taken at E%0d", first_take_offset));

    // Reset during the j-stream, then a particle in the first cycle
    void'(add_population(40, 12, 14));
    add_config(KIND_STEP);
    wait_for_j(20);
    apply_reset(3);
    flush_input();
    void'(add_population(1, 13, 13));
    add_config(KIND_STEP);
    wait_sweep();
    wait_idle();
    if (first_take_offset != 515)
      fail($sformatf("first beat after the reset taken at E%0d", first_take_offset));

    // Reset in mid-packet at every beat position
    for (int position = 1; position <= 4; position++) begin
      void'(add_population(8, 13, 13));
      add_config(KIND_STEP);
      wait_idle();
      p = pick_active();
      if (p < 0)
        p = pick_invalid();
      in_gap_percent = 0;
      packet.delete();
      to_stim = 1'b1;
      stim.delete();
      gen.copy_from(plan);
      add_particle(p, 13, random_axes());
      to_stim = 1'b0;
      packet = stim;
      for (int k = 0; k < position; k++)
        add_beat(packet[k]);
      wait_input();
      ticks(random_below(3));
      apply_reset(3);
      for (int k = position; k < 4; k++)
        add_beat(packet[k]);
      add_config(KIND_STATUS);
      wait_sweep();
      wait_idle();
      progress($sformatf("reset after beat %0d of a particle packet, %0d beats sent after it", position, 4 - position));
      in_gap_percent = 10;
      void'(add_population(12, 11, 13));
      add_config(KIND_STEP);
      wait_idle();
      void'(add_write_backs(20));
      add_config(KIND_STEP);
      wait_idle();
    end

    // Reset from idle
    reset_from_idle();

    // Reset during the clearing sweep
    apply_reset(3);
    ticks(5 + random_below(400));
    reset_block(3, 1'b1);

    // Reset with a status reply held
    ready_mode = READY_LOW;
    add_config(KIND_STATUS);
    while (!seen_out_valid)
      tick();
    ticks(3);
    apply_reset(3);
    ready_mode = READY_RANDOM;
    flush_input();
    wait_sweep();

    // Reset during a CLEAR
    void'(add_population(20, 10, 14));
    add_config(KIND_CLEAR);
    wait_input();
    ticks(50 + random_below(300));
    apply_reset(3);
    flush_input();
    wait_sweep();

    // Longer reset while write-backs stream in
    in_gap_percent = 0;
    void'(add_population(64, 10, 14));
    ticks(60 + random_below(100));
    apply_reset(9);
    wait_sweep();
    in_gap_percent = 10;
    add_config(KIND_STATUS);
    wait_idle();
    void'(add_population(16, 12, 14));
    add_config(KIND_STEP);
    wait_idle();
    require_mask_case(CASE_RESET_OCCUPIED);
    finish_run();
  endtask

  // Refusals, framing errors and every configuration packet in every state
  task automatic test_errors();
    int p;
    int level;
    watchdog_edges = 40000;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    in_gap_percent = 10;
    start_run();

    // Empty state
    add_config(KIND_STATUS);
    add_config(KIND_STEP);
    add_config(KIND_SET_TIME, 16'h1234);
    add_config(KIND_STATUS);
    add_config(KIND_SET_TIME, 16'hFFF8);
    add_config(KIND_CLEAR);
    add_config(KIND_STATUS);
    add_config(KIND_SET_TIME, 16'hFFFA);
    for (int kind = 5; kind < 8; kind++)
      add_config(3'(kind));
    add_stray(1);
    add_config(KIND_STATUS);
    add_config(KIND_STATUS);
    wait_idle();
    progress("empty state checked");

    // Loaded state
    void'(add_population(24, 13, 14));
    add_config(KIND_SET_TIME, 16'h0100);
    add_config(KIND_STATUS);
    add_config(KIND_STEP);
    wait_idle();
    progress("loaded state checked");

    // Outstanding state
    add_config(KIND_STEP);
    add_config(KIND_SET_TIME, 16'h0200);
    p = pick_inactive_valid();
    if (p < 0 || plan.accept_check(p, plan.link_level[p]) != REFUSE_INDEX)
      fail("bench: no particle to refuse by index");
    add_particle(p, plan.link_level[p], random_axes());
    p = pick_active();
    level = -1;
    for (int candidate = 0; candidate < 16; candidate++)
      if (plan.accept_check(p, 4'(candidate)) == REFUSE_LEVEL)
        level = candidate;
    if (level < 0)
      fail("bench: no level to refuse an active particle");
    add_particle(p, level, random_axes());
    add_config(KIND_STATUS);
    wait_idle();
    progress("refused write-backs checked");

    // Header where a data beat is expected
    for (int beats = 0; beats < 3; beats++) begin
      p = pick_active();
      add_beat(header_beat(KIND_PARTICLE, '0, 4'(plan.link_level[p]), 9'(p), noise128()));
      add_stray(beats);
      add_config(beats == 2 ? KIND_STEP : KIND_STATUS);
    end
    p = pick_active();
    add_beat(header_beat(KIND_PARTICLE, '0, 4'(plan.link_level[p]), 9'(p), noise128()));
    add_stray(2);
    add_particle(p, plan.link_level[p], random_axes());
    add_config(KIND_STEP);
    wait_idle();
    void'(add_write_backs(30));
    add_config(KIND_STATUS);
    add_config(KIND_STEP);
    wait_idle();
    progress("framing errors checked");

    // CLEAR with write-backs outstanding
    void'(add_write_backs(20, 50));
    add_config(KIND_STEP);
    add_config(KIND_CLEAR);
    add_config(KIND_STATUS);
    add_config(KIND_SET_TIME, 16'h7FF0);
    void'(add_population(16, 12, 15));
    add_config(KIND_SET_TIME, 16'h0000);
    add_config(KIND_STEP);
    wait_idle();

    // CLEAR with nothing outstanding
    void'(add_write_backs(20));
    add_config(KIND_CLEAR);
    add_config(KIND_STATUS);
    wait_idle();
    progress("CLEAR checked");

    // Saturate both error counts
    void'(add_population(2, 10, 10));
    void'(add_population(2, 15, 15));
    add_config(KIND_STEP);
    add_stray(300);
    p = pick_inactive_valid();
    for (int k = 0; k < 260; k++)
      add_particle(p, random_below(16), random_axes());
    add_config(KIND_STATUS);
    add_config(KIND_STATUS);
    wait_idle();
    progress("saturated counts checked");

    // Data beats after configuration packets
    add_config(KIND_STATUS);
    add_stray(2);
    add_config(3'd6);
    add_stray(1);
    add_config(KIND_STEP);
    wait_idle();
    clear_from_idle();

    // Require every level mask case but a reset of occupied levels
    for (int number = 0; number < MODEL_CASES; number++)
      if (number != CASE_RESET_OCCUPIED)
        require_mask_case(number);
    if (mask_random_ready == 0 || mask_held == 0)
      fail("bench: no level mask was checked under random ready or held by ready low");
    finish_run();
  endtask

  // Test mode with its reset bypass and idle memories
  task automatic test_testmode();
    watchdog_edges = 40000;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    in_gap_percent = 10;
    start_run();

    // Build a known memory state
    add_config(KIND_SET_TIME, 16'h0001);
    void'(add_population(96, 8, 14));
    for (int s = 0; s < 3; s++) begin
      add_config(KIND_STEP);
      wait_idle();
      void'(add_write_backs(20));
    end
    add_config(KIND_STEP);
    wait_idle();

    // Hold a reply, then enter test mode
    ready_mode = READY_LOW;
    add_config(KIND_STATUS);
    while (!seen_out_valid)
      tick();
    test_mode = 1'b1;
    feed_model = 1'b0;
    word_check = 1'b0;
    ticks(3);
    if (!seen_out_valid)
      fail("test mode dropped a held word without a reset");

    // Reset without the synchronizer delay
    apply_reset(3);
    ready_mode = READY_RANDOM;
    add_config(KIND_STATUS);
    wait_sweep();
    wait_input();
    if (first_take_offset != 513)
      fail($sformatf("first beat after the test-mode reset taken at E%0d", first_take_offset));
    progress($sformatf("first beat after the test-mode reset taken at E%0d", first_take_offset));

    // Write back, step and clear with the memories idle
    for (int k = 0; k < 40; k++)
      add_particle(random_below(512), random_below(16), random_axes());
    add_config(KIND_STEP);
    add_config(KIND_CLEAR);
    for (int k = 0; k < 20; k++)
      add_particle(random_below(512), random_below(16), random_axes());
    add_config(KIND_STEP);
    ticks(1500);

    // Leave test mode through a bypassed reset
    apply_reset(3);
    flush_input();
    wait_sweep();
    test_mode = 1'b0;
    ticks(3);
    feed_model = 1'b1;
    word_check = 1'b1;

    // Walk the memories as they were before test mode
    progress($sformatf("walking %0d particles kept through test mode", count_valid(check)));
    add_config(KIND_STEP);
    wait_idle();

    reset_from_idle();
    void'(add_population(16, 12, 14));
    add_config(KIND_STEP);
    wait_idle();
    finish_run();
  endtask

  // List order, long lists and repeated write-backs
  task automatic test_lists();
    int r;
    int p;
    int q;
    int s;
    int t;
    watchdog_edges = 80000;
    ready_mode = READY_HIGH;
    in_gap_percent = 0;
    start_run();

    // Every particle on level 0, then on level 15
    void'(add_population(512, 0, 0));
    add_config(KIND_STEP);
    wait_idle();
    make_order();
    foreach (order[k])
      add_particle(order[k], 15, corrected_axes(order[k]));
    add_config(KIND_STEP);
    wait_idle();
    make_order();
    foreach (order[k])
      add_particle(order[k], 0, corrected_axes(order[k]));
    add_config(KIND_STEP);
    wait_idle();
    progress("512 particles walked on level 0 and on level 15");
    add_config(KIND_CLEAR);
    wait_idle();

    // Walk each level alone, from level 0 to level 15
    void'(add_population(3, 0, 0));
    for (int level = 0; level < 16; level++) begin
      add_config(KIND_STEP);
      if (level < 15)
        foreach (plan.active[k])
          add_particle(plan.active[k], level + 1, corrected_axes(plan.active[k]));
    end
    wait_idle();
    progress("each level walked alone");
    add_config(KIND_CLEAR);
    wait_idle();

    // Repeated write-backs on one level
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    void'(add_population(12, 12, 12));
    add_config(KIND_STEP);
    wait_idle();
    r = plan.active[0];
    p = plan.active[1];
    q = plan.active[2];
    s = plan.active[3];
    t = plan.active[4];
    add_particle(r, 12, corrected_axes(r));
    add_particle(p, 12, corrected_axes(p));
    add_particle(r, 12, corrected_axes(r));
    add_particle(q, 12, corrected_axes(q));
    add_particle(q, 11, corrected_axes(q));
    add_particle(s, 13, corrected_axes(s));
    add_particle(s, 13, corrected_axes(s));
    add_particle(t, 12, corrected_axes(t));
    add_particle(q, 12, corrected_axes(q));
    add_particle(t, 12, corrected_axes(t));
    add_config(KIND_STATUS);
    void'(add_write_backs(0));
    add_config(KIND_STEP);
    wait_idle();
    progress("repeated write-backs checked");

    // Old tail written back while its link is written
    void'(add_write_backs(0));
    add_config(KIND_STEP);
    wait_idle();
    q = plan.active[0];
    add_particle(q, 13, corrected_axes(q));
    for (int k = 1; k < plan.active.size(); k++) begin
      add_particle(plan.active[k], 13, corrected_axes(plan.active[k]));
      add_particle(plan.active[k - 1], 13, corrected_axes(plan.active[k - 1]));
    end
    add_config(KIND_STEP);
    wait_idle();

    // CLEAR with write-backs missing, then reload and step
    void'(add_write_backs(0, 50));
    add_config(KIND_STEP);
    add_config(KIND_CLEAR);
    void'(add_population(16, 11, 13));
    add_config(KIND_STEP);
    wait_idle();
    void'(add_write_backs(20));
    add_config(KIND_STEP);
    wait_idle();

    // Each level alone: detached, walked, emptied and filled again
    for (int level = 0; level < 16; level++) begin
      add_config(KIND_CLEAR);
      void'(add_population(3, level, level));
      add_config(KIND_STEP);
      void'(add_write_backs(0));
      add_config(KIND_STEP);
      wait_idle();
    end
    progress("every level detached and refilled on its own");
    clear_from_idle();
    finish_run();
  endtask

  // Write-backs and steps that meet in the pipeline
  task automatic test_hazards();
    word_t reference [$];
    int p;
    int valid;
    watchdog_edges = 40000;

    // Write-back behind a held status reply
    to_stim = 1'b1;
    gen = new();
    gen.keep_words = 1'b0;
    stim.delete();
    void'(add_population(16, 13, 13));
    add_config(KIND_STEP);
    add_config(KIND_STATUS);
    p = pick_active();
    add_particle(p, 13, corrected_axes(p));
    add_config(KIND_STATUS);
    p = pick_active();
    add_particle(p, 13, corrected_axes(p));
    void'(add_write_backs(0));
    add_config(KIND_STEP);
    add_config(KIND_STATUS);
    to_stim = 1'b0;
    ready_mode = READY_HIGH;
    in_gap_percent = 0;
    start_run();
    foreach (stim[k])
      add_beat(stim[k]);
    wait_idle();
    reference = out_log;
    reset_block(3, 1'b0);
    out_log.delete();
    hold_status = 100;
    hold_length = 60;
    foreach (stim[k])
      add_beat(stim[k]);
    wait_idle();
    hold_status = 0;
    compare_logs(reference, "write-back behind a held reply");

    // Write-backs right behind a STEP, ready low at the end of the j-stream
    void'(add_population(40, 11, 14));
    add_config(KIND_STEP);
    wait_idle();
    for (int variant = 0; variant < 4; variant++) begin
      void'(add_write_backs(20));
      add_config(KIND_STEP);
      valid = count_valid(plan);
      void'(add_write_backs(20));
      hold_length = 30 + random_below(40);
      if (variant < 3) begin
        hold_at_j = valid - 1 - 2 * variant;
      end else begin
        hold_at_j = -1;
        hold_status = 1;
      end
      wait_idle();
      hold_at_j = -1;
      hold_status = 0;
      progress($sformatf("write-backs behind a STEP, ready low from j-particle %0d", valid - 1 - 2 * variant));
    end
    add_config(KIND_STEP);
    wait_idle();

    // New particle right behind a STEP while the walk stalls
    ready_mode = READY_RANDOM;
    ready_percent = 20;
    void'(add_write_backs(20));
    add_config(KIND_STEP);
    p = pick_invalid();
    add_particle(p, 14, random_axes());
    void'(add_write_backs(20));
    add_config(KIND_STEP);
    wait_idle();

    // CLEAR right behind write-backs, a write-back right behind CLEAR
    ready_mode = READY_HIGH;
    void'(add_write_backs(20, 50));
    add_config(KIND_CLEAR);
    void'(add_population(4, 14, 14));
    add_config(KIND_STATUS);
    add_config(KIND_STEP);
    p = pick_active();
    add_particle(p, 14, corrected_axes(p));
    add_config(KIND_STATUS);
    void'(add_write_backs(0));
    add_config(KIND_STEP);
    wait_idle();
    finish_run();
  endtask

  // Random packet mix with random ready
  task automatic test_random();
    int draw;
    int p;
    int resets;
    watchdog_edges = 60000;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    in_gap_percent = 20;
    level_spread = 6;
    start_run();
    resets = 0;
    void'(add_population(150, 8, 15));

    for (int operation = 0; operation < 160; operation++) begin
      draw = random_below(100);
      if (draw < 20) begin
        if (count_valid(plan) < 350)
          void'(add_population(1 + random_below(24), random_below(16), 15));
      end else if (draw < 40) begin
        void'(add_write_backs(30, 30 + random_below(71)));
      end else if (draw < 52) begin
        add_config(KIND_STEP);
      end else if (draw < 57) begin
        add_config(KIND_STATUS);
      end else if (draw < 60) begin
        add_config(KIND_SET_TIME, 16'(random64()));
      end else if (draw < 62) begin
        if (chance(40))
          add_config(KIND_CLEAR);
        else
          add_config(KIND_STATUS);
      end else if (draw < 65) begin
        add_config(3'(5 + random_below(3)));
      end else if (draw < 69) begin
        add_stray(1 + random_below(3));
      end else if (draw < 73) begin
        p = random_below(512);
        add_beat(header_beat(KIND_PARTICLE, '0, 4'(random64()), 9'(p), noise128()));
        add_stray(random_below(3));
      end else if (draw < 78) begin
        p = random_below(512);
        add_particle(p, random_below(16), random_axes());
      end else if (draw < 80) begin
        if (resets < 2) begin
          resets++;
          ticks(random_below(300));
          apply_reset(3 + random_below(4));
          if (chance(50))
            flush_input();
          wait_sweep();
        end
      end else if (draw < 88) begin
        wait_idle();
        if (chance(30))
          in_gap_percent = random_below(50);
      end else begin
        ticks(random_below(30));
      end
    end
    wait_idle();
    add_config(KIND_STEP);
    wait_idle();
    finish_run();
  endtask

  // Predictor arithmetic over many time differences
  task automatic test_arith();
    int members [$];
    int old_levels [$];
    int level;
    watchdog_edges = 60000;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    in_gap_percent = 5;
    start_run();

    // Fill three levels at odd times, with a group on level 15 as the clock
    add_config(KIND_SET_TIME, 16'(random64()));
    void'(add_population(10, 15, 15));
    for (int s = 0; s < 50; s++) begin
      add_config(KIND_STEP);
      wait_idle();
      if (s == 1 || s == 3 || s == 5)
        void'(add_population(10, 14 - s, 14 - s));

      // Move each due group to the coarsest empty level once the levels are filled
      members = plan.active;
      old_levels.delete();
      foreach (members[k])
        old_levels.push_back(plan.link_level[members[k]]);
      level = 15;
      foreach (members[k]) begin
        if (k == 0 || old_levels[k] != old_levels[k - 1]) begin
          level = old_levels[k];
          if (s >= 5)
            for (int candidate = 15; candidate >= 0; candidate--)
              if (plan.count[candidate] == 0)
                level = candidate;
        end
        add_particle(members[k], level, corrected_axes(members[k]));
      end
    end
    add_config(KIND_STEP);
    wait_idle();

    progress($sformatf("dt bits seen high %h, low %h, %0d products rounded from exactly one half",
                       dt_ones_seen, dt_zeros_seen, round_half_count));
    if (dt_ones_seen != 16'hFFFF || dt_zeros_seen != 16'hFFFF || round_half_count == 0)
      fail("the arithmetic run did not reach every dt bit and the rounding tie");
    finish_run();
  endtask

  initial begin
    // Settings
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    period_ns = 8.51;
    void'($value$plusargs("period_ns=%f", period_ns));
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (rng_state == 0)
      rng_state = 64'd1;
    watchdog_edges = 100000;
    failed = 1'b0;

    // Models and monitor
    check = new();
    plan = new();
    plan.keep_words = 1'b0;
    gen = new();
    to_stim = 1'b0;
    send_q.delete();
    edges = 0;
    rst_history = 4'b1111;
    edge_rule_on = 1'b0;
    have_sample = 1'b0;
    seen_in_ready = 1'b0;
    seen_out_valid = 1'b0;
    seen_out_data = '0;
    presenting = 1'b0;
    checking = 1'b0;
    word_check = 1'b1;
    feed_model = 1'b1;
    reset_applied = 1'b0;
    test_quiet = 0;
    release_count = -1;
    release_edge = 0;
    sweeps_done = 0;
    took_since_release = 1'b1;
    first_take_offset = 0;
    expect_ready_at_first_low = 1'b0;
    clear_window = 1'b0;
    clear_low_run = 0;
    clear_low_longest = 0;
    clear_timing_armed = 1'b0;
    clear_timing = 1'b0;
    clear_edge = 0;
    clear_timed_low = 0;

    // Stimulus policy
    ready_mode = READY_HIGH;
    ready_percent = 50;
    ready_burst_left = 0;
    ready_burst_value = 1'b1;
    force_low_left = 0;
    hold_at_j = -1;
    hold_status = 0;
    hold_length = 0;
    in_gap_percent = 0;
    input_open = 1'b1;
    header_noise = 1'b1;
    idle_noise = 1'b1;
    coef_mix = 1;
    level_spread = 2;

    // Statistics
    beats_taken = 0;
    words_checked = 0;
    i_checked = 0;
    j_checked = 0;
    replies_checked = 0;
    steps_checked = 0;
    step_i = 0;
    step_j = 0;
    first_j_edge = 0;
    last_j_edge = 0;
    j_figure = 0;
    wb_figure = 0;
    wb_figure_particles = 0;
    wb_worst = 0;
    ready_cycles = 0;
    ready_high_cycles = 0;
    for (int number = 0; number < MODEL_CASES; number++)
      mask_cases[number] = 0;
    mask_random_ready = 0;
    mask_held = 0;
    replies_masked = 0;
    word_held = 1'b0;

    // Inputs at time zero
    rbus_mode = 0;
    rbus_left = 0;
    rbus_toggle = 1'b0;
    rbus_x_left = test_name == "rbus" ? 3 : 0;
    rbus_valid_d1 = 1'b0;
    rbus_data_d1 = '0;
    rbus_drives = 0;
    rbus_checked = 0;
    rbus_words = 0;
    rbus_back_to_back = 0;
    rbus_gaps = 0;
    rst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b1;
    scan_in = '0;
    drive_rbus();
    drove_in_valid = 1'b0;
    drove_in_data = '0;
    drove_out_ready = 1'b1;

    // Clock
    clk = 1'b0;
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
    join_none
    #(period_ns / 4.0);

    progress($sformatf("test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns));
    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "rbus": test_rbus();
      "reset": test_reset();
      "errors": test_errors();
      "testmode": test_testmode();
      "lists": test_lists();
      "hazards": test_hazards();
      "random": test_random();
      "arith": test_arith();
      default: fail({"unknown test ", test_name});
    endcase
  end

endmodule
