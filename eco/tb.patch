diff -ruN a/tb/iqc_group_tb.sv b/tb/iqc_group_tb.sv
--- a/tb/iqc_group_tb.sv	2026-12-26 18:12:48.127462962 +0000
+++ b/tb/iqc_group_tb.sv	2026-12-26 18:38:53.289626723 +0000
@@ -68,6 +68,7 @@
   logic [255:0] corr_data;
   logic         corr_done;
   logic         corr_enabled;
+  logic         corr_release;
   logic [7:0]   ring_in_data;
   logic         ring_in_start;
   logic         ring_in_valid;
@@ -103,7 +104,7 @@
     .corr_data        (corr_data),
     .corr_done        (corr_done),
     .corr_enabled     (corr_enabled),
-    .corr_release     (1'b0),
+    .corr_release     (corr_release),
     .coef_write       (1'b0),
     .coef_address     (8'd0),
     .coef_data        (64'd0),
@@ -177,6 +178,7 @@
   bit          out_held;
   tone_t       held_tone;
   bit          first_tone_due;
+  bit          planned;
   int          first_tones_taken;
   longint      tones_in;
   longint      tones_out;
@@ -304,6 +306,7 @@
     tone_out_ready = 1'b0;
     corr_read = 1'b0;
     corr_address = '0;
+    corr_release = 1'b0;
     ring_in_data = '0;
     ring_in_start = 1'b0;
     ring_in_valid = 1'b0;
@@ -426,15 +429,19 @@
     if (feeding) begin
       refill_feed();
     end
-    if ((feeding || second_due) && feed.size() > 0) begin
-      driven = feed[0];
-      tone_in_valid <= 1'b1;
-      {tone_in_data, tone_in_antenna, tone_in_tone, tone_in_pilot, tone_in_last} <= feed[0];
+    if (planned) begin
+      tone_out_ready <= 1'b1;
     end else begin
-      tone_in_valid <= 1'b0;
+      if ((feeding || second_due) && feed.size() > 0) begin
+        driven = feed[0];
+        tone_in_valid <= 1'b1;
+        {tone_in_data, tone_in_antenna, tone_in_tone, tone_in_pilot, tone_in_last} <= feed[0];
+      end else begin
+        tone_in_valid <= 1'b0;
+      end
+      ready_random_state = xorshift(ready_random_state);
+      tone_out_ready <= ready_random_state[1:0] != 2'b00;
     end
-    ready_random_state = xorshift(ready_random_state);
-    tone_out_ready <= ready_random_state[1:0] != 2'b00;
   end
 
   // ring output
@@ -870,9 +877,517 @@
                    RESET_POINTS, tones_in, tones_out, cut_refused, cut_lost));
   endtask
 
-  // watchdog and run selection
   longint watchdog_cycles;
 
+  // release tests
+  // Tones are planned for cycles at the pins, and a first tone reaches the correlator's pair stream
+  // PIN_TO_STREAM cycles later. corr_release high in cycle c takes effect in c + 1, and the data of a
+  // corr_read in cycle c is on corr_data in c + CROSSBAR_LATENCY.
+  localparam int PIN_TO_STREAM = 3;
+  localparam int CROSSBAR_LATENCY = 4;
+  localparam int ADDRESSES = 256;
+  localparam int PAIRS = 10;
+  localparam int SYMBOL_STEP = 0;
+  localparam int SYMBOL_OTHER_STEP = 1;
+  localparam int SYMBOL_FIRST = 2;
+  localparam int SYMBOL_NEXT = 3;
+  localparam int SYMBOL_OTHER = 4;
+  localparam int WORDS_FIRST = 0;
+  localparam int WORDS_NEXT = 1;
+  localparam int WORDS_DROPPED = 2;
+  localparam int WORDS_RESTART = 3;
+  localparam logic [7:0] RELEASE_ANTENNA = 8'h04;
+  localparam logic [7:0] BOTH_ANTENNAS = 8'h24;
+
+  logic [48:0]  symbol_tones [5 * 2 * PAIRS];
+  logic [255:0] words_first [ADDRESSES];
+  logic [255:0] words_next [ADDRESSES];
+  logic [255:0] words_dropped [ADDRESSES];
+  logic [255:0] words_restart [ADDRESSES];
+  logic [255:0] words_read [ADDRESSES];
+
+  tone_t  plan_tone [$];
+  longint plan_cycle [$];
+  longint release_pin_cycle;
+  longint frame_end;
+  bit     release_decided;
+  longint read_start;
+  longint enabled_cycle;
+  longint done_cycle;
+  int     skipped_expected;
+
+  initial begin
+    planned = 0;
+    release_pin_cycle = -1;
+    frame_end = -1;
+    release_decided = 0;
+    read_start = -1;
+    enabled_cycle = -1;
+    done_cycle = -1;
+    skipped_expected = 0;
+  end
+
+  // Planned pins are driven at falling edges. The crossbar's copy of corr_enabled is two cycles
+  // late, so a frame end in cycle F releases a partition with no enabled antenna in F - 2.
+  always @(negedge clk) begin
+    longint offset;
+    if (planned) begin
+      if (plan_cycle.size() > 0 && plan_cycle[0] < cycle) begin
+        fail($sformatf("a tone planned for cycle %0d was not driven", plan_cycle[0]));
+        plan_cycle.delete();
+        plan_tone.delete();
+      end
+      if (plan_cycle.size() > 0 && plan_cycle[0] == cycle) begin
+        if (tone_in_ready !== 1'b1) begin
+          fail($sformatf("tone_in_ready low in cycle %0d, planned for a tone", cycle));
+        end
+        driven = plan_tone.pop_front();
+        void'(plan_cycle.pop_front());
+        {tone_in_data, tone_in_antenna, tone_in_tone, tone_in_pilot, tone_in_last} = driven;
+        tone_in_valid = 1'b1;
+      end else begin
+        tone_in_valid = 1'b0;
+      end
+
+      if (frame_end >= 0 && cycle == frame_end - 1) begin
+        release_decided = corr_enabled !== 1'b1;
+      end
+      corr_release = cycle == release_pin_cycle || (frame_end >= 0 && cycle == frame_end + 1 && release_decided);
+
+      if (read_start >= 0) begin
+        offset = cycle - read_start;
+        corr_read = offset >= 0 && offset < ADDRESSES;
+        corr_address = 8'(offset);
+        if (offset >= CROSSBAR_LATENCY && offset < ADDRESSES + CROSSBAR_LATENCY) begin
+          words_read[offset - CROSSBAR_LATENCY] = corr_data;
+        end
+        if (offset == ADDRESSES + CROSSBAR_LATENCY) begin
+          read_start = -1;
+        end
+      end
+
+      if (corr_enabled === 1'b1 && enabled_cycle < 0) begin
+        enabled_cycle = cycle - 1;
+      end
+      if (corr_done === 1'b1 && done_cycle < 0) begin
+        done_cycle = cycle;
+      end
+    end
+  end
+
+  // a file that is missing or short leaves its last entry at all ones, which no case holds
+  task automatic load_release_case();
+    symbol_tones[5 * 2 * PAIRS - 1] = '1;
+    words_first[ADDRESSES - 1] = '1;
+    words_next[ADDRESSES - 1] = '1;
+    words_dropped[ADDRESSES - 1] = '1;
+    words_restart[ADDRESSES - 1] = '1;
+    $readmemh("tests/cases/release/symbols.hex", symbol_tones);
+    $readmemh("tests/cases/release/first_words.hex", words_first);
+    $readmemh("tests/cases/release/next_words.hex", words_next);
+    $readmemh("tests/cases/release/dropped_words.hex", words_dropped);
+    $readmemh("tests/cases/release/restart_words.hex", words_restart);
+    if (symbol_tones[5 * 2 * PAIRS - 1] === '1 || $isunknown(symbol_tones[5 * 2 * PAIRS - 1])) begin
+      fail("tests/cases/release/symbols.hex missing or short");
+    end
+    for (int set = WORDS_FIRST; set <= WORDS_RESTART; set++) begin
+      if (model_word(set, ADDRESSES - 1) === '1 || $isunknown(model_word(set, ADDRESSES - 1))) begin
+        fail($sformatf("tests/cases/release: words file %0d missing or short", set));
+      end
+    end
+  endtask
+
+  function automatic string frame_offset(int cycles);
+    return cycles < 0 ? $sformatf("F-%0d", -cycles) : $sformatf("F+%0d", cycles);
+  endfunction
+
+  function automatic logic [255:0] model_word(int set, int address);
+    case (set)
+      WORDS_FIRST: return words_first[address];
+      WORDS_NEXT: return words_next[address];
+      WORDS_DROPPED: return words_dropped[address];
+      default: return words_restart[address];
+    endcase
+  endfunction
+
+  // tones from to to - 1 of a symbol, a pair every spacing cycles from cycle start
+  task automatic plan_symbol(int symbol, longint start, int spacing, int from = 0, int to = 2 * PAIRS);
+    if (start <= cycle + 1) begin
+      fail($sformatf("a symbol planned from cycle %0d in cycle %0d", start, cycle));
+    end
+    for (int position = from; position < to; position++) begin
+      plan_tone.push_back(tone_t'(symbol_tones[symbol * 2 * PAIRS + position]));
+      plan_cycle.push_back(start + longint'((position - from) / 2 * spacing + (position - from) % 2));
+    end
+  endtask
+
+  function automatic longint stream_cycle(longint start, int spacing, int position);
+    return start + PIN_TO_STREAM + longint'(position / 2 * spacing + position % 2);
+  endfunction
+
+  task automatic wait_until(longint at);
+    while (cycle < at) begin
+      @(negedge clk);
+    end
+  endtask
+
+  task automatic wait_plan(int settle);
+    while (plan_cycle.size() > 0) begin
+      @(negedge clk);
+    end
+    wait_until(cycle + settle);
+  endtask
+
+  task automatic expect_partition(logic [31:0] status, string what);
+    ring_expect(REG_STATUS, 32'hFF00_0003, status, {"STATUS ", what});
+    ring_expect(REG_SKIPPED_SYMBOLS, 32'h0000_FFFF, 32'(skipped_expected), {"SKIPPED_SYMBOLS ", what});
+  endtask
+
+  task automatic check_words(int set, string what);
+    int differ;
+    if (corr_done !== 1'b1) begin
+      fail({what, ": corr_done low, so the memories cannot be read"});
+      return;
+    end
+    read_start = cycle + 2;
+    while (read_start >= 0) begin
+      @(negedge clk);
+    end
+    differ = 0;
+    for (int address = 0; address < ADDRESSES; address++) begin
+      if (words_read[address] !== model_word(set, address)) begin
+        differ++;
+        if (differ <= 4) begin
+          fail($sformatf("%s: word %0d reads %064h, the model's is %064h", what, address, words_read[address],
+                         model_word(set, address)));
+        end
+      end
+    end
+    if (differ > 4) begin
+      fail($sformatf("%s: %0d of %0d words differ from the model", what, differ, ADDRESSES));
+    end
+  endtask
+
+  // a frame end that releases the partition, as for one that took part
+  task automatic release_now();
+    release_pin_cycle = cycle + 2;
+    wait_until(release_pin_cycle + 4);
+  endtask
+
+  // a plain symbol of antennas 2 and 5 puts them in step
+  task automatic release_start(logic [7:0] enable);
+    power_on();
+    load_release_case();
+    planned = 1;
+    plan_symbol(SYMBOL_STEP, cycle + 4, 4);
+    plan_symbol(SYMBOL_OTHER_STEP, cycle + 4 + 4 * PAIRS, 4);
+    wait_plan(20);
+    if (enable != 8'h00) begin
+      ring_write(REG_ANTENNA_ENABLE, 32'(enable), "ANTENNA_ENABLE write");
+    end
+    skipped_expected = 0;
+  endtask
+
+  // Antenna 2 is disabled early in its pilot symbol, and the next frame end releases the
+  // partition inside it. Enabled again, the partition is held only after a whole later symbol.
+  localparam int SLOW_SPACING = 40;
+
+  task automatic test_release_in_symbol();
+    longint start;
+    longint released;
+    release_start(RELEASE_ANTENNA);
+    start = cycle + 8;
+    plan_symbol(SYMBOL_FIRST, start, SLOW_SPACING);
+    wait_until(start + 2 * SLOW_SPACING);
+    ring_write(REG_ANTENNA_ENABLE, 32'h00, "ANTENNA_ENABLE write inside the symbol");
+    while (corr_enabled !== 1'b0) begin
+      @(negedge clk);
+    end
+    frame_end = cycle + 3;
+    wait_until(frame_end + 4);
+    released = frame_end + 2;
+    frame_end = -1;
+    if (!release_decided || released <= stream_cycle(start, SLOW_SPACING, 2) || released >= stream_cycle(start, SLOW_SPACING, 2 * PAIRS - 1)) begin
+      fail($sformatf("the release in cycle %0d is not inside the symbol's pair stream from cycle %0d to %0d", released,
+                     stream_cycle(start, SLOW_SPACING, 0), stream_cycle(start, SLOW_SPACING, 2 * PAIRS - 1)));
+    end
+    wait_plan(40);
+    expect_partition(32'h0000_0000, "after the dropped symbol (nothing complete)");
+
+    ring_write(REG_ANTENNA_ENABLE, 32'(RELEASE_ANTENNA), "ANTENNA_ENABLE write after the frame end");
+    expect_partition(32'h0000_0002, "enabled again (not held)");
+    start = cycle + 4;
+    done_cycle = -1;
+    plan_symbol(SYMBOL_NEXT, start, SLOW_SPACING);
+    wait_plan(40);
+    if (done_cycle >= 0 && done_cycle <= stream_cycle(start, SLOW_SPACING, 2 * PAIRS - 1)) begin
+      fail($sformatf("corr_done rose in cycle %0d, before the later symbol's last tone in cycle %0d", done_cycle,
+                     stream_cycle(start, SLOW_SPACING, 2 * PAIRS - 1)));
+    end
+    expect_partition(32'h0400_0003, "after a whole later symbol (held)");
+    check_words(WORDS_DROPPED, "later symbol after the dropped one");
+    note($sformatf("released in cycle %0d, %0d cycles after the first tone on the pair stream", released,
+                   released - stream_cycle(start, SLOW_SPACING, 0)));
+  endtask
+
+  // A release in each cycle of windows around the first symbol's first tone, one of its pushes, its
+  // last tone, and the flush and writes after it. The release ends the symbol if it falls from the
+  // first tone on the pair stream to the last, and the next symbol is then accumulated.
+  localparam int WINDOW_SPACING = 8;
+
+  task automatic release_trial(int offset, int held_offset);
+    longint start;
+    longint first;
+    longint last;
+    longint released;
+    int     set;
+    start = cycle + 8;
+    first = stream_cycle(start, WINDOW_SPACING, 0);
+    last = stream_cycle(start, WINDOW_SPACING, 2 * PAIRS - 1);
+    released = first + offset;
+    release_pin_cycle = released - 1;
+    plan_symbol(SYMBOL_FIRST, start, WINDOW_SPACING);
+    wait_plan(0);
+    wait_until((released > first + held_offset ? released : first + held_offset) + 10);
+    if (released < first) begin
+      expect_partition(32'h0400_0003, $sformatf("release %0d cycles before the first tone", first - released));
+      skipped_expected++;
+      set = WORDS_FIRST;
+    end else if (released <= last) begin
+      skipped_expected++;
+      expect_partition(32'h0000_0002, $sformatf("release %0d cycles into the symbol", released - first));
+      set = WORDS_NEXT;
+    end else begin
+      expect_partition(32'h0000_0002, $sformatf("release %0d cycles after the last tone", released - last));
+      set = WORDS_NEXT;
+    end
+    plan_symbol(SYMBOL_NEXT, cycle + 4, WINDOW_SPACING);
+    wait_plan(60);
+    expect_partition(32'h0400_0003, $sformatf("held after the next symbol, release at offset %0d", offset));
+    check_words(set, $sformatf("release at offset %0d", offset));
+    release_now();
+  endtask
+
+  task automatic test_release_window();
+    longint start;
+    int held_offset;
+    int last_offset;
+    int middle;
+    int trials;
+    release_start(RELEASE_ANTENNA);
+    watchdog_cycles = 60000;
+
+    // the symbol whole, which also gives the cycle at which the partition is held
+    start = cycle + 8;
+    done_cycle = -1;
+    plan_symbol(SYMBOL_FIRST, start, WINDOW_SPACING);
+    wait_plan(60);
+    if (done_cycle < 0) begin
+      fail("corr_done low after the whole symbol");
+      return;
+    end
+    held_offset = int'(done_cycle - stream_cycle(start, WINDOW_SPACING, 0));
+    expect_partition(32'h0400_0003, "after the whole symbol");
+    check_words(WORDS_FIRST, "the first symbol whole");
+    release_now();
+
+    last_offset = (PAIRS - 1) * WINDOW_SPACING + 1;
+    middle = (PAIRS / 2) * WINDOW_SPACING;
+    trials = 0;
+    for (int offset = -2; offset <= 3; offset++) begin
+      release_trial(offset, held_offset);
+      trials++;
+    end
+    for (int offset = middle - 1; offset <= middle + WINDOW_SPACING; offset++) begin
+      release_trial(offset, held_offset);
+      trials++;
+    end
+    for (int offset = last_offset - 3; offset <= held_offset + 1; offset++) begin
+      release_trial(offset, held_offset);
+      trials++;
+    end
+    note($sformatf("%0d releases; the whole symbol is held %0d cycles after its first tone on the pair stream",
+                   trials, held_offset));
+  endtask
+
+  // A release with both sums of antenna 2 open in group 0, then antenna 5's symbol and antenna
+  // 2's next, which starts again in group 0
+  localparam int OPEN_SPACING = 8;
+
+  task automatic test_open_sums();
+    longint start;
+    longint first;
+    release_start(BOTH_ANTENNAS);
+    for (int offset = 9; offset <= 15; offset++) begin
+      start = cycle + 8;
+      first = stream_cycle(start, OPEN_SPACING, 0);
+      release_pin_cycle = first + offset - 1;
+      plan_symbol(SYMBOL_FIRST, start, OPEN_SPACING);
+      plan_symbol(SYMBOL_OTHER, start + PAIRS * OPEN_SPACING, OPEN_SPACING);
+      plan_symbol(SYMBOL_NEXT, start + 2 * PAIRS * OPEN_SPACING, OPEN_SPACING);
+      wait_plan(60);
+      skipped_expected++;
+      expect_partition(32'h2400_0003, $sformatf("after a release %0d cycles into the symbol", offset));
+      check_words(WORDS_RESTART, $sformatf("release %0d cycles into the symbol", offset));
+      release_now();
+    end
+  endtask
+
+  // Antenna 2 of a partition with no enabled antenna is enabled in cycle E, the frame end is in
+  // cycle F and the first pilot tone on the pair stream in cycle T, for E from F - 3 to F + 3 and T
+  // from E to F + 3. The landing cycle of the write is predicted from earlier ones, and every trial is
+  // judged by the cycles that it met.
+  localparam int ENABLE_SPACING = 8;
+  localparam int ENABLE_TRIALS = 60;
+
+  // the first byte's ring edge, and its phase after the last clk edge
+  realtime clk_rise_time;
+  realtime byte_phase;
+  longint  byte_cycle;
+  bit      byte_seen;
+  realtime landing_phase [$];
+  longint  landing_delay [$];
+
+  always @(posedge clk) begin
+    clk_rise_time = $realtime;
+  end
+
+  always @(posedge ring_clk) begin
+    if (planned && !byte_seen && ring_in_start === 1'b1 && ring_in_valid === 1'b1) begin
+      byte_seen = 1;
+      byte_phase = $realtime - clk_rise_time;
+      byte_cycle = cycle;
+    end
+  end
+
+  // The write lands a whole number of clk cycles after the first byte for a given phase of the two
+  // clocks, which drifts slowly, so the landing seen at the nearest phase is taken.
+  function automatic longint predicted_delay();
+    realtime distance;
+    realtime best;
+    longint delay;
+    best = clk_period_ns;
+    delay = landing_delay[0];
+    for (int index = 0; index < landing_phase.size(); index++) begin
+      distance = landing_phase[index] > byte_phase ? landing_phase[index] - byte_phase : byte_phase - landing_phase[index];
+      if (distance > clk_period_ns / 2.0) begin
+        distance = clk_period_ns - distance;
+      end
+      if (distance < best) begin
+        best = distance;
+        delay = landing_delay[index];
+      end
+    end
+    return delay;
+  endfunction
+
+  task automatic test_enable_window();
+    bit     covered [7][7];
+    int     uncovered;
+    int     target_d;
+    int     target_t;
+    int     d;
+    int     t;
+    longint start;
+    longint first;
+    longint released;
+    bit     decided;
+    int     set;
+    release_start(8'h00);
+    watchdog_cycles = 100000;
+    for (int i = 0; i < 7; i++) begin
+      for (int j = 0; j < 7; j++) begin
+        covered[i][j] = 0;
+      end
+    end
+
+    // landing of the write, counted from the cycle of its first byte
+    enabled_cycle = -1;
+    byte_seen = 0;
+    ring_write(REG_ANTENNA_ENABLE, 32'(RELEASE_ANTENNA), "ANTENNA_ENABLE write");
+    landing_phase.push_back(byte_phase);
+    landing_delay.push_back(enabled_cycle - byte_cycle);
+    ring_write(REG_ANTENNA_ENABLE, 32'h00, "ANTENNA_ENABLE write");
+
+    for (int trial = 0; trial < ENABLE_TRIALS; trial++) begin
+      uncovered = 0;
+      for (int i = 0; i < 7 && uncovered == 0; i++) begin
+        for (int j = i; j < 7 && uncovered == 0; j++) begin
+          if (!covered[i][j]) begin
+            uncovered = 1;
+            target_d = i - 3;
+            target_t = j - 3;
+          end
+        end
+      end
+      if (uncovered == 0) begin
+        break;
+      end
+
+      enabled_cycle = -1;
+      byte_seen = 0;
+      fork
+        ring_write(REG_ANTENNA_ENABLE, 32'(RELEASE_ANTENNA), "ANTENNA_ENABLE write in the window");
+        begin
+          wait (byte_seen);
+          frame_end = byte_cycle + predicted_delay() - target_d;
+          start = frame_end + target_t - PIN_TO_STREAM;
+          plan_symbol(SYMBOL_FIRST, start, ENABLE_SPACING);
+        end
+      join
+      first = stream_cycle(start, ENABLE_SPACING, 0);
+      released = frame_end + 2;
+      wait_until(frame_end + 4);
+      decided = release_decided;
+      d = int'(enabled_cycle - frame_end);
+      t = int'(first - frame_end);
+      landing_phase.push_back(byte_phase);
+      landing_delay.push_back(enabled_cycle - byte_cycle);
+      frame_end = -1;
+      if (decided != (d >= -1)) begin
+        fail($sformatf("enable in %s: the crossbar's copy of corr_enabled %s a release", frame_offset(d), decided ? "gave" : "withheld"));
+      end
+      wait_plan(60);
+
+      if (first < enabled_cycle) begin
+        expect_partition(32'h0000_0002, $sformatf("first tone in %s before the enable in %s", frame_offset(t), frame_offset(d)));
+        set = WORDS_NEXT;
+      end else if (decided && first <= released) begin
+        skipped_expected++;
+        expect_partition(32'h0000_0002, $sformatf("enable in %s, first tone in %s (dropped)", frame_offset(d), frame_offset(t)));
+        set = WORDS_NEXT;
+      end else begin
+        expect_partition(32'h0400_0003, $sformatf("enable in %s, first tone in %s (whole)", frame_offset(d), frame_offset(t)));
+        skipped_expected++;
+        set = WORDS_FIRST;
+      end
+      if (d >= -3 && d <= 3 && t >= d && t <= 3) begin
+        covered[d + 3][t + 3] = 1;
+      end
+      note($sformatf("aimed at an enable in %s and the first tone in %s, met %s and %s", frame_offset(target_d),
+                     frame_offset(target_t), frame_offset(d), frame_offset(t)));
+
+      plan_symbol(SYMBOL_NEXT, cycle + 4, ENABLE_SPACING);
+      wait_plan(60);
+      expect_partition(32'h0400_0003, $sformatf("held after the next symbol, enable in %s, first tone in %s", frame_offset(d), frame_offset(t)));
+      check_words(set, $sformatf("enable in %s, first tone in %s", frame_offset(d), frame_offset(t)));
+      ring_write(REG_ANTENNA_ENABLE, 32'h00, "ANTENNA_ENABLE write");
+      release_now();
+    end
+
+    uncovered = 0;
+    for (int i = 0; i < 7; i++) begin
+      for (int j = i; j < 7; j++) begin
+        if (!covered[i][j]) begin
+          uncovered++;
+          fail($sformatf("no trial met an enable in %s with the first tone in %s", frame_offset(i - 3), frame_offset(j - 3)));
+        end
+      end
+    end
+  endtask
+
+  // watchdog and run selection
+
   task automatic finish_run();
     finished = 1;
     if (fail_count == 0) begin
@@ -891,6 +1406,10 @@
       "reset_core": test_reset(1, 0);
       "reset_ring": test_reset(0, 1);
       "reset_both": test_reset(1, 1);
+      "release_in_symbol": test_release_in_symbol();
+      "release_window": test_release_window();
+      "open_sums": test_open_sums();
+      "enable_window": test_enable_window();
       default: fail({"no run named ", test_name});
     endcase
     finish_run();
diff -ruN a/tb/iqc_tb.sv b/tb/iqc_tb.sv
--- a/tb/iqc_tb.sv	2026-12-26 18:12:48.127535759 +0000
+++ b/tb/iqc_tb.sv	2026-12-26 18:28:56.324230145 +0000
@@ -254,7 +254,7 @@
     string folder;
     folder = {"tests/cases/", name, "/"};
     spread_order = (name == "spread");
-    alternate_link = name == "late_enable" ? 3 : -1;
+    alternate_link = name == "late_enable" ? 3 : name == "dropped_symbol" ? 2 : -1;
     case_tones[CASE_TONES - 1] = 32'hDEAD_BEEF;
     case_data[CASE_TONES - 1] = 32'hDEAD_BEEF;
     case_data_out[CASE_TONES - 1] = 32'hDEAD_BEEF;
@@ -3613,6 +3613,89 @@
     check_nothing_dropped();
   endtask
 
+  // Antenna 0 of partition 2 is enabled during the first frame and disabled early in its pilot symbol,
+  // which is sent a pair at a time until the frame end releases partition 2, then at once. Enabled
+  // again, partition 2 is held only after its next whole symbol, which the second frame reads.
+  localparam int DROPPED_DISABLE_PAIRS = 8;
+
+  task automatic test_dropped_symbol();
+    longint begun;
+    longint first_tone;
+    longint disabled;
+    int position;
+    next_scenario();
+    load_case("dropped_symbol");
+    load_earlier_frames("dropped_symbol", 1);
+    power_on();
+    check_node_ids();
+    load_case_matrices();
+    enable_antennas(8'hFF, 8'hFF, 8'h00, 8'h00);
+    enable_solver();
+    for (int link = 0; link < LINKS; link++) begin
+      push_round(link, KIND_CASE_DATA, 0, 0);
+      if (link < 2) begin
+        push_round(link, KIND_CASE_PILOT, 1, 0);
+      end
+    end
+    expect_frame(WORDS_FIRST);
+    wait_frame_running(20000);
+    begun = cycle;
+    ring_write(hop_of_link(2), REG_ANTENNA_ENABLE, 32'h01);
+    wait_drained(20000);
+
+    while (cycle < begun + LATE_SYMBOL_FROM) begin
+      @(negedge clk);
+    end
+    position = 0;
+    first_tone = -1;
+    disabled = -1;
+    while (streams_started == 0 && position < SYMBOL_TONES - 2) begin
+      queue_command(2, 0, KIND_CASE_PILOT, 1, position, position + 2, 0, SHAPE_TONES, 0, position == 0);
+      position += 2;
+      wait_cycles(LATE_PAIR_CYCLES);
+      if (first_tone < 0) begin
+        first_tone = mark_cycle[2];
+      end
+      if (position == 2 * DROPPED_DISABLE_PAIRS) begin
+        ring_write(hop_of_link(2), REG_ANTENNA_ENABLE, 32'h00);
+        disabled = cycle;
+      end
+    end
+    queue_command(2, 0, KIND_CASE_PILOT, 1, position, SYMBOL_TONES, 0, SHAPE_TONES, 0, 1);
+    wait_drained(20000);
+    if (streams_started != 1 || disabled < 0 || disabled + 64 > stream_start_cycle || mark_cycle[2] < stream_start_cycle + 64) begin
+      fail($sformatf("the pilot symbol from cycle %0d to %0d, disabled at %0d, did not run across the frame end at %0d",
+                     first_tone, mark_cycle[2], disabled, stream_start_cycle));
+    end else begin
+      note($sformatf("pilot symbol of partition 2 from cycle %0d to %0d, disabled at %0d, frame end at %0d", first_tone,
+                     mark_cycle[2], disabled, stream_start_cycle));
+    end
+    expect_status(2, 32'hFF00_0003, 32'h0000_0000, "after the dropped symbol (nothing complete)");
+    ring_expect(hop_of_link(2), REG_SKIPPED_SYMBOLS, 32'h0000_FFFF, 32'h0, "SKIPPED_SYMBOLS of partition 2 after the dropped symbol");
+
+    // enabled again before the second frame end, and held only after a whole symbol
+    apply_frame_words();
+    ring_write(hop_of_link(2), REG_ANTENNA_ENABLE, 32'h01);
+    expect_status(2, 32'hFF00_0003, 32'h0000_0002, "enabled again (not held)");
+    expect_frame(WORDS_CASE);
+    push_symbol(2, 0, KIND_CASE_PILOT, 1, 0);
+    wait_drained(20000);
+    expect_status(2, 32'hFF00_0003, 32'h0100_0003, "after a whole pilot symbol (held)");
+    for (int link = 0; link < 2; link++) begin
+      push_round(link, KIND_CASE_PILOT, 1, 0);
+    end
+    wait_stream(2, 120000, "second frame");
+    apply_frame_words();
+    check_case_frame_words();
+    ring_expect(hop_of_link(2), REG_SKIPPED_SYMBOLS, 32'h0000_FFFF, 32'h0, "SKIPPED_SYMBOLS of partition 2 after the second frame");
+    for (int link = 0; link < LINKS; link++) begin
+      expect_status(link, 32'hFF00_0003, 32'h0000_0000 | (link < 3 ? 32'h2 : 32'h0), "after the second frame (released)");
+    end
+    ring_expect(HOP_TOP, REG_SOLVER_STATUS, 32'hFFFF_0003, 32'h0002_0000, "SOLVER_STATUS after two frames");
+    check_pair_errors();
+    check_nothing_dropped();
+  endtask
+
   // A ring write to partition 3 reaches its register RING_CORE_EDGES clk edges after the first clk edge
   // that follows the ring edge RING_REQUEST_PERIODS ring periods after its first byte, at any phase of
   // the two clocks. The start condition holds DONE_TO_START edges after the first tone of the pair that
@@ -3865,6 +3948,7 @@
       "stream_stall": test_stream_stall();
       "late_enable": test_late_enable();
       "taking_part": test_taking_part();
+      "dropped_symbol": test_dropped_symbol();
       default: fail({"no run named ", name});
     endcase
   endtask
