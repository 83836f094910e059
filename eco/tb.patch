diff -ruN a/tb/iqc_tb.sv b/tb/iqc_tb.sv
--- a/tb/iqc_tb.sv	2026-12-26 04:45:36.864464505 +0000
+++ b/tb/iqc_tb.sv	2026-12-26 04:45:50.222981011 +0000
@@ -215,6 +215,14 @@
   logic [255:0] case_matrix [128];
   logic [63:0]  case_rx_words [1024];
   logic [63:0]  case_tx_words [128];
+  logic [63:0]  case_first_rx_words [1024];
+  logic [63:0]  case_first_tx_words [128];
+  logic [63:0]  case_second_rx_words [1024];
+  logic [63:0]  case_second_tx_words [128];
+  logic [63:0]  case_fourth_rx_words [1024];
+  logic [63:0]  case_fourth_tx_words [128];
+  logic [63:0]  case_fifth_rx_words [1024];
+  logic [63:0]  case_fifth_tx_words [128];
   bit           case_loaded;
 
   // The spread case puts its pilots in every group pair, with the tone of index i at magnitude
@@ -232,10 +240,21 @@
     return position % 2 == 1 ? 12'(-magnitude) : 12'(magnitude);
   endfunction
 
+  // In the late enable case, link 3 sends its pairs in the order of the scattered symbols, alternating
+  // between groups 0 and 1, so that every pair closes a group sum.
+  int alternate_link;
+
+  function automatic logic [11:0] alternate_tone_at(int position);
+    int magnitude;
+    magnitude = position / 4 + 1 + (position % 4 >= 2 ? 128 : 0);
+    return position % 2 == 0 ? 12'(magnitude) : 12'(-magnitude);
+  endfunction
+
   task automatic load_case(string name);
     string folder;
     folder = {"tests/cases/", name, "/"};
     spread_order = (name == "spread");
+    alternate_link = name == "late_enable" ? 3 : -1;
     case_tones[CASE_TONES - 1] = 32'hDEAD_BEEF;
     case_data[CASE_TONES - 1] = 32'hDEAD_BEEF;
     case_data_out[CASE_TONES - 1] = 32'hDEAD_BEEF;
@@ -275,6 +294,57 @@
     end
   endtask
 
+  // the words of the frames before a case's last
+  task automatic load_earlier_frames(string name, int count);
+    string folder;
+    folder = {"tests/cases/", name, "/"};
+    case_first_rx_words[1023] = {2{32'hDEAD_BEEF}};
+    case_first_tx_words[127] = {2{32'hDEAD_BEEF}};
+    $readmemh({folder, "first_rx_words.hex"}, case_first_rx_words);
+    $readmemh({folder, "first_tx_words.hex"}, case_first_tx_words);
+    if (case_first_rx_words[1023] === {2{32'hDEAD_BEEF}} || $isunknown(case_first_rx_words[1023])) begin
+      fail({"case ", name, ": first_rx_words.hex missing or short"});
+    end
+    if (case_first_tx_words[127] === {2{32'hDEAD_BEEF}} || $isunknown(case_first_tx_words[127])) begin
+      fail({"case ", name, ": first_tx_words.hex missing or short"});
+    end
+    if (count < 2) begin
+      return;
+    end
+    case_second_rx_words[1023] = {2{32'hDEAD_BEEF}};
+    case_second_tx_words[127] = {2{32'hDEAD_BEEF}};
+    $readmemh({folder, "second_rx_words.hex"}, case_second_rx_words);
+    $readmemh({folder, "second_tx_words.hex"}, case_second_tx_words);
+    if (case_second_rx_words[1023] === {2{32'hDEAD_BEEF}} || $isunknown(case_second_rx_words[1023])) begin
+      fail({"case ", name, ": second_rx_words.hex missing or short"});
+    end
+    if (case_second_tx_words[127] === {2{32'hDEAD_BEEF}} || $isunknown(case_second_tx_words[127])) begin
+      fail({"case ", name, ": second_tx_words.hex missing or short"});
+    end
+  endtask
+
+  // the words of the two frames after a three-frame case's data symbol
+  task automatic load_later_frames(string name);
+    string folder;
+    folder = {"tests/cases/", name, "/"};
+    case_fourth_rx_words[1023] = {2{32'hDEAD_BEEF}};
+    case_fourth_tx_words[127] = {2{32'hDEAD_BEEF}};
+    case_fifth_rx_words[1023] = {2{32'hDEAD_BEEF}};
+    case_fifth_tx_words[127] = {2{32'hDEAD_BEEF}};
+    $readmemh({folder, "fourth_rx_words.hex"}, case_fourth_rx_words);
+    $readmemh({folder, "fourth_tx_words.hex"}, case_fourth_tx_words);
+    $readmemh({folder, "fifth_rx_words.hex"}, case_fifth_rx_words);
+    $readmemh({folder, "fifth_tx_words.hex"}, case_fifth_tx_words);
+    if (case_fourth_rx_words[1023] === {2{32'hDEAD_BEEF}} || $isunknown(case_fourth_rx_words[1023])
+        || case_fourth_tx_words[127] === {2{32'hDEAD_BEEF}} || $isunknown(case_fourth_tx_words[127])) begin
+      fail({"case ", name, ": fourth frame's words missing or short"});
+    end
+    if (case_fifth_rx_words[1023] === {2{32'hDEAD_BEEF}} || $isunknown(case_fifth_rx_words[1023])
+        || case_fifth_tx_words[127] === {2{32'hDEAD_BEEF}} || $isunknown(case_fifth_tx_words[127])) begin
+      fail({"case ", name, ": fifth frame's words missing or short"});
+    end
+  endtask
+
   function automatic int case_index(int link, int antenna, int position);
     return link * ANTENNAS * SYMBOL_TONES + antenna * SYMBOL_TONES + position;
   endfunction
@@ -443,6 +513,7 @@
     tx_ready_mode = 0;
     tx_ready_percent = 100;
     case_loaded = 0;
+    alternate_link = -1;
     reset_tx_model();
     for (int link = 0; link < LINKS; link++) begin
       reset_link_model(link);
@@ -1329,12 +1400,12 @@
   endtask
 
   // The case symbols touch groups 0 and 31 only, so only their matrices matter, except in the spread
-  // case, which touches every group. The higher streams go first, so that a write to one matrix macro
-  // that also lands in the other shows.
+  // case, which touches every group, and on the alternate link, which also touches groups 1 and 30.
+  // The higher streams go first, so that a write to one matrix macro that also lands in the other shows.
   task automatic load_case_matrices();
     for (int stream = 3; stream >= 0; stream--) begin
       for (int group = 0; group < 32; group++) begin
-        if (spread_order || group == 0 || group == 31) begin
+        if (spread_order || group == 0 || group == 31 || (alternate_link >= 0 && (group == 1 || group == 30))) begin
           write_matrix(stream * 32 + group, case_matrix[stream * 32 + group]);
         end
       end
@@ -1411,6 +1482,9 @@
     stimulus_t item;
     item.antenna = 3'(antenna);
     item.tone = spread_order ? spread_tone_at(position) : tone_at(position);
+    if (link == alternate_link) begin
+      item.tone = alternate_tone_at(position);
+    end
     item.pilot = pilot;
     item.last = position == SYMBOL_TONES - 1;
     item.gap = '0;
@@ -1647,17 +1721,40 @@
   endfunction
 
   // a frame's words land in the inactive banks, and its commit comes with the next stream
-  function automatic void expect_frame(bit from_case);
+  localparam int WORDS_IDENTITY = 0;
+  localparam int WORDS_CASE = 1;
+  localparam int WORDS_FIRST = 2;
+  localparam int WORDS_SECOND = 3;
+  localparam int WORDS_FOURTH = 4;
+  localparam int WORDS_FIFTH = 5;
+
+  function automatic void expect_frame(int words);
+    logic [63:0] word;
     for (int link = 0; link < LINKS; link++) begin
       frame_commit_due[link] = 1;
       frame_registered_cycle[link] = cycle;
       for (int address = 0; address < 256; address++) begin
-        write_bank(link, address, from_case ? case_rx_words[link * 256 + address] : IDENTITY_WORD, from_case);
+        case (words)
+          WORDS_CASE: word = case_rx_words[link * 256 + address];
+          WORDS_FIRST: word = case_first_rx_words[link * 256 + address];
+          WORDS_SECOND: word = case_second_rx_words[link * 256 + address];
+          WORDS_FOURTH: word = case_fourth_rx_words[link * 256 + address];
+          WORDS_FIFTH: word = case_fifth_rx_words[link * 256 + address];
+          default: word = IDENTITY_WORD;
+        endcase
+        write_bank(link, address, word, words == WORDS_CASE);
       end
       register_commit(link, cycle + 1000, 0, 0);
     end
     for (int index = 0; index < 128; index++) begin
-      stream_expect.push_back(from_case ? case_tx_words[index] : IDENTITY_WORD);
+      case (words)
+        WORDS_CASE: stream_expect.push_back(case_tx_words[index]);
+        WORDS_FIRST: stream_expect.push_back(case_first_tx_words[index]);
+        WORDS_SECOND: stream_expect.push_back(case_second_tx_words[index]);
+        WORDS_FOURTH: stream_expect.push_back(case_fourth_tx_words[index]);
+        WORDS_FIFTH: stream_expect.push_back(case_fifth_tx_words[index]);
+        default: stream_expect.push_back(IDENTITY_WORD);
+      endcase
     end
     stream_expect_known.push_back(1);
   endfunction
@@ -3409,8 +3506,292 @@
     check_nothing_dropped();
   endtask
 
+  // the frame's end is seen at the start of its stream
+  task automatic wait_stream(int streams, int limit, string what);
+    longint start;
+    start = cycle;
+    while (streams_started < streams) begin
+      @(negedge clk);
+      if (cycle - start > limit) begin
+        fail($sformatf("%s: no transmit stream within %0d cycles", what, limit));
+        return;
+      end
+    end
+  endtask
+
+  // A round of case data on every link, whose symbols switch every antenna to the last frame's words.
+  // It starts well after the stream, so that no symbol start is left undecided between two equal words.
+  task automatic apply_frame_words();
+    while (cycle < stream_start_cycle + 2 * COMMIT_LAG + 32) begin
+      @(negedge clk);
+    end
+    for (int link = 0; link < LINKS; link++) begin
+      push_round(link, KIND_CASE_DATA, 0, 0);
+    end
+    wait_drained(20000);
+    if (!all_switched()) begin
+      fail("an antenna did not switch at its first symbol after the frame's commit");
+    end
+  endtask
+
+  task automatic expect_status(int link, logic [31:0] mask, logic [31:0] value, string what);
+    ring_expect(hop_of_link(link), REG_STATUS, mask, value, $sformatf("STATUS of partition %0d %s", link, what));
+  endtask
+
+  // Partition 3 has no enabled antenna when the first frame starts. Antenna 0 is enabled during the
+  // frame, and its pilot symbol is sent a pair at a time until the frame ends, then at once. In the
+  // alternate order every pair closes a group sum, so a release inside the symbol loses the sums before it.
+  localparam int LATE_SYMBOL_FROM = 28000;
+  localparam int LATE_PAIR_CYCLES = 96;
+
+  task automatic test_late_enable();
+    longint begun;
+    longint first_tone;
+    int position;
+    next_scenario();
+    load_case("late_enable");
+    load_earlier_frames("late_enable", 1);
+    power_on();
+    check_node_ids();
+    load_case_matrices();
+    enable_antennas(8'hFF, 8'hFF, 8'hFF, 8'h00);
+    enable_solver();
+    for (int link = 0; link < LINKS; link++) begin
+      push_round(link, KIND_CASE_DATA, 0, 0);
+      if (link < 3) begin
+        push_round(link, KIND_CASE_PILOT, 1, 0);
+      end
+    end
+    expect_frame(WORDS_FIRST);
+    wait_frame_running(20000);
+    begun = cycle;
+    ring_write(hop_of_link(3), REG_ANTENNA_ENABLE, 32'h01);
+    wait_drained(20000);
+    expect_status(3, 32'hFF00_0003, 32'h0000_0002, "enabled during the frame");
+
+    while (cycle < begun + LATE_SYMBOL_FROM) begin
+      @(negedge clk);
+    end
+    position = 0;
+    first_tone = -1;
+    while (streams_started == 0 && position < SYMBOL_TONES - 2) begin
+      queue_command(3, 0, KIND_CASE_PILOT, 1, position, position + 2, 0, SHAPE_TONES, 0, position == 0);
+      position += 2;
+      wait_cycles(LATE_PAIR_CYCLES);
+      if (first_tone < 0) begin
+        first_tone = mark_cycle[3];
+      end
+    end
+    queue_command(3, 0, KIND_CASE_PILOT, 1, position, SYMBOL_TONES, 0, SHAPE_TONES, 0, 1);
+    wait_drained(20000);
+    if (streams_started != 1 || first_tone + 64 > stream_start_cycle || mark_cycle[3] < stream_start_cycle + 64) begin
+      fail($sformatf("the pilot symbol from cycle %0d to %0d did not run across the frame end at %0d", first_tone,
+                     mark_cycle[3], stream_start_cycle));
+    end else begin
+      note($sformatf("pilot symbol of partition 3 from cycle %0d to %0d, %0d pairs before the frame end at %0d",
+                     first_tone, mark_cycle[3], position / 2, stream_start_cycle));
+    end
+    expect_status(3, 32'hFF00_0003, 32'h0100_0003, "after its pilot symbol (done, enabled, antenna 0 complete)");
+    for (int link = 0; link < 3; link++) begin
+      expect_status(link, 32'hFF00_0003, 32'h0000_0002, "released at the frame end");
+    end
+
+    // the second frame takes the whole symbol
+    apply_frame_words();
+    expect_frame(WORDS_CASE);
+    for (int link = 0; link < 3; link++) begin
+      push_round(link, KIND_CASE_PILOT, 1, 0);
+    end
+    wait_stream(2, 120000, "second frame");
+    apply_frame_words();
+    check_case_frame_words();
+    for (int link = 0; link < LINKS; link++) begin
+      expect_status(link, 32'hFF00_0001, 32'h0000_0000, "after the second frame (released)");
+    end
+    ring_expect(HOP_TOP, REG_SOLVER_STATUS, 32'hFFFF_0003, 32'h0002_0000, "SOLVER_STATUS after two frames");
+    check_pair_errors();
+    check_nothing_dropped();
+  endtask
+
+  // A ring write to partition 3 reaches its register RING_CORE_EDGES clk edges after the first clk edge
+  // that follows the ring edge RING_REQUEST_PERIODS ring periods after its first byte, at any phase of
+  // the two clocks. The start condition holds DONE_TO_START edges after the first tone of the pair that
+  // completes the last partition, and a symbol's first tone is decided TONE_TO_DECISION edges after it.
+  localparam real RING_REQUEST_PERIODS = 12.5;
+  localparam int  RING_CORE_EDGES = 4;
+  localparam int  DONE_TO_START = 14;
+  localparam int  TONE_TO_DECISION = 2;
+
+  realtime clk_rise_last;
+  realtime clk_rise_period;
+
+  always @(posedge clk) begin
+    clk_rise_period = $realtime - clk_rise_last;
+    clk_rise_last = $realtime;
+  end
+
+  // a command queued at the falling edge of cycle c, after first_gap idle cycles, transfers at c + 2 + first_gap
+  task automatic queue_at(longint at, int link, int antenna, int from, int to, bit mark);
+    while (cycle < at - 2 - 4) begin
+      @(negedge clk);
+    end
+    if (at - 2 < cycle) begin
+      fail($sformatf("a pilot pair due at cycle %0d is queued too late", at));
+    end
+    queue_command(link, antenna, KIND_CASE_PILOT, 1, from, to, int'(at - 2 - cycle), SHAPE_TONES, 0, mark);
+  endtask
+
+  // Partition 0 is short of its last pilot pair and partition 3 has no enabled antenna. The enable of
+  // antenna 0 of partition 3 is aimed at the start cycle that the last pair brings, and the first tone
+  // of antenna 0's pilot symbol is decided in that cycle, so it is accumulated only if the write has
+  // reached the partition by then.
+  task automatic enable_in_start_cycle(output longint landing);
+    realtime request_time;
+    fork
+      ring_write(hop_of_link(3), REG_ANTENNA_ENABLE, 32'h01);
+    join_none
+    wait (ring_in_start === 1'b1 && ring_in_valid === 1'b1);
+    request_time = $realtime + RING_REQUEST_PERIODS * ring_period_ns;
+    @(negedge clk);
+    landing = cycle + longint'($floor((request_time - clk_rise_last) / clk_rise_period)) + RING_CORE_EDGES;
+    queue_at(landing - DONE_TO_START, 0, 7, SYMBOL_TONES - 2, SYMBOL_TONES, 1);
+    queue_at(landing - TONE_TO_DECISION, 3, 0, 0, 2, 1);
+    queue_command(3, 0, KIND_CASE_PILOT, 1, 2, SYMBOL_TONES, 0, SHAPE_TONES, 0, 0);
+    wait (ring_served == ring_requests);
+    if (mark_cycle[0] != landing - DONE_TO_START + 1 || mark_cycle[3] != landing - TONE_TO_DECISION + 1) begin
+      fail($sformatf("the last pilot pair of partition 0 and the first of partition 3 transfer at cycles %0d and %0d, not %0d and %0d",
+                     mark_cycle[0] - 1, mark_cycle[3] - 1, landing - DONE_TO_START, landing - TONE_TO_DECISION));
+    end
+  endtask
+
+  // Partition 1 is held and then disabled, antenna 0 of partition 3 is enabled in the start cycle of
+  // the first frame and its pilot symbol completes early in that frame, and antenna 0 of partition 2
+  // is enabled during the frame and disabled inside its pilot symbol. Partition 2 stays disabled for
+  // two frame ends, and holds its antenna 1 alone in the third frame.
+  task automatic test_taking_part();
+    longint landing;
+    next_scenario();
+    load_case("taking_part");
+    load_earlier_frames("taking_part", 2);
+    load_later_frames("taking_part");
+    power_on();
+    check_node_ids();
+    load_case_matrices();
+    enable_antennas(8'hFF, 8'hFF, 8'h00, 8'h00);
+    enable_solver();
+    for (int link = 0; link < LINKS; link++) begin
+      push_round(link, KIND_CASE_DATA, 0, 0);
+    end
+    push_round(1, KIND_CASE_PILOT, 1, 0);
+    wait_drained(20000);
+    ring_write(hop_of_link(1), REG_ANTENNA_ENABLE, 32'h00);
+    expect_status(1, 32'hFF00_0003, 32'hFF00_0001, "held with no enabled antenna");
+
+    for (int antenna = 0; antenna < ANTENNAS - 1; antenna++) begin
+      push_symbol(0, antenna, KIND_CASE_PILOT, 1, 0);
+    end
+    push_tones(0, ANTENNAS - 1, KIND_CASE_PILOT, 1, 0, SYMBOL_TONES - 2, 0);
+    wait_drained(20000);
+    expect_status(0, 32'hFF00_0003, 32'h7F00_0002, "short of its last pilot pair");
+    expect_frame(WORDS_FIRST);
+    enable_in_start_cycle(landing);
+    ring_expect(HOP_TOP, REG_SOLVER_STATUS, 32'h0000_0001, 32'h0000_0001,
+                "SOLVER_STATUS before the pilot symbol of partition 3 ends");
+
+    // disabled inside the symbol, which still runs to its last tone
+    ring_write(hop_of_link(2), REG_ANTENNA_ENABLE, 32'h01);
+    push_tones(2, 0, KIND_CASE_PILOT, 1, 0, 100, 0);
+    push_tones(2, 0, KIND_CASE_PILOT, 1, 100, SYMBOL_TONES, 400);
+    ring_write(hop_of_link(2), REG_ANTENNA_ENABLE, 32'h00);
+    wait_drained(20000);
+    expect_status(2, 32'hFF00_0003, 32'h0100_0000, "complete with no enabled antenna");
+    expect_status(3, 32'hFF00_0003, 32'h0100_0003, "held during the frame that started without it");
+
+    wait_stream(1, 120000, "first frame");
+    expect_status(0, 32'hFF00_0003, 32'h0000_0002, "after the first frame (released)");
+    expect_status(1, 32'hFF00_0003, 32'h0000_0000, "after the first frame (released)");
+    expect_status(2, 32'hFF00_0003, 32'h0000_0000, "after the first frame (released, symbol cleared)");
+    expect_status(3, 32'hFF00_0003, 32'h0100_0003, "after the first frame (kept)");
+
+    apply_frame_words();
+    expect_frame(WORDS_SECOND);
+    push_round(0, KIND_CASE_PILOT, 1, 1);
+    wait_drained(20000);
+    wait_frame_running(60000);
+    note($sformatf("the second frame runs %0d cycles after the last tone of its collection", cycle - mark_cycle[0]));
+    wait_stream(2, 120000, "second frame");
+    expect_status(2, 32'hFF00_0003, 32'h0000_0000, "after the second frame");
+    expect_status(3, 32'hFF00_0003, 32'h0000_0002, "after the second frame (released)");
+
+    apply_frame_words();
+    ring_write(hop_of_link(2), REG_ANTENNA_ENABLE, 32'h02);
+    push_symbol(2, 1, KIND_CASE_PILOT, 1, 0);
+    push_symbol(3, 0, KIND_CASE_PILOT, 1, 0);
+    expect_frame(WORDS_CASE);
+    push_round(0, KIND_CASE_PILOT, 1, 0);
+    wait_stream(3, 120000, "third frame");
+    apply_frame_words();
+    check_case_frame_words();
+    for (int link = 0; link < LINKS; link++) begin
+      expect_status(link, 32'h0000_0001, 32'h0000_0000, "after the third frame (released)");
+    end
+    ring_expect(HOP_TOP, REG_SOLVER_STATUS, 32'hFFFF_0003, 32'h0003_0000, "SOLVER_STATUS after three frames");
+    held_through_frame_end();
+    check_pair_errors();
+    check_nothing_dropped();
+  endtask
+
+  // A frame end commits every antenna, which switches at its next symbol start, so within a symbol
+  // of it no frame starts on a partition that the end did not release. Partitions 2 and 3 are disabled
+  // and partition 0 starts the fourth frame alone. Antenna 0 of partition 1, disabled since before
+  // the first frame, is enabled during it and completes its pilot symbol, and partition 0 is disabled
+  // before the end, so partition 1 alone is enabled and held when the frame ends.
+  localparam int SYMBOL_CYCLES = 43868;
+  localparam int STATUS_READ_MARGIN = 1000;
+  localparam int WAIT_END_LIMIT = 2000;
+
+  task automatic held_through_frame_end();
+    longint fourth_end;
+    ring_write(hop_of_link(2), REG_ANTENNA_ENABLE, 32'h00);
+    ring_write(hop_of_link(3), REG_ANTENNA_ENABLE, 32'h00);
+    expect_frame(WORDS_FOURTH);
+    push_round(0, KIND_CASE_PILOT, 1, 0);
+    wait_frame_running(60000);
+    ring_write(hop_of_link(1), REG_ANTENNA_ENABLE, 32'h01);
+    push_symbol(1, 0, KIND_CASE_PILOT, 1, 0);
+    wait_drained(20000);
+    ring_write(hop_of_link(0), REG_ANTENNA_ENABLE, 32'h00);
+    ring_expect(HOP_TOP, REG_SOLVER_STATUS, 32'hFFFF_0001, 32'h0003_0001, "SOLVER_STATUS after partition 0 is disabled");
+    expect_status(1, 32'hFF00_0003, 32'h0100_0003, "held during the fourth frame that started without it");
+
+    wait_stream(4, 120000, "fourth frame");
+    fourth_end = stream_start_cycle;
+    expect_status(0, 32'hFF00_0003, 32'h0000_0000, "after the fourth frame (released)");
+    expect_status(1, 32'hFF00_0003, 32'h0100_0003, "after the fourth frame (kept)");
+    expect_status(2, 32'hFF00_0003, 32'h0000_0000, "after the fourth frame (released)");
+    expect_status(3, 32'hFF00_0003, 32'h0000_0000, "after the fourth frame (released)");
+    apply_frame_words();
+
+    // The stream starts a few cycles after the frame end, so a read issued this early is answered
+    // from inside the symbol. A frame started since the end is either running or counted.
+    expect_frame(WORDS_FIFTH);
+    while (cycle < fourth_end + SYMBOL_CYCLES - STATUS_READ_MARGIN) begin
+      @(negedge clk);
+    end
+    ring_expect(HOP_TOP, REG_SOLVER_STATUS, 32'hFFFF_0001, 32'h0004_0000,
+                $sformatf("SOLVER_STATUS %0d cycles after the fourth frame end", cycle - fourth_end));
+    wait_frame_running(STATUS_READ_MARGIN + WAIT_END_LIMIT);
+    note($sformatf("the fifth frame runs %0d cycles after the fourth frame's stream started", cycle - fourth_end));
+    wait_stream(5, 120000, "fifth frame");
+    apply_frame_words();
+    expect_status(1, 32'hFF00_0003, 32'h0000_0002, "after the fifth frame (released)");
+    ring_expect(HOP_TOP, REG_SOLVER_STATUS, 32'hFFFF_0003, 32'h0005_0000, "SOLVER_STATUS after five frames");
+  endtask
+
   // watchdog and run selection
   longint watchdog_cycles;
+  string  next_test;
+  int     parts;
 
   task automatic finish_run();
     finished = 1;
@@ -3441,7 +3822,25 @@
       end
     end
     #1;
-    case (test_name)
+
+    // +then names a second scenario for the same run, which starts from a power-on reset
+    parts = $value$plusargs("then=%s", next_test) ? 2 : 1;
+    for (int part = 0; part < parts; part++) begin
+      if (part > 0) begin
+        claim_stimulus();
+        feeding = 0;
+        wait_drained(20000);
+        next_scenario();
+        test_name = next_test;
+        note("second scenario");
+      end
+      run_test(test_name);
+    end
+    finish_run();
+  end
+
+  task automatic run_test(string name);
+    case (name)
       "workload": test_workload();
       "backpressure": test_backpressure();
       "broken_pair": test_broken_pair();
@@ -3464,10 +3863,11 @@
       "reset_ring": test_reset(0, 1);
       "reset_both": test_reset(1, 1);
       "stream_stall": test_stream_stall();
-      default: fail({"no run named ", test_name});
+      "late_enable": test_late_enable();
+      "taking_part": test_taking_part();
+      default: fail({"no run named ", name});
     endcase
-    finish_run();
-  end
+  endtask
 
   always @(posedge clk) begin
     if (cycle > watchdog_cycles && !finished) begin
