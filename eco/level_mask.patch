Release 1.1: occupied-level mask in bits 79:64 of the status reply.
Applied with patch -p1 by eco/eco.mk to a copy of release 1.0 under build/eco/source.

--- a/design.json
+++ b/design.json
@@ -1,22 +1,22 @@
 {
   "top": "witham_bts",
   "files": [
-    "rtl/clock_gate.sv",
-    "rtl/reset_sync.sv",
-    "rtl/capture_register.sv",
-    "rtl/sram_sp_512x64.sv",
-    "rtl/sram_tp_512x32.sv",
-    "rtl/input_buffer.sv",
-    "rtl/packet_decoder.sv",
-    "rtl/bin_table.sv",
-    "rtl/scheduler.sv",
-    "rtl/list_walker.sv",
-    "rtl/predictor_lane.sv",
-    "rtl/lane_array.sv",
-    "rtl/position_adder.sv",
-    "rtl/output_register.sv",
-    "rtl/return_bus.sv",
-    "rtl/witham_bts.sv"
+    "build/eco/source/rtl/clock_gate.sv",
+    "build/eco/source/rtl/reset_sync.sv",
+    "build/eco/source/rtl/capture_register.sv",
+    "build/eco/source/rtl/sram_sp_512x64.sv",
+    "build/eco/source/rtl/sram_tp_512x32.sv",
+    "build/eco/source/rtl/input_buffer.sv",
+    "build/eco/source/rtl/packet_decoder.sv",
+    "build/eco/source/rtl/bin_table.sv",
+    "build/eco/source/rtl/scheduler.sv",
+    "build/eco/source/rtl/list_walker.sv",
+    "build/eco/source/rtl/predictor_lane.sv",
+    "build/eco/source/rtl/lane_array.sv",
+    "build/eco/source/rtl/position_adder.sv",
+    "build/eco/source/rtl/output_register.sv",
+    "build/eco/source/rtl/return_bus.sv",
+    "build/eco/source/rtl/witham_bts.sv"
   ],
   "inc": [],
   "clocks": [
@@ -34,8 +34,8 @@
   "bench": {
     "top": "witham_bts_tb",
     "files": [
-      "tb/bts_model.sv",
-      "tb/witham_bts_tb.sv"
+      "build/eco/source/tb/bts_model.sv",
+      "build/eco/source/tb/witham_bts_tb.sv"
     ],
     "inc": [],
     "data": [],
@@ -56,7 +56,7 @@
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "tb/bts_model.sv",
+  "model": "build/eco/source/tb/bts_model.sv",
   "macros": [
     "RM_IHPSG13_1P_512x64_c2_bm_bist",
     "RM_IHPSG13_2P_512x32_c2_bm_bist"
--- a/rtl/bin_table.sv
+++ b/rtl/bin_table.sv
@@ -29,7 +29,10 @@
   // Emptying
   input  logic        clear_all,
   input  logic        release_detached,
-  input  logic [15:0] detach_mask
+  input  logic [15:0] detach_mask,
+
+  // Occupancy
+  output logic [15:0] level_occupied
 );
 
   logic [8:0]  head [16];
@@ -45,6 +48,7 @@
     assign selected = append & (append_level == 4'(level));
     assign empty = count[level] == 10'd0;
     assign emptied = clear_all | (release_detached & detach_mask[level]);
+    assign level_occupied[level] = ~empty;
 
     // Count the list
     always_ff @(posedge clk or negedge rst_n) begin
--- a/rtl/packet_decoder.sv
+++ b/rtl/packet_decoder.sv
@@ -38,6 +38,7 @@
   output logic [15:0]  append_time,
   output logic         clear_levels,
   output logic         release_detached,
+  input  logic [15:0]  level_occupied,
 
   // Scheduler
   output logic         scan_start,
@@ -45,6 +46,7 @@
   input  logic         scan_found,
   input  logic [15:0]  scan_time,
   input  logic [9:0]   scan_count,
+  input  logic [15:0]  detach_mask,
 
   // Walker and output
   output logic         walk_request,
@@ -55,7 +57,7 @@
 
   // Status
   output logic [15:0]  block_time,
-  output logic [57:0]  reply_word
+  output logic [79:0]  reply_word
 );
 
   typedef enum logic [2:0] {
@@ -411,8 +413,16 @@
     end
   end
 
+  // Mask the levels that the answered step detached, whose counts the bin
+  // table clears only once the reply has been transferred
+  logic [15:0] level_mask;
+
+  assign level_mask = level_occupied & ~(detach_mask & {16{step_walk}});
+
   // Assemble the status reply
   assign reply_word = {
+    level_mask,
+    6'd0,
     framing_count != 8'd0,
     refused_count != 8'd0,
     framing_count,
--- a/rtl/output_register.sv
+++ b/rtl/output_register.sv
@@ -12,7 +12,7 @@
   input  logic [8:0]   result_index,
   input  logic [2:0][63:0] result_position,
   input  logic [2:0][23:0] result_velocity,
-  input  logic [57:0]  reply_word,
+  input  logic [79:0]  reply_word,
 
   // Particle output port
   output logic         out_valid,
@@ -48,7 +48,7 @@
 
   always_comb begin
     if (reply) begin
-      word = {2'd2, 9'd0, 206'd0, reply_word};
+      word = {2'd2, 9'd0, 184'd0, reply_word};
     end else begin
       word = {result_tag, result_index, result_velocity[2], result_velocity[1], result_velocity[0],
               result_position[2], result_position[1], result_position[0]};
--- a/rtl/witham_bts.sv
+++ b/rtl/witham_bts.sv
@@ -108,7 +108,9 @@
   logic        walk_phase;
   logic        walker_busy;
   logic [15:0] block_time;
-  logic [57:0] reply_word;
+  logic [79:0] reply_word;
+  logic [15:0] level_occupied;
+  logic [15:0] detach_mask;
 
   packet_decoder u_packet_decoder (
     .clk                 (clk),
@@ -138,11 +140,13 @@
     .append_time         (append_time),
     .clear_levels        (clear_levels),
     .release_detached    (release_detached),
+    .level_occupied      (level_occupied),
     .scan_start          (scan_start),
     .scan_done           (scan_done),
     .scan_found          (scan_found),
     .scan_time           (scan_time),
     .scan_count          (scan_count),
+    .detach_mask         (detach_mask),
     .walk_request        (walk_request),
     .walk_reply_only     (walk_reply_only),
     .walk_phase          (walk_phase),
@@ -159,7 +163,6 @@
   logic [3:0]  walk_level;
   logic [8:0]  walk_head;
   logic [9:0]  walk_count;
-  logic [15:0] detach_mask;
 
   bin_table u_bin_table (
     .clk              (clk),
@@ -180,7 +183,8 @@
     .append_time      (append_time),
     .clear_all        (clear_levels),
     .release_detached (release_detached),
-    .detach_mask      (detach_mask)
+    .detach_mask      (detach_mask),
+    .level_occupied   (level_occupied)
   );
 
   // Pick the next block time
--- a/tb/bts_model.sv
+++ b/tb/bts_model.sv
@@ -29,6 +29,41 @@
   localparam int REFUSE_INDEX = 1;
   localparam int REFUSE_LEVEL = 2;
 
+  // Status replies that show a case of the level mask
+  localparam int CASE_AFTER_RESET = 0;
+  localparam int CASE_RESET_OCCUPIED = 1;
+  localparam int CASE_STEP_DETACHED = 2;
+  localparam int CASE_DETACHED_WITH_OTHERS = 3;
+  localparam int CASE_WRITE_BACKS = 4;
+  localparam int CASE_REFILLED = 5;
+  localparam int CASE_CLEAR = 6;
+  localparam int CASE_CLEAR_OCCUPIED = 7;
+  localparam int CASE_REFUSED_PARTICLE = 8;
+  localparam int CASE_REFUSED_STEP = 9;
+  localparam int CASE_EMPTY_STEP = 10;
+  localparam int CASE_SET_TIME = 11;
+  localparam int CASE_RESERVED = 12;
+  localparam int MODEL_CASES = 13;
+
+  function automatic string case_name(int number);
+    case (number)
+      CASE_AFTER_RESET: return "after_reset";
+      CASE_RESET_OCCUPIED: return "after_reset_of_occupied_levels";
+      CASE_STEP_DETACHED: return "step_detached";
+      CASE_DETACHED_WITH_OTHERS: return "step_detached_with_others_occupied";
+      CASE_WRITE_BACKS: return "during_write_backs";
+      CASE_REFILLED: return "detached_level_refilled";
+      CASE_CLEAR: return "after_clear";
+      CASE_CLEAR_OCCUPIED: return "after_clear_of_occupied_levels";
+      CASE_REFUSED_PARTICLE: return "after_refused_particle";
+      CASE_REFUSED_STEP: return "refused_step";
+      CASE_EMPTY_STEP: return "step_all_empty";
+      CASE_SET_TIME: return "set_time";
+      CASE_RESERVED: return "reserved_kind";
+      default: return $sformatf("case_%0d", number);
+    endcase
+  endfunction
+
   function automatic bit [15:0] level_step(bit [3:0] level);
     return 16'(17'd1 << (15 - level));
   endfunction
@@ -135,10 +170,12 @@
                          word[274:273] == TAG_I ? "i" : "j", word[272:264], word[63:0],
                          word[127:64], word[191:128], word[215:192], word[239:216], word[263:240]);
       TAG_STATUS:
-        text = $sformatf({"status kind=%0d refused=%0d T=%h valid=%0d outstanding=%0d ",
-                          "refused_count=%0d framing_count=%0d wb_flag=%0d framing_flag=%0d rest=%0d"},
-                         word[18:16], word[19], word[15:0], word[29:20], word[39:30], word[47:40],
-                         word[55:48], word[56], word[57], (word[272:58] != 0));
+        // Format in parts, as a concatenated format string prints as a number here
+        text = {$sformatf("status kind=%0d refused=%0d T=%h valid=%0d outstanding=%0d ",
+                          word[18:16], word[19], word[15:0], word[29:20], word[39:30]),
+                $sformatf("refused_count=%0d framing_count=%0d wb_flag=%0d framing_flag=%0d ",
+                          word[47:40], word[55:48], word[56], word[57]),
+                $sformatf("level_mask=%h rest=%0d", word[79:64], (word[272:80] != 0 || word[63:58] != 0))};
       default:
         text = $sformatf("tag 3 word %h", word);
     endcase
@@ -180,6 +217,7 @@
     // Results
     bit keep_words;
     word_t expected [$];
+    int expected_cases [$];
     int active [$];
     int steps;
     int refused_steps;
@@ -188,6 +226,14 @@
     int framing;
     int last_refusal;
 
+    // Level mask cases
+    bit replied_since_reset;
+    bit reset_occupied;
+    bit clear_occupied;
+    bit [15:0] step_detached;
+    int written_since_step;
+    int step_cases;
+
     function new();
       keep_words = 1'b1;
       for (int p = 0; p < 512; p++)
@@ -198,6 +244,11 @@
 
     // Reset that keeps the link memory, as in test mode
     function void reset_control();
+      reset_occupied = occupied_levels() != 0;
+      replied_since_reset = 1'b0;
+      step_detached = '0;
+      written_since_step = 0;
+      step_cases = 0;
       for (int level = 0; level < 16; level++) begin
         head[level] = '0;
         tail[level] = '0;
@@ -214,6 +265,7 @@
       in_packet = 1'b0;
       data_count = 0;
       expected.delete();
+      expected_cases.delete();
       active.delete();
     endfunction
 
@@ -254,7 +306,22 @@
       header = other.header;
       data = other.data;
       expected = other.expected;
+      expected_cases = other.expected_cases;
       active = other.active;
+      replied_since_reset = other.replied_since_reset;
+      reset_occupied = other.reset_occupied;
+      clear_occupied = other.clear_occupied;
+      step_detached = other.step_detached;
+      written_since_step = other.written_since_step;
+      step_cases = other.step_cases;
+    endfunction
+
+    // Levels that hold a particle, by their counts
+    function bit [15:0] occupied_levels();
+      bit [15:0] mask;
+      for (int level = 0; level < 16; level++)
+        mask[level] = count[level] != 0;
+      return mask;
     endfunction
 
     function bit is_active(int p);
@@ -283,9 +350,40 @@
       return {tag, 9'(p), velocity[2], velocity[1], velocity[0], position[2], position[1], position[0]};
     endfunction
 
+    // Note the cases of the level mask that a reply shows
+    function int mask_cases(bit [2:0] kind, bit refused_packet);
+      int cases;
+      cases = step_cases;
+      step_cases = 0;
+      if (!replied_since_reset)
+        cases |= 1 << CASE_AFTER_RESET;
+      if (!replied_since_reset && reset_occupied)
+        cases |= 1 << CASE_RESET_OCCUPIED;
+      if (outstanding != 0 && written_since_step != 0)
+        cases |= 1 << CASE_WRITE_BACKS;
+      if (!(kind == KIND_STEP && !refused_packet) && (step_detached & occupied_levels()) != 0)
+        cases |= 1 << CASE_REFILLED;
+      if (kind == KIND_CLEAR)
+        cases |= 1 << CASE_CLEAR;
+      if (kind == KIND_CLEAR && clear_occupied)
+        cases |= 1 << CASE_CLEAR_OCCUPIED;
+      if (refused_flag)
+        cases |= 1 << CASE_REFUSED_PARTICLE;
+      if (kind == KIND_STEP && refused_packet)
+        cases |= 1 << CASE_REFUSED_STEP;
+      if (kind == KIND_SET_TIME)
+        cases |= 1 << CASE_SET_TIME;
+      if (kind > KIND_SET_TIME)
+        cases |= 1 << CASE_RESERVED;
+      replied_since_reset = 1'b1;
+      return cases;
+    endfunction
+
     // Load a status reply, which clears the error counts
     function void reply(bit [2:0] kind, bit refused_packet);
       word_t word;
+      int cases;
+      cases = mask_cases(kind, refused_packet);
       word = '0;
       word[274:273] = TAG_STATUS;
       word[57] = framing_flag;
@@ -297,16 +395,19 @@
       word[19] = refused_packet;
       word[18:16] = kind;
       word[15:0] = block_time;
-      emit(word);
+      word[79:64] = occupied_levels();
+      emit(word, cases);
       framing_flag = 1'b0;
       refused_flag = 1'b0;
       framing_count = '0;
       refused_count = '0;
     endfunction
 
-    function void emit(word_t word);
-      if (keep_words)
+    function void emit(word_t word, int cases = 0);
+      if (keep_words) begin
         expected.push_back(word);
+        expected_cases.push_back(cases);
+      end
     endfunction
 
     function void count_framing();
@@ -357,9 +458,10 @@
         count[level]++;
       end
 
-      if (was_valid)
+      if (was_valid) begin
         outstanding--;
-      else
+        written_since_step++;
+      end else
         valid_count++;
     endfunction
 
@@ -390,8 +492,11 @@
       block_time = block_time + nearest;
 
       // Detach the levels that are due
+      step_detached = '0;
+      written_since_step = 0;
       for (int level = 0; level < 16; level++) begin
         detached[level] = count[level] != 0 && next_time[level] == block_time;
+        step_detached[level] = detached[level];
         if (detached[level])
           outstanding += count[level];
       end
@@ -415,6 +520,13 @@
         if (link_valid[q])
           emit(particle_word(TAG_J, q));
 
+      // Note the cases of this step
+      if (!found)
+        step_cases |= 1 << CASE_EMPTY_STEP;
+      if (step_detached != 0)
+        step_cases |= 1 << CASE_STEP_DETACHED;
+      if (step_detached != 0 && occupied_levels() != 0)
+        step_cases |= 1 << CASE_DETACHED_WITH_OTHERS;
       reply(KIND_STEP, 1'b0);
     endfunction
 
@@ -425,6 +537,7 @@
         KIND_STATUS:
           reply(KIND_STATUS, 1'b0);
         KIND_CLEAR: begin
+          clear_occupied = occupied_levels() != 0;
           clear_links();
           for (int level = 0; level < 16; level++)
             count[level] = '0;
--- a/tb/witham_bts_tb.sv
+++ b/tb/witham_bts_tb.sv
@@ -150,6 +150,13 @@
   int ready_high_cycles;
   int ready_cycles;
 
+  // Level mask cases seen in transferred replies
+  int mask_cases [MODEL_CASES];
+  int mask_random_ready;
+  int mask_held;
+  int replies_masked;
+  bit word_held;
+
   // Random numbers
   bit [63:0] rng_state;
 
@@ -438,6 +445,7 @@
   function automatic void resync_plan();
     plan.copy_from(check);
     plan.expected.delete();
+    plan.expected_cases.delete();
     foreach (send_q[k])
       plan.put_beat(send_q[k]);
   endfunction
@@ -469,8 +477,21 @@
     end
   endfunction
 
+  // Check the level mask and the zero bits 63:58 of a status reply
+  function automatic void check_reply(word_t expected, word_t seen, string when);
+    if (seen[274:273] != TAG_STATUS)
+      return;
+    if (seen[63:58] != 6'd0)
+      fail({$sformatf("%s reply has bits 63:58 = %b, not zero\n  seen     ", when, seen[63:58]), describe(seen)});
+    else if (expected[274:273] == TAG_STATUS && seen[79:64] != expected[79:64])
+      fail({$sformatf("%s reply has level mask %h, expected %h (levels %h differ)\n  expected ",
+                      when, seen[79:64], expected[79:64], seen[79:64] ^ expected[79:64]),
+            describe(expected), "\n  seen     ", describe(seen)});
+  endfunction
+
   function automatic void take_word();
     word_t expected;
+    int cases;
     longint cycles;
     int value;
     if (!(checking && word_check))
@@ -481,6 +502,8 @@
       return;
     end
     expected = check.expected.pop_front();
+    cases = check.expected_cases.pop_front();
+    check_reply(expected, seen_out_data, "transferred");
     if (expected != seen_out_data) begin
       fail({"transferred word differs\n  expected ", describe(expected), "\n  seen     ", describe(seen_out_data)});
       return;
@@ -500,6 +523,17 @@
       end
       default: begin
         replies_checked++;
+
+        // Count the level mask cases of the reply
+        replies_masked++;
+        for (int number = 0; number < MODEL_CASES; number++)
+          if (cases[number])
+            mask_cases[number]++;
+        if (seen_out_data[79:64] != 0 && ready_mode == READY_RANDOM)
+          mask_random_ready++;
+        if (seen_out_data[79:64] != 0 && word_held)
+          mask_held++;
+
         if (seen_out_data[18:16] == KIND_STEP && !seen_out_data[19]) begin
           steps_checked++;
           if (step_j > 0) begin
@@ -522,8 +556,12 @@
       return;
     if (drove_in_valid && seen_in_ready)
       take_beat();
+    if (seen_out_valid && !drove_out_ready)
+      word_held = 1'b1;
     if (seen_out_valid && drove_out_ready)
       take_word();
+    if (!seen_out_valid || drove_out_ready)
+      word_held = 1'b0;
   endfunction
 
   // Check the return bus against the drive of two cycles before
@@ -632,7 +670,9 @@
       if (cur_out_valid) begin
         if (word_check && check.expected.size() == 0)
           fail({"out_valid high with no word expected: ", describe(cur_out_data)});
-        else if (word_check && cur_out_data != check.expected[0])
+        if (word_check && check.expected.size() != 0)
+          check_reply(check.expected[0], cur_out_data, "presented");
+        if (word_check && check.expected.size() != 0 && cur_out_data != check.expected[0])
           fail({"presented word differs\n  expected ", describe(check.expected[0]),
                 "\n  seen     ", describe(cur_out_data)});
       end else if (cur_out_data != seen_out_data && !taking_hold) begin
@@ -977,7 +1017,14 @@
     progress($sformatf("%s: both passes gave the same %0d words", label, size));
   endfunction
 
+  // Require a level mask case that a run is written to reach
+  function automatic void require_mask_case(int number);
+    if (mask_cases[number] == 0)
+      fail({"bench: no reply showed the level mask case ", case_name(number)});
+  endfunction
+
   task automatic finish_run();
+    string line;
     add_config(KIND_STATUS);
     wait_idle();
     ready_mode = READY_HIGH;
@@ -986,7 +1033,15 @@
       fail("bench: planned and checked model states disagree");
     progress($sformatf("checked %0d words (%0d i-particles, %0d j-particles, %0d replies), %0d beats, %0d return bus cycles",
                        words_checked, i_checked, j_checked, replies_checked, beats_taken, rbus_checked));
-    if (words_checked == 0 || rbus_checked == 0)
+
+    // Report the level mask cases
+    line = $sformatf("level mask checked in %0d replies, cases:", replies_masked);
+    for (int number = 0; number < MODEL_CASES; number++)
+      line = {line, $sformatf(" %s=%0d", case_name(number), mask_cases[number])};
+    line = {line, $sformatf(" random_ready=%0d held_by_ready_low=%0d", mask_random_ready, mask_held)};
+    progress(line);
+
+    if (words_checked == 0 || rbus_checked == 0 || replies_masked == 0)
       fail("nothing was checked");
     if (!failed)
       $display("BENCH PASS");
@@ -1269,6 +1324,7 @@
     void'(add_population(16, 12, 14));
     add_config(KIND_STEP);
     wait_idle();
+    require_mask_case(CASE_RESET_OCCUPIED);
     finish_run();
   endtask
 
@@ -1384,6 +1440,13 @@
     add_config(KIND_STEP);
     wait_idle();
     clear_from_idle();
+
+    // Require every level mask case but a reset of occupied levels
+    for (int number = 0; number < MODEL_CASES; number++)
+      if (number != CASE_RESET_OCCUPIED)
+        require_mask_case(number);
+    if (mask_random_ready == 0 || mask_held == 0)
+      fail("bench: no level mask was checked under random ready or held by ready low");
     finish_run();
   endtask
 
@@ -1853,6 +1916,12 @@
     wb_worst = 0;
     ready_cycles = 0;
     ready_high_cycles = 0;
+    for (int number = 0; number < MODEL_CASES; number++)
+      mask_cases[number] = 0;
+    mask_random_ready = 0;
+    mask_held = 0;
+    replies_masked = 0;
+    word_held = 1'b0;
 
     // Inputs at time zero
     rbus_mode = 0;
