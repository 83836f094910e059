`timescale 1ns/1ps

module iqc_tb;

  import iqc_tb_pkg::*;

  // run selection
  string test_name;
  real clk_period_ns;
  real ring_period_ns;
  int fail_count;
  bit finished;

  initial begin
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    clk_period_ns = 0.8138;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    ring_period_ns = 6.5104;
    fail_count = 0;
    finished = 0;
  end

  // clocks
  logic clk;
  logic ring_clk;

  initial begin
    clk = 1'b0;
    #0.1;
    forever begin
      #(clk_period_ns / 2.0) clk = 1'b1;
      #(clk_period_ns / 2.0) clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #0.37;
    forever begin
      #(ring_period_ns / 2.0) ring_clk = 1'b1;
      #(ring_period_ns / 2.0) ring_clk = 1'b0;
    end
  end

  // design under test
  logic        rst_n;
  logic        ring_rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  logic [31:0] in_data [LINKS];
  logic [2:0]  in_antenna [LINKS];
  logic [11:0] in_tone [LINKS];
  logic        in_pilot [LINKS];
  logic        in_last [LINKS];
  logic        in_valid [LINKS];
  logic        in_ready [LINKS];

  logic [31:0] out_data [LINKS];
  logic [2:0]  out_antenna [LINKS];
  logic [11:0] out_tone [LINKS];
  logic        out_pilot [LINKS];
  logic        out_last [LINKS];
  logic        out_valid [LINKS];
  logic        out_ready [LINKS];

  logic [63:0] tx_data;
  logic [6:0]  tx_index;
  logic        tx_valid;
  logic        tx_ready;

  logic [7:0]  ring_in_data;
  logic        ring_in_start;
  logic        ring_in_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_start;
  logic        ring_out_valid;

  iqc_top dut (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .tone_in0_data    (in_data[0]),
    .tone_in0_antenna (in_antenna[0]),
    .tone_in0_tone    (in_tone[0]),
    .tone_in0_pilot   (in_pilot[0]),
    .tone_in0_last    (in_last[0]),
    .tone_in0_valid   (in_valid[0]),
    .tone_in0_ready   (in_ready[0]),
    .tone_in1_data    (in_data[1]),
    .tone_in1_antenna (in_antenna[1]),
    .tone_in1_tone    (in_tone[1]),
    .tone_in1_pilot   (in_pilot[1]),
    .tone_in1_last    (in_last[1]),
    .tone_in1_valid   (in_valid[1]),
    .tone_in1_ready   (in_ready[1]),
    .tone_in2_data    (in_data[2]),
    .tone_in2_antenna (in_antenna[2]),
    .tone_in2_tone    (in_tone[2]),
    .tone_in2_pilot   (in_pilot[2]),
    .tone_in2_last    (in_last[2]),
    .tone_in2_valid   (in_valid[2]),
    .tone_in2_ready   (in_ready[2]),
    .tone_in3_data    (in_data[3]),
    .tone_in3_antenna (in_antenna[3]),
    .tone_in3_tone    (in_tone[3]),
    .tone_in3_pilot   (in_pilot[3]),
    .tone_in3_last    (in_last[3]),
    .tone_in3_valid   (in_valid[3]),
    .tone_in3_ready   (in_ready[3]),
    .tone_out0_data    (out_data[0]),
    .tone_out0_antenna (out_antenna[0]),
    .tone_out0_tone    (out_tone[0]),
    .tone_out0_pilot   (out_pilot[0]),
    .tone_out0_last    (out_last[0]),
    .tone_out0_valid   (out_valid[0]),
    .tone_out0_ready   (out_ready[0]),
    .tone_out1_data    (out_data[1]),
    .tone_out1_antenna (out_antenna[1]),
    .tone_out1_tone    (out_tone[1]),
    .tone_out1_pilot   (out_pilot[1]),
    .tone_out1_last    (out_last[1]),
    .tone_out1_valid   (out_valid[1]),
    .tone_out1_ready   (out_ready[1]),
    .tone_out2_data    (out_data[2]),
    .tone_out2_antenna (out_antenna[2]),
    .tone_out2_tone    (out_tone[2]),
    .tone_out2_pilot   (out_pilot[2]),
    .tone_out2_last    (out_last[2]),
    .tone_out2_valid   (out_valid[2]),
    .tone_out2_ready   (out_ready[2]),
    .tone_out3_data    (out_data[3]),
    .tone_out3_antenna (out_antenna[3]),
    .tone_out3_tone    (out_tone[3]),
    .tone_out3_pilot   (out_pilot[3]),
    .tone_out3_last    (out_last[3]),
    .tone_out3_valid   (out_valid[3]),
    .tone_out3_ready   (out_ready[3]),
    .tx_coef_data     (tx_data),
    .tx_coef_index    (tx_index),
    .tx_coef_valid    (tx_valid),
    .tx_coef_ready    (tx_ready),
    .ring_in_data     (ring_in_data),
    .ring_in_start    (ring_in_start),
    .ring_in_valid    (ring_in_valid),
    .ring_out_data    (ring_out_data),
    .ring_out_start   (ring_out_start),
    .ring_out_valid   (ring_out_valid)
  );

  // reporting
  longint cycle;
  longint ring_cycle;

  function automatic void fail(string message);
    fail_count++;
    $display("BENCH FAIL %s: cycle %0d: %s", test_name, cycle, message);
  endfunction

  function automatic void note(string message);
    $display("note %s: cycle %0d: %s", test_name, cycle, message);
  endfunction

  // random numbers of the bench's own, so runs repeat in every simulator
  logic [63:0] stimulus_random_state;
  logic [63:0] ready_random_state;

  function automatic logic [31:0] next_random(inout logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[31:0];
  endfunction

  // The feed and the test share the stimulus state, so they must never act in one time step:
  // the simulator may run them in either order, and the stimulus would then depend on the build.
  localparam int OWNER_FEED = 1;
  localparam int OWNER_TEST = 2;

  bit      in_feed;
  realtime stimulus_claim_time = -1.0;
  int      stimulus_claim_owner;

  function automatic void claim_stimulus();
    int owner;
    owner = in_feed ? OWNER_FEED : OWNER_TEST;
    if ($realtime == stimulus_claim_time && owner != stimulus_claim_owner) begin
      fail("stimulus touched by the feed and the test in one time step");
    end
    stimulus_claim_time = $realtime;
    stimulus_claim_owner = owner;
  endfunction

  function automatic logic [31:0] stimulus_word();
    claim_stimulus();
    return next_random(stimulus_random_state);
  endfunction

  function automatic int stimulus_random(int range);
    return int'(stimulus_word() % 32'(range));
  endfunction

  // case files
  logic [31:0]  case_tones [CASE_TONES];
  logic [31:0]  case_data [CASE_TONES];
  logic [31:0]  case_data_out [CASE_TONES];
  logic [255:0] case_matrix [128];
  logic [63:0]  case_rx_words [1024];
  logic [63:0]  case_tx_words [128];
  logic [63:0]  case_first_rx_words [1024];
  logic [63:0]  case_first_tx_words [128];
  logic [63:0]  case_second_rx_words [1024];
  logic [63:0]  case_second_tx_words [128];
  logic [63:0]  case_fourth_rx_words [1024];
  logic [63:0]  case_fourth_tx_words [128];
  logic [63:0]  case_fifth_rx_words [1024];
  logic [63:0]  case_fifth_tx_words [128];
  bit           case_loaded;

  // The spread case puts its pilots in every group pair, with the tone of index i at magnitude
  // 128 (i mod 16) + 1 + i / 16, so that every pair of the frame solves.
  bit spread_order;

  function automatic logic [11:0] spread_tone_at(int position);
    int index;
    int magnitude;
    index = position / 2;
    if (index == 0) begin
      return 12'd0;
    end
    magnitude = 128 * (index % 16) + 1 + index / 16;
    return position % 2 == 1 ? 12'(-magnitude) : 12'(magnitude);
  endfunction

  // In the late enable case, link 3 sends its pairs in the order of the scattered symbols, alternating
  // between groups 0 and 1, so that every pair closes a group sum.
  int alternate_link;

  function automatic logic [11:0] alternate_tone_at(int position);
    int magnitude;
    magnitude = position / 4 + 1 + (position % 4 >= 2 ? 128 : 0);
    return position % 2 == 0 ? 12'(magnitude) : 12'(-magnitude);
  endfunction

  task automatic load_case(string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    spread_order = (name == "spread");
    alternate_link = name == "late_enable" ? 3 : -1;
    case_tones[CASE_TONES - 1] = 32'hDEAD_BEEF;
    case_data[CASE_TONES - 1] = 32'hDEAD_BEEF;
    case_data_out[CASE_TONES - 1] = 32'hDEAD_BEEF;
    case_matrix[127] = {8{32'hDEAD_BEEF}};
    case_rx_words[1023] = {2{32'hDEAD_BEEF}};
    case_tx_words[127] = {2{32'hDEAD_BEEF}};
    $readmemh({folder, "tones.hex"}, case_tones);
    $readmemh({folder, "data.hex"}, case_data);
    $readmemh({folder, "data_out.hex"}, case_data_out);
    $readmemh({folder, "matrix.hex"}, case_matrix);
    $readmemh({folder, "rx_words.hex"}, case_rx_words);
    $readmemh({folder, "tx_words.hex"}, case_tx_words);
    case_loaded = 1;
    if (case_tones[CASE_TONES - 1] === 32'hDEAD_BEEF || $isunknown(case_tones[CASE_TONES - 1])) begin
      fail({"case ", name, ": tones.hex missing or short"});
      case_loaded = 0;
    end
    if (case_data[CASE_TONES - 1] === 32'hDEAD_BEEF || $isunknown(case_data[CASE_TONES - 1])) begin
      fail({"case ", name, ": data.hex missing or short"});
      case_loaded = 0;
    end
    if (case_data_out[CASE_TONES - 1] === 32'hDEAD_BEEF || $isunknown(case_data_out[CASE_TONES - 1])) begin
      fail({"case ", name, ": data_out.hex missing or short"});
      case_loaded = 0;
    end
    if (case_matrix[127] === {8{32'hDEAD_BEEF}} || $isunknown(case_matrix[127])) begin
      fail({"case ", name, ": matrix.hex missing or short"});
      case_loaded = 0;
    end
    if (case_rx_words[1023] === {2{32'hDEAD_BEEF}} || $isunknown(case_rx_words[1023])) begin
      fail({"case ", name, ": rx_words.hex missing or short"});
      case_loaded = 0;
    end
    if (case_tx_words[127] === {2{32'hDEAD_BEEF}} || $isunknown(case_tx_words[127])) begin
      fail({"case ", name, ": tx_words.hex missing or short"});
      case_loaded = 0;
    end
  endtask

  // the words of the frames before a case's last
  task automatic load_earlier_frames(string name, int count);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_first_rx_words[1023] = {2{32'hDEAD_BEEF}};
    case_first_tx_words[127] = {2{32'hDEAD_BEEF}};
    $readmemh({folder, "first_rx_words.hex"}, case_first_rx_words);
    $readmemh({folder, "first_tx_words.hex"}, case_first_tx_words);
    if (case_first_rx_words[1023] === {2{32'hDEAD_BEEF}} || $isunknown(case_first_rx_words[1023])) begin
      fail({"case ", name, ": first_rx_words.hex missing or short"});
    end
    if (case_first_tx_words[127] === {2{32'hDEAD_BEEF}} || $isunknown(case_first_tx_words[127])) begin
      fail({"case ", name, ": first_tx_words.hex missing or short"});
    end
    if (count < 2) begin
      return;
    end
    case_second_rx_words[1023] = {2{32'hDEAD_BEEF}};
    case_second_tx_words[127] = {2{32'hDEAD_BEEF}};
    $readmemh({folder, "second_rx_words.hex"}, case_second_rx_words);
    $readmemh({folder, "second_tx_words.hex"}, case_second_tx_words);
    if (case_second_rx_words[1023] === {2{32'hDEAD_BEEF}} || $isunknown(case_second_rx_words[1023])) begin
      fail({"case ", name, ": second_rx_words.hex missing or short"});
    end
    if (case_second_tx_words[127] === {2{32'hDEAD_BEEF}} || $isunknown(case_second_tx_words[127])) begin
      fail({"case ", name, ": second_tx_words.hex missing or short"});
    end
  endtask

  // the words of the two frames after a three-frame case's data symbol
  task automatic load_later_frames(string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_fourth_rx_words[1023] = {2{32'hDEAD_BEEF}};
    case_fourth_tx_words[127] = {2{32'hDEAD_BEEF}};
    case_fifth_rx_words[1023] = {2{32'hDEAD_BEEF}};
    case_fifth_tx_words[127] = {2{32'hDEAD_BEEF}};
    $readmemh({folder, "fourth_rx_words.hex"}, case_fourth_rx_words);
    $readmemh({folder, "fourth_tx_words.hex"}, case_fourth_tx_words);
    $readmemh({folder, "fifth_rx_words.hex"}, case_fifth_rx_words);
    $readmemh({folder, "fifth_tx_words.hex"}, case_fifth_tx_words);
    if (case_fourth_rx_words[1023] === {2{32'hDEAD_BEEF}} || $isunknown(case_fourth_rx_words[1023])
        || case_fourth_tx_words[127] === {2{32'hDEAD_BEEF}} || $isunknown(case_fourth_tx_words[127])) begin
      fail({"case ", name, ": fourth frame's words missing or short"});
    end
    if (case_fifth_rx_words[1023] === {2{32'hDEAD_BEEF}} || $isunknown(case_fifth_rx_words[1023])
        || case_fifth_tx_words[127] === {2{32'hDEAD_BEEF}} || $isunknown(case_fifth_tx_words[127])) begin
      fail({"case ", name, ": fifth frame's words missing or short"});
    end
  endtask

  function automatic int case_index(int link, int antenna, int position);
    return link * ANTENNAS * SYMBOL_TONES + antenna * SYMBOL_TONES + position;
  endfunction

  // reset windows, counted in edges of each domain's clock
  int  core_edges_low;
  int  core_edges_high;
  bit  core_checks_on;
  bit  core_in_reset;
  int  ring_edges_low;
  int  ring_edges_high;
  bit  ring_checks_on;
  bit  ring_in_reset;
  longint core_fall_cycle;
  longint core_rise_cycle;
  longint ring_fall_cycle;
  longint ring_rise_cycle;
  int  core_resets_seen;
  int  ring_resets_seen;

  // a pin low from time zero gives no falling edge, so the first reset clears the synchronizer on the first
  // clock edge instead and acts one edge later
  function automatic int reset_acted_edge(int resets_seen);
    return resets_seen == 0 ? 4 : 3;
  endfunction

  // stimulus and pairing, one set per link
  stimulus_t stimulus [LINKS][$];
  stimulus_t driven [LINKS];
  bit        head_loaded [LINKS];
  int        idle_left [LINKS];

  bit        pending_valid [LINKS];
  stimulus_t pending [LINKS];
  longint    pending_cycle [LINKS];
  bit        check_ready_hold [LINKS];
  bit        in_step [LINKS][ANTENNAS];
  bit        after_last [LINKS][ANTENNAS];
  int        pair_errors_model [LINKS];
  longint    tones_in [LINKS];
  longint    tones_out [LINKS];
  longint    mark_cycle [LINKS];
  bit        first_access_due [LINKS];

  expected_t expected [LINKS][$];

  // egress handshake
  int        ready_mode [LINKS];
  int        ready_percent [LINKS];
  bit        out_held [LINKS];
  logic [31:0] held_data [LINKS];
  logic [16:0] held_fields [LINKS];

  // receive coefficient banks as the ring and the solver wrote them
  logic [63:0] bank_word [LINKS][2][256];
  bit          bank_known [LINKS][2][256];
  bit          bank_from_case [LINKS][2][256];
  bit          bank_paired [LINKS][2][256];
  bit          active_bank [LINKS][ANTENNAS];
  bit          passthrough [LINKS][ANTENNAS];
  bit          commit_pending [LINKS][ANTENNAS];
  longint      commit_low [LINKS][ANTENNAS];
  longint      commit_high [LINKS][ANTENNAS];
  bit          commit_high_known [LINKS][ANTENNAS];
  bit          symbol_undecided [LINKS][ANTENNAS];
  longint      symbol_in_cycle [LINKS][ANTENNAS];
  longint      switch_cycle [LINKS][ANTENNAS];
  longint      kept_cycle [LINKS][ANTENNAS];
  bit          frame_commit_due [LINKS];
  longint      frame_registered_cycle [LINKS];
  int          switched_count [LINKS][ANTENNAS];
  int          data_out_checked;

  // a symbol start at the pin reaches the bank select within a few edges
  localparam int COMMIT_LEAD = 8;
  localparam int COMMIT_LAG = 8;

  // refused offers while a test watches a link
  bit      stall_watch [LINKS];
  longint  stall_edges [LINKS];
  longint  stall_run [LINKS];
  longint  stall_run_most [LINKS];
  longint  stall_starts [LINKS][$];

  // figures
  bit      measure;
  longint  offered_edges [LINKS];
  longint  accepted_edges [LINKS];
  longint  max_latency;

  // transmit stream
  int          tx_ready_mode;
  int          tx_ready_percent;
  bit          tx_in_stream;
  int          tx_next_index;
  int          streams_started;
  int          streams_done;
  longint      stream_first_cycle;
  longint      stream_start_cycle;
  longint      stream_end_cycle;
  bit          tx_held;
  logic [70:0] tx_held_value;
  bit          solver_enable_sent;
  logic [63:0] stream_expect [$];
  bit          stream_expect_known [$];

  function automatic void reset_link_model(int link);
    stimulus[link].delete();
    expected[link].delete();
    head_loaded[link] = 0;
    idle_left[link] = 0;
    pending_valid[link] = 0;
    check_ready_hold[link] = 0;
    pair_errors_model[link] = 0;
    out_held[link] = 0;
    frame_commit_due[link] = 0;
    for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
      in_step[link][antenna] = 0;
      after_last[link][antenna] = 0;
      active_bank[link][antenna] = 0;
      passthrough[link][antenna] = 1;
      commit_pending[link][antenna] = 0;
      commit_high_known[link][antenna] = 0;
      symbol_undecided[link][antenna] = 0;
      kept_cycle[link][antenna] = -1;
      switch_cycle[link][antenna] = -1;
    end
  endfunction

  function automatic void reset_tx_model();
    tx_in_stream = 0;
    tx_next_index = 0;
    tx_held = 0;
    solver_enable_sent = 0;
    stream_expect.delete();
    stream_expect_known.delete();
  endfunction

  initial begin
    cycle = 0;
    ring_cycle = 0;
    core_edges_low = 0;
    core_edges_high = 0;
    core_checks_on = 0;
    core_in_reset = 1;
    ring_edges_low = 0;
    ring_edges_high = 0;
    ring_checks_on = 0;
    ring_in_reset = 1;
    core_resets_seen = 0;
    ring_resets_seen = 0;
    core_fall_cycle = 0;
    core_rise_cycle = 0;
    ring_fall_cycle = 0;
    ring_rise_cycle = 0;
    stimulus_random_state = 64'h9E37_79B9_7F4A_7C15;
    ready_random_state = 64'hD1B5_4A32_D192_ED03;
    measure = 0;
    max_latency = 0;
    data_out_checked = 0;
    streams_started = 0;
    streams_done = 0;
    stream_first_cycle = 0;
    stream_start_cycle = 0;
    stream_end_cycle = 0;
    tx_ready_mode = 0;
    tx_ready_percent = 100;
    case_loaded = 0;
    alternate_link = -1;
    reset_tx_model();
    for (int link = 0; link < LINKS; link++) begin
      reset_link_model(link);
      tones_in[link] = 0;
      tones_out[link] = 0;
      mark_cycle[link] = 0;
      first_access_due[link] = 0;
      ready_mode[link] = 0;
      ready_percent[link] = 100;
      offered_edges[link] = 0;
      accepted_edges[link] = 0;
      stall_watch[link] = 0;
      stall_edges[link] = 0;
      stall_run[link] = 0;
      stall_run_most[link] = 0;
      for (int bank = 0; bank < 2; bank++) begin
        for (int address = 0; address < 256; address++) begin
          bank_known[link][bank][address] = 0;
          bank_from_case[link][bank][address] = 0;
          bank_paired[link][bank][address] = 0;
          bank_word[link][bank][address] = '0;
        end
      end
      in_valid[link] = 0;
      in_data[link] = '0;
      in_antenna[link] = '0;
      in_tone[link] = '0;
      in_pilot[link] = 0;
      in_last[link] = 0;
      out_ready[link] = 1;
    end
    tx_ready = 1;
    ring_in_data = '0;
    ring_in_start = 0;
    ring_in_valid = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    rst_n = 0;
    ring_rst_n = 0;
  end

  // coefficient model
  function automatic void write_bank(int link, int address, logic [63:0] word, bit from_case);
    int antenna;
    int bank;
    antenna = address / 32;
    bank = active_bank[link][antenna] ? 0 : 1;
    bank_word[link][bank][address] = word;
    bank_known[link][bank][address] = 1;
    bank_from_case[link][bank][address] = from_case;
    bank_paired[link][bank][address] = 0;
  endfunction

  // Words that a frame derives from identical pilots on links 0 and 1 are not known to the bench, but
  // must be equal, so the two links' outputs for identical tones are compared with each other.
  logic [31:0] paired_value [$];
  logic [11:0] paired_tone [$];
  int          paired_link [$];
  int          paired_compared;

  function automatic bit uses_paired_word(int link, expected_t entry);
    int antenna;
    int address;
    antenna = int'(entry.antenna);
    address = antenna * 32 + int'(group_of(entry.tone));
    return !passthrough[link][antenna] && bank_paired[link][active_bank[link][antenna]][address];
  endfunction

  function automatic void compare_paired(int link, expected_t entry, logic [31:0] got);
    if (paired_value.size() > 0 && paired_link[0] != link) begin
      if (paired_tone[0] !== entry.tone || paired_value[0] !== got) begin
        fail($sformatf("link %0d antenna %0d tone %0d: output %08h, where link %0d gave %08h for tone %0d of the same input",
                       link, entry.antenna, $signed(entry.tone), got, paired_link[0], paired_value[0],
                       $signed(paired_tone[0])));
      end
      void'(paired_value.pop_front());
      void'(paired_tone.pop_front());
      void'(paired_link.pop_front());
      paired_compared++;
    end else begin
      paired_value.push_back(got);
      paired_tone.push_back(entry.tone);
      paired_link.push_back(link);
    end
  endfunction

  function automatic void register_commit(int link, longint low, longint high, bit high_known);
    for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
      if (!commit_pending[link][antenna]) begin
        commit_pending[link][antenna] = 1;
        commit_low[link][antenna] = low;
        kept_cycle[link][antenna] = -1;
      end
      commit_high[link][antenna] = high;
      commit_high_known[link][antenna] = high_known;
    end
  endfunction

  function automatic void do_switch(int link, int antenna, longint at_cycle);
    active_bank[link][antenna] = !active_bank[link][antenna];
    passthrough[link][antenna] = 0;
    commit_pending[link][antenna] = 0;
    symbol_undecided[link][antenna] = 0;
    switch_cycle[link][antenna] = at_cycle;
    switched_count[link][antenna]++;
    if (at_cycle + COMMIT_LEAD < commit_low[link][antenna]) begin
      fail($sformatf("link %0d antenna %0d switched bank at a symbol from cycle %0d, before the commit at %0d",
                     link, antenna, at_cycle, commit_low[link][antenna]));
    end
  endfunction

  // once the commit's cycle is known, decisions taken by matching are checked against it
  function automatic void settle_commit(int link, longint low, longint high, longint registered);
    for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
      if (commit_pending[link][antenna]) begin
        commit_low[link][antenna] = low;
        commit_high[link][antenna] = high;
        commit_high_known[link][antenna] = 1;
        if (kept_cycle[link][antenna] > high + COMMIT_LAG) begin
          fail($sformatf("link %0d antenna %0d kept its bank for a symbol from cycle %0d, after the commit by %0d",
                         link, antenna, kept_cycle[link][antenna], high));
        end
      end else if (switch_cycle[link][antenna] >= registered && switch_cycle[link][antenna] + COMMIT_LEAD < low) begin
        fail($sformatf("link %0d antenna %0d switched bank at cycle %0d, before the frame end at %0d",
                       link, antenna, switch_cycle[link][antenna], low));
      end
    end
  endfunction

  function automatic void begin_symbol(int link, int antenna, longint in_cycle);
    symbol_undecided[link][antenna] = 0;
    symbol_in_cycle[link][antenna] = in_cycle;
    if (!commit_pending[link][antenna]) begin
      return;
    end
    if (commit_high_known[link][antenna] && in_cycle > commit_high[link][antenna] + COMMIT_LAG) begin
      do_switch(link, antenna, in_cycle);
    end else if (in_cycle + COMMIT_LEAD < commit_low[link][antenna]) begin
      kept_cycle[link][antenna] = in_cycle;
    end else begin
      symbol_undecided[link][antenna] = 1;
    end
  endfunction

  // expected output of one tone, with the antenna's bank as it is or as it will be after its switch
  function automatic bit predict(int link, expected_t entry, bit switched, output logic [31:0] value,
                                 output bit from_case);
    int antenna;
    int address;
    int bank;
    logic [63:0] word;
    antenna = int'(entry.antenna);
    address = antenna * 32 + int'(group_of(entry.tone));
    from_case = 0;
    if (!switched && passthrough[link][antenna]) begin
      word = IDENTITY_WORD;
    end else begin
      bank = active_bank[link][antenna] ^ switched;
      if (!bank_known[link][bank][address]) begin
        value = 'x;
        return 0;
      end
      word = bank_word[link][bank][address];
      from_case = bank_from_case[link][bank][address];
    end
    value = compensate(entry.data, entry.partner, word);
    return 1;
  endfunction

  function automatic void check_output(int link, expected_t entry, logic [31:0] got);
    int antenna;
    logic [31:0] now_value;
    logic [31:0] switched_value;
    bit now_known;
    bit switched_known;
    bit now_case;
    bit switched_case;
    bit now_match;
    bit switched_match;
    bit used_case;
    antenna = int'(entry.antenna);
    if (entry.symbol_start) begin
      begin_symbol(link, antenna, entry.in_cycle);
    end
    now_known = predict(link, entry, 0, now_value, now_case);
    used_case = now_case;
    if (symbol_undecided[link][antenna]) begin
      switched_known = predict(link, entry, 1, switched_value, switched_case);
      now_match = now_known && got === now_value;
      switched_match = switched_known && got === switched_value;
      if (switched_match && !now_match) begin
        do_switch(link, antenna, symbol_in_cycle[link][antenna]);
        used_case = switched_case;
      end else if (now_match && !switched_match) begin
        symbol_undecided[link][antenna] = 0;
        kept_cycle[link][antenna] = symbol_in_cycle[link][antenna];
      end else if (!now_match && !switched_match) begin
        fail($sformatf("link %0d antenna %0d tone %0d: output %08h, expected %08h before or %08h after the bank switch",
                       link, antenna, $signed(entry.tone), got, now_value, switched_value));
        symbol_undecided[link][antenna] = 0;
      end
      if (entry.last && symbol_undecided[link][antenna]) begin
        symbol_undecided[link][antenna] = 0;
        kept_cycle[link][antenna] = symbol_in_cycle[link][antenna];
      end
    end else if (!now_known && uses_paired_word(link, entry)) begin
      compare_paired(link, entry, got);
    end else if (!now_known) begin
      fail($sformatf("link %0d antenna %0d tone %0d: the active bank holds a word never written",
                     link, antenna, $signed(entry.tone)));
    end else if (got !== now_value) begin
      fail($sformatf("link %0d antenna %0d tone %0d: output %08h, expected %08h (x %08h, partner %08h, %s)",
                     link, antenna, $signed(entry.tone), got, now_value, entry.data, entry.partner,
                     passthrough[link][antenna] ? "pass-through" : "compensated"));
    end

    // the model's own outputs for the case data, once the case's words are in use
    if (used_case && entry.source == SOURCE_CASE_DATA && !passthrough[link][antenna]
        && !symbol_undecided[link][antenna]) begin
      data_out_checked++;
      if (got !== case_data_out[entry.position]) begin
        fail($sformatf("link %0d antenna %0d tone %0d: output %08h, data_out.hex gives %08h",
                       link, antenna, $signed(entry.tone), got, case_data_out[entry.position]));
      end
    end
  endfunction

  // input side of one link: pairing as the ingest does it
  function automatic void take_input(int link);
    stimulus_t item;
    stimulus_t first;
    int antenna;
    expected_t entry;
    item = driven[link];
    tones_in[link]++;
    if (item.mark) begin
      mark_cycle[link] = cycle;
    end
    if (pending_valid[link]) begin
      first = pending[link];
      if (pending_cycle[link] == cycle - 1 && item.antenna == first.antenna && item.pilot == first.pilot
          && item.tone == 12'(-first.tone)) begin
        antenna = int'(item.antenna);
        entry.data = first.data;
        entry.partner = item.data;
        entry.antenna = first.antenna;
        entry.tone = first.tone;
        entry.pilot = first.pilot;
        entry.last = first.last;
        entry.symbol_start = in_step[link][antenna] && after_last[link][antenna];
        entry.source = first.source;
        entry.position = first.position;
        entry.in_cycle = 32'(pending_cycle[link]);
        expected[link].push_back(entry);
        if (entry.symbol_start) begin
          after_last[link][antenna] = 0;
        end
        entry.data = item.data;
        entry.partner = first.data;
        entry.tone = item.tone;
        entry.last = item.last;
        entry.symbol_start = 0;
        entry.source = item.source;
        entry.position = item.position;
        entry.in_cycle = 32'(cycle);
        expected[link].push_back(entry);
        if (item.last) begin
          in_step[link][antenna] = 1;
          after_last[link][antenna] = 1;
        end
        pending_valid[link] = 0;
        return;
      end
      drop_pending(link);
    end
    pending[link] = item;
    pending_valid[link] = 1;
    pending_cycle[link] = cycle;
    check_ready_hold[link] = 1;
  endfunction

  function automatic void drop_pending(int link);
    pending_valid[link] = 0;
    if (pair_errors_model[link] < 65535) begin
      pair_errors_model[link]++;
    end
  endfunction

  function automatic void take_output(int link);
    expected_t entry;
    tones_out[link]++;
    if (expected[link].size() == 0) begin
      fail($sformatf("link %0d: tone %0d of antenna %0d leaves with no tone owed (duplicate or invented)",
                     link, $signed(out_tone[link]), out_antenna[link]));
      return;
    end
    entry = expected[link].pop_front();
    if (out_antenna[link] !== entry.antenna || out_tone[link] !== entry.tone || out_pilot[link] !== entry.pilot
        || out_last[link] !== entry.last) begin
      fail($sformatf("link %0d: tone %0d antenna %0d pilot %0d last %0d leaves where tone %0d antenna %0d pilot %0d last %0d is owed",
                     link, $signed(out_tone[link]), out_antenna[link], out_pilot[link], out_last[link],
                     $signed(entry.tone), entry.antenna, entry.pilot, entry.last));
      return;
    end
    check_output(link, entry, out_data[link]);
    if (measure && cycle - longint'(entry.in_cycle) > max_latency) begin
      max_latency = cycle - longint'(entry.in_cycle);
    end
  endfunction

  // transmit stream
  logic [63:0] stream_words [128];
  bit          stream_words_known;

  function automatic void start_stream();
    tx_in_stream = 1;
    tx_next_index = 0;
    streams_started++;
    stream_start_cycle = cycle;
    if (streams_started == 1) begin
      stream_first_cycle = cycle;
    end
    if (stream_expect_known.size() == 0) begin
      fail("a transmit stream starts with no solve frame owed");
      stream_words_known = 0;
    end else begin
      stream_words_known = stream_expect_known.pop_front();
      for (int index = 0; index < 128; index++) begin
        stream_words[index] = stream_expect.pop_front();
      end
    end
    for (int link = 0; link < LINKS; link++) begin
      if (frame_commit_due[link]) begin
        settle_commit(link, cycle - 64, cycle + 32, frame_registered_cycle[link]);
        frame_commit_due[link] = 0;
      end
    end
  endfunction

  function automatic void take_tx_word();
    if (int'(tx_index) != tx_next_index) begin
      fail($sformatf("transmit stream: index %0d where %0d is owed", tx_index, tx_next_index));
    end else if (stream_words_known && tx_data !== stream_words[tx_next_index]) begin
      fail($sformatf("transmit stream: word %0d is %016h, expected %016h", tx_index, tx_data,
                     stream_words[tx_next_index]));
    end
    tx_next_index++;
    if (tx_next_index == 128) begin
      tx_in_stream = 0;
      streams_done++;
      stream_end_cycle = cycle;
    end
  endfunction

  // register shadows, so that writes of an unchanged value can be left out
  logic [31:0] coef_address_shadow [LINKS];
  logic [31:0] coef_low_shadow [LINKS];
  logic [31:0] matrix_address_shadow;
  logic [31:0] matrix_data_shadow [8];

  function automatic void reset_register_shadows();
    for (int link = 0; link < LINKS; link++) begin
      coef_address_shadow[link] = '0;
      coef_low_shadow[link] = '0;
    end
    matrix_address_shadow = '0;
    for (int index = 0; index < 8; index++) begin
      matrix_data_shadow[index] = '0;
    end
  endfunction

  // Partition outputs held by a reset, from the edge at which it takes effect to the end of the first cycle
  // after it. Only those that are also top pins can be seen here: the tone links of every partition and
  // the ring output of u_group3. The corr_ outputs reach the crossbar alone.
  function automatic void check_core_reset_outputs();
    for (int link = 0; link < LINKS; link++) begin
      if (in_ready[link] !== 1'b0) begin
        fail($sformatf("link %0d: tone_in ready high while the core is in reset", link));
      end
      if (out_valid[link] !== 1'b0) begin
        fail($sformatf("link %0d: tone_out valid while the core is in reset", link));
      end
    end
  endfunction

  function automatic void check_ring_reset_outputs();
    if (ring_out_valid !== 1'b0) begin
      fail("ring_out valid while the ring is in reset");
    end
    if (ring_out_start !== 1'b0) begin
      fail("ring_out start while the ring is in reset");
    end
  endfunction

  // every clk edge
  always @(posedge clk) begin
    bit fire;
    bit all_offered;
    cycle = cycle + 1;

    if (rst_n !== 1'b1) begin
      if (core_edges_high > 0 || core_edges_low == 0) begin
        core_edges_low = 0;
        core_edges_high = 0;
        core_fall_cycle = cycle;
      end
      core_edges_low++;
    end else begin
      if (core_edges_high == 0) begin
        core_rise_cycle = cycle;
      end
      core_edges_high++;
    end
    // the synchronous reset ends at the third edge after the pin rises, and the registered ready rises after the fourth
    core_in_reset = (rst_n !== 1'b1) ? (core_edges_low >= reset_acted_edge(core_resets_seen)) : (core_edges_high <= 4);

    // flush everything in flight once the synchronous reset has acted
    if (rst_n !== 1'b1 && core_edges_low == reset_acted_edge(core_resets_seen)) begin
      core_checks_on = 1;
      core_resets_seen++;
      for (int link = 0; link < LINKS; link++) begin
        reset_link_model(link);
      end
      reset_tx_model();
      reset_register_shadows();
    end
    if (rst_n === 1'b1 && core_edges_high == 1) begin
      for (int link = 0; link < LINKS; link++) begin
        first_access_due[link] = 1;
      end
    end

    if (core_checks_on && core_in_reset) begin
      check_core_reset_outputs();
    end

    all_offered = 1;
    for (int link = 0; link < LINKS; link++) begin
      all_offered = all_offered && in_valid[link];
    end

    for (int link = 0; link < LINKS; link++) begin
      fire = in_valid[link] && in_ready[link] === 1'b1;
      if (core_checks_on) begin
        if ($isunknown(in_ready[link]) || $isunknown(out_valid[link])) begin
          fail($sformatf("link %0d: ready or valid unknown", link));
        end
        if (check_ready_hold[link] && !core_in_reset && rst_n === 1'b1 && in_ready[link] !== 1'b1) begin
          fail($sformatf("link %0d: ready fell right after a pair's first tone", link));
        end
        check_ready_hold[link] = 0;

        if (first_access_due[link] && rst_n === 1'b1 && core_edges_high >= 5) begin
          if (in_valid[link] && !fire) begin
            fail($sformatf("link %0d: a tone offered through the reset is not taken at the fifth edge after it", link));
          end
          first_access_due[link] = 0;
        end

        if (stall_watch[link] && in_valid[link] && in_ready[link] !== 1'b1) begin
          stall_edges[link]++;
          stall_run[link]++;
          if (stall_run[link] == 1) begin
            stall_starts[link].push_back(cycle);
          end
          if (stall_run[link] > stall_run_most[link]) begin
            stall_run_most[link] = stall_run[link];
          end
        end else if (fire) begin
          stall_run[link] = 0;
        end

        if (measure && all_offered) begin
          offered_edges[link]++;
          if (fire) begin
            accepted_edges[link]++;
          end
        end

        if (fire && !core_in_reset) begin
          take_input(link);
        end else if (pending_valid[link] && pending_cycle[link] != cycle) begin
          drop_pending(link);
        end

        if (out_valid[link] === 1'b1 && !core_in_reset) begin
          if (out_held[link] && (out_data[link] !== held_data[link]
              || {out_antenna[link], out_tone[link], out_pilot[link], out_last[link]} !== held_fields[link])) begin
            fail($sformatf("link %0d: tone_out changed while waiting for ready", link));
          end
          if (out_ready[link]) begin
            take_output(link);
          end
          out_held[link] = !out_ready[link];
          held_data[link] = out_data[link];
          held_fields[link] = {out_antenna[link], out_tone[link], out_pilot[link], out_last[link]};
        end else begin
          if (out_held[link] && !core_in_reset && rst_n === 1'b1) begin
            fail($sformatf("link %0d: tone_out valid fell without a transfer", link));
          end
          out_held[link] = 0;
        end
      end

      // next stimulus
      if (fire && head_loaded[link] && stimulus[link].size() > 0) begin
        void'(stimulus[link].pop_front());
        head_loaded[link] = 0;
      end
      if (!head_loaded[link] && stimulus[link].size() > 0) begin
        idle_left[link] = int'(stimulus[link][0].gap);
        head_loaded[link] = 1;
      end
      if (head_loaded[link] && idle_left[link] > 0) begin
        idle_left[link]--;
        in_valid[link] <= 1'b0;
      end else if (head_loaded[link]) begin
        driven[link] = stimulus[link][0];
        in_valid[link] <= 1'b1;
        in_data[link] <= driven[link].data;
        in_antenna[link] <= driven[link].antenna;
        in_tone[link] <= driven[link].tone;
        in_pilot[link] <= driven[link].pilot;
        in_last[link] <= driven[link].last;
      end else begin
        in_valid[link] <= 1'b0;
      end

      case (ready_mode[link])
        0: out_ready[link] <= 1'b1;
        1: out_ready[link] <= (next_random(ready_random_state) % 100) < 32'(ready_percent[link]);
        default: out_ready[link] <= 1'b0;
      endcase
    end

    // transmit coefficient stream
    if (core_checks_on) begin
      if ($isunknown(tx_valid)) begin
        fail("tx_coef valid unknown");
      end
      if (core_in_reset && tx_valid !== 1'b0) begin
        fail("tx_coef valid while the core is in reset");
      end
      if (tx_valid === 1'b1 && !core_in_reset) begin
        if (!solver_enable_sent) begin
          fail("tx_coef valid with the solver never enabled since reset");
        end
        if (tx_held && {tx_index, tx_data} !== tx_held_value) begin
          fail("tx_coef changed while waiting for ready");
        end
        if (!tx_in_stream) begin
          start_stream();
        end
        if (tx_ready) begin
          take_tx_word();
        end
        tx_held = !tx_ready;
        tx_held_value = {tx_index, tx_data};
      end else begin
        if (tx_held && !core_in_reset && rst_n === 1'b1) begin
          fail("tx_coef valid fell without a transfer");
        end
        tx_held = 0;
      end
    end
    case (tx_ready_mode)
      0: tx_ready <= 1'b1;
      1: tx_ready <= (next_random(ready_random_state) % 100) < 32'(tx_ready_percent);
      default: tx_ready <= 1'b0;
    endcase
  end

  // ring receiver
  logic [55:0] ring_packets [$];
  longint      ring_packet_cycle [$];
  bit          ring_collecting;
  int          ring_bytes;
  logic [55:0] ring_assembly;
  longint      ring_assembly_cycle;

  initial begin
    ring_collecting = 0;
    ring_bytes = 0;
  end

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;

    if (ring_rst_n !== 1'b1) begin
      if (ring_edges_high > 0 || ring_edges_low == 0) begin
        ring_edges_low = 0;
        ring_edges_high = 0;
        ring_fall_cycle = cycle;
      end
      ring_edges_low++;
    end else begin
      if (ring_edges_high == 0) begin
        ring_rise_cycle = cycle;
      end
      ring_edges_high++;
    end
    ring_in_reset = (ring_rst_n !== 1'b1) ? (ring_edges_low >= reset_acted_edge(ring_resets_seen)) : (ring_edges_high <= 3);

    if (ring_rst_n !== 1'b1 && ring_edges_low == reset_acted_edge(ring_resets_seen)) begin
      ring_checks_on = 1;
      ring_resets_seen++;
      ring_collecting = 0;
    end

    if (ring_checks_on) begin
      if ($isunknown(ring_out_valid)) begin
        fail("ring_out valid unknown");
      end
      if (ring_in_reset || (ring_rst_n === 1'b1 && ring_edges_high == 4)) begin
        check_ring_reset_outputs();
      end
      if (!ring_in_reset && ring_out_valid === 1'b1) begin
        if (ring_out_start) begin
          if (ring_collecting) begin
            fail($sformatf("ring_out: a packet starts after only %0d bytes of the last", ring_bytes));
          end
          ring_collecting = 1;
          ring_bytes = 0;
          ring_assembly_cycle = cycle;
        end else if (!ring_collecting) begin
          fail("ring_out: a byte outside any packet");
        end
        if (ring_collecting) begin
          ring_assembly[8 * ring_bytes +: 8] = ring_out_data;
          ring_bytes++;
          if (ring_bytes == 7) begin
            ring_packets.push_back(ring_assembly);
            ring_packet_cycle.push_back(ring_assembly_cycle);
            ring_collecting = 0;
          end
        end
      end else if (!ring_in_reset && ring_collecting) begin
        fail($sformatf("ring_out: valid falls after %0d bytes of a packet", ring_bytes));
        ring_collecting = 0;
      end
    end
  end

  // reset pins move only well away from every clock edge. A pin that changes in the time step of an
  // edge leaves the edge count to the simulator's event order, which differs between the RTL and the
  // netlist that the synthesis front end writes.
  realtime clk_edge_last;
  realtime clk_edge_before;
  realtime ring_edge_last;
  realtime ring_edge_before;

  initial begin
    clk_edge_last = 0.0;
    clk_edge_before = 0.0;
    ring_edge_last = 0.0;
    ring_edge_before = 0.0;
  end

  always @(clk) begin
    clk_edge_before = clk_edge_last;
    clk_edge_last = $realtime;
  end

  always @(ring_clk) begin
    ring_edge_before = ring_edge_last;
    ring_edge_last = $realtime;
  end

  function automatic bit near_edge(realtime last, realtime previous);
    realtime now;
    now = $realtime;
    return (now - last < 0.03) || (last + (last - previous) - now < 0.03);
  endfunction

  task automatic clear_of_edges();
    while (near_edge(clk_edge_last, clk_edge_before) || near_edge(ring_edge_last, ring_edge_before)) begin
      #0.04;
    end
  endtask

  // ring master, driving on falling edges so that nothing races the monitors
  task automatic ring_send(logic [55:0] packet, output longint send_cycle);
    @(negedge ring_clk);
    // the first byte lands on the first edge after the ring's synchronous reset ends, the fourth after the pin rises
    while (!(ring_rst_n === 1'b1 && ring_edges_high >= 3)) begin
      @(negedge ring_clk);
    end
    send_cycle = cycle;
    // a ring reset clears the master as well, so the rest of the packet is never sent
    for (int index = 0; index < 7 && ring_rst_n === 1'b1; index++) begin
      ring_in_valid = 1'b1;
      ring_in_start = index == 0;
      ring_in_data = packet[8 * index +: 8];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic ring_receive(bit may_lose, output bit answered, output logic [55:0] packet,
                              output longint arrival);
    int waited;
    int resets_before;
    waited = 0;
    resets_before = ring_resets_seen;
    answered = 0;
    packet = '0;
    arrival = 0;
    forever begin
      if (ring_packets.size() > 0) begin
        packet = ring_packets.pop_front();
        arrival = ring_packet_cycle.pop_front();
        answered = 1;
        return;
      end
      if (may_lose && ring_resets_seen != resets_before && ring_rst_n === 1'b1 && ring_edges_high >= 3) begin
        return;
      end
      if (waited > 400) begin
        if (!may_lose) begin
          fail("ring: no response within 400 ring cycles");
        end
        return;
      end
      @(negedge ring_clk);
      waited++;
    end
  endtask

  longint last_send_cycle;
  longint last_response_cycle;

  // one process serves every request, so the packet code exists once
  localparam int CHECK_NONE = 0;
  localparam int CHECK_STATUS = 1;
  localparam int CHECK_VALUE = 2;

  int          ring_requests;
  int          ring_served;
  int          request_hop;
  bit          request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  bit          request_may_lose;
  int          request_check;
  logic [31:0] request_mask;
  logic [31:0] request_value;
  string       request_what;
  int          result_status;
  logic [31:0] result_data;
  bit          result_answered;

  initial begin
    logic [55:0] request;
    logic [55:0] response;
    longint arrival;
    ring_requests = 0;
    ring_served = 0;
    forever begin
      wait (ring_requests != ring_served);
      if (ring_packets.size() > 0) begin
        fail($sformatf("ring: %0d packets arrived that no request asked for", ring_packets.size()));
        ring_packets.delete();
        ring_packet_cycle.delete();
      end
      request = {request_write ? request_data : 32'h0, request_address, 7'h00, request_write, 8'(request_hop)};
      ring_send(request, last_send_cycle);
      ring_receive(request_may_lose, result_answered, response, arrival);
      last_response_cycle = arrival;
      result_status = -1;
      result_data = response[55:24];
      if (!result_answered) begin
        result_data = 'x;
      end else if (request_hop >= HOP_PAST_LAST) begin
        if (response !== {request[55:8], 8'(request_hop - HOP_PAST_LAST)}) begin
          fail($sformatf("ring: a request past every node returns as %014h, expected %014h", response,
                         {request[55:8], 8'(request_hop - HOP_PAST_LAST)}));
        end
        result_status = 0;
      end else begin
        result_status = int'(response[14:12]);
        if (response[7:0] !== 8'h00 || response[15] !== 1'b1 || response[11:9] !== 3'b000
            || response[8] !== request_write || response[23:16] !== request_address) begin
          fail($sformatf("ring: response %014h to hop %0d %s of 0x%02h is malformed", response, request_hop,
                         request_write ? "write" : "read", request_address));
        end
        if (request_write && response[55:24] !== request_data) begin
          fail($sformatf("ring: response to a write of 0x%02h at hop %0d echoes %08h, not %08h", request_address,
                         request_hop, response[55:24], request_data));
        end
      end
      if (request_check != CHECK_NONE && result_answered && result_status != STATUS_DONE) begin
        fail($sformatf("ring: %s of 0x%02h at hop %0d answers status %0d", request_write ? "write" : "read",
                       request_address, request_hop, result_status));
      end else if (request_check == CHECK_VALUE && (result_data & request_mask) !== (request_value & request_mask)) begin
        fail($sformatf("%s at hop %0d reads %08h, expected %08h under mask %08h", request_what, request_hop,
                       result_data, request_value, request_mask));
      end
      ring_served++;
    end
  end

  task automatic ring_request(int hop, bit write, logic [7:0] address, logic [31:0] data, bit may_lose, int check,
                              logic [31:0] mask, logic [31:0] value, string what);
    request_hop = hop;
    request_write = write;
    request_address = address;
    request_data = data;
    request_may_lose = may_lose;
    request_check = check;
    request_mask = mask;
    request_value = value;
    request_what = what;
    ring_requests++;
    wait (ring_served == ring_requests);
  endtask

  task automatic ring_transaction(int hop, bit write, logic [7:0] address, logic [31:0] data, bit may_lose,
                                  output int status, output logic [31:0] read_data, output bit answered);
    ring_request(hop, write, address, data, may_lose, CHECK_NONE, '0, '0, "");
    status = result_status;
    read_data = result_data;
    answered = result_answered;
  endtask

  task automatic ring_write(int hop, logic [7:0] address, logic [31:0] data);
    ring_request(hop, 1, address, data, 0, CHECK_STATUS, '0, '0, "");
  endtask

  task automatic ring_read(int hop, logic [7:0] address, output logic [31:0] value);
    ring_request(hop, 0, address, '0, 0, CHECK_STATUS, '0, '0, "");
    value = result_data;
  endtask

  task automatic ring_expect(int hop, logic [7:0] address, logic [31:0] mask, logic [31:0] value, string what);
    ring_request(hop, 0, address, '0, 0, CHECK_VALUE, mask, value, what);
  endtask

  // register helpers
  task automatic enable_solver();
    solver_enable_sent = 1;
    ring_write(HOP_TOP, REG_SOLVER_CONTROL, 32'h1);
  endtask

  task automatic write_coefficient(int link, int address, logic [63:0] word, bit from_case);
    int hop;
    hop = hop_of_link(link);
    if (coef_address_shadow[link] !== 32'(address)) begin
      ring_write(hop, REG_COEF_ADDRESS, 32'(address));
      coef_address_shadow[link] = 32'(address);
    end
    if (coef_low_shadow[link] !== word[31:0]) begin
      ring_write(hop, REG_COEF_DATA_LOW, word[31:0]);
      coef_low_shadow[link] = word[31:0];
    end
    ring_write(hop, REG_COEF_DATA_HIGH, word[63:32]);
    write_bank(link, address, word, from_case);
  endtask

  // the commit is owed from the moment its packet leaves, and settled once the response is back
  task automatic commit_link(int link);
    longint registered;
    registered = cycle;
    register_commit(link, registered, 0, 0);
    ring_write(hop_of_link(link), REG_COEF_COMMIT, 32'h1);
    settle_commit(link, last_send_cycle, last_response_cycle, registered);
  endtask

  task automatic write_matrix(int index, logic [255:0] word);
    if (matrix_address_shadow !== 32'(index)) begin
      ring_write(HOP_TOP, REG_MATRIX_ADDRESS, 32'(index));
      matrix_address_shadow = 32'(index);
    end
    for (int part = 0; part < 7; part++) begin
      if (matrix_data_shadow[part] !== word[32 * part +: 32]) begin
        ring_write(HOP_TOP, REG_MATRIX_DATA0 + 8'(4 * part), word[32 * part +: 32]);
        matrix_data_shadow[part] = word[32 * part +: 32];
      end
    end
    ring_write(HOP_TOP, REG_MATRIX_DATA0 + 8'd28, word[255:224]);
    matrix_data_shadow[7] = word[255:224];
  endtask

  // The case symbols touch groups 0 and 31 only, so only their matrices matter, except in the spread
  // case, which touches every group, and on the alternate link, which also touches groups 1 and 30.
  // The higher streams go first, so that a write to one matrix macro that also lands in the other shows.
  task automatic load_case_matrices();
    for (int stream = 3; stream >= 0; stream--) begin
      for (int group = 0; group < 32; group++) begin
        if (spread_order || group == 0 || group == 31 || (alternate_link >= 0 && (group == 1 || group == 30))) begin
          write_matrix(stream * 32 + group, case_matrix[stream * 32 + group]);
        end
      end
    end
  endtask

  task automatic zero_touched_matrices();
    for (int stream = 0; stream < 4; stream++) begin
      write_matrix(stream * 32, '0);
      write_matrix(stream * 32 + 31, '0);
    end
  endtask

  task automatic enable_antennas(logic [7:0] mask0, logic [7:0] mask1, logic [7:0] mask2, logic [7:0] mask3);
    logic [7:0] masks [LINKS];
    masks[0] = mask0;
    masks[1] = mask1;
    masks[2] = mask2;
    masks[3] = mask3;
    for (int link = 0; link < LINKS; link++) begin
      ring_write(hop_of_link(link), REG_ANTENNA_ENABLE, 32'(masks[link]));
    end
  endtask

  task automatic check_node_ids();
    for (int hop = 0; hop < 5; hop++) begin
      ring_expect(hop, REG_NODE_ID, 32'hFFFF_FFFF, hop == HOP_TOP ? TOP_NODE_ID : GROUP_NODE_ID, "NODE_ID");
    end
  endtask

  task automatic check_nothing_dropped();
    for (int hop = 0; hop < 5; hop++) begin
      ring_expect(hop, REG_RING_DROPPED, 32'h0000_FFFF, 32'h0, "RING_DROPPED");
    end
  endtask

  task automatic check_pair_errors();
    for (int link = 0; link < LINKS; link++) begin
      ring_expect(hop_of_link(link), REG_PAIR_ERRORS, 32'h0000_FFFF, 32'(pair_errors_model[link]), "PAIR_ERRORS");
    end
  endtask

  // bank bits of STATUS
  task automatic check_banks(int link);
    logic [7:0] through_bits;
    logic [7:0] active_bits;
    for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
      through_bits[antenna] = passthrough[link][antenna];
      active_bits[antenna] = active_bank[link][antenna];
    end
    ring_expect(hop_of_link(link), REG_STATUS, 32'h00FF_FF00, {8'h00, active_bits, through_bits, 8'h00},
                $sformatf("STATUS banks of partition %0d", link));
  endtask

  // stimulus
  localparam int KIND_CASE_PILOT = 0;
  localparam int KIND_CASE_DATA = 1;
  localparam int KIND_RANDOM = 2;
  localparam int KIND_FULL_SCALE = 3;

  int pair_gap_percent;
  int pair_gap_most;

  function automatic logic [15:0] full_scale_value();
    case (stimulus_random(4))
      0: return 16'h7FFF;
      1: return 16'h8000;
      2: return 16'h8001;
      default: return 16'h7FFE;
    endcase
  endfunction

  function automatic stimulus_t make_tone(int link, int antenna, int position, int kind, bit pilot);
    stimulus_t item;
    item.antenna = 3'(antenna);
    item.tone = spread_order ? spread_tone_at(position) : tone_at(position);
    if (link == alternate_link) begin
      item.tone = alternate_tone_at(position);
    end
    item.pilot = pilot;
    item.last = position == SYMBOL_TONES - 1;
    item.gap = '0;
    item.position = 13'(case_index(link, antenna, position));
    item.source = kind == KIND_CASE_DATA ? 2'(SOURCE_CASE_DATA) : 2'(SOURCE_OWN);
    item.mark = 0;
    case (kind)
      KIND_CASE_PILOT: item.data = case_tones[case_index(link, antenna, position)];
      KIND_CASE_DATA: item.data = case_data[case_index(link, antenna, position)];
      KIND_FULL_SCALE: item.data = {full_scale_value(), full_scale_value()};
      default: item.data = stimulus_word();
    endcase
    return item;
  endfunction

  // stimulus is queued as commands and expanded into tones by one process
  typedef struct packed {
    logic [1:0]  link;
    logic [2:0]  antenna;
    logic [1:0]  kind;
    logic        pilot;
    logic [8:0]  from;
    logic [8:0]  to;
    logic [15:0] first_gap;
    logic [1:0]  shape;
    logic [6:0]  breaks_percent;
    logic        mark;
    logic        dense;
  } command_t;

  localparam int SHAPE_TONES = 0;
  localparam int SHAPE_BROKEN = 1;
  localparam int SHAPE_LONE = 2;
  localparam int SHAPE_SCATTERED = 3;

  command_t commands [$];

  function automatic void queue_command(int link, int antenna, int kind, bit pilot, int from, int to, int first_gap,
                                        int shape, int breaks_percent, bit mark);
    command_t command;
    command.link = 2'(link);
    command.antenna = 3'(antenna);
    command.kind = 2'(kind);
    command.pilot = pilot;
    command.from = 9'(from);
    command.to = 9'(to);
    command.first_gap = 16'(first_gap);
    command.shape = 2'(shape);
    command.breaks_percent = 7'(breaks_percent);
    command.mark = mark;
    command.dense = 0;
    claim_stimulus();
    commands.push_back(command);
  endfunction

  function automatic void push_tones(int link, int antenna, int kind, bit pilot, int from, int to, int first_gap);
    queue_command(link, antenna, kind, pilot, from, to, first_gap, SHAPE_TONES, 0, 0);
  endfunction

  function automatic void push_symbol(int link, int antenna, int kind, bit pilot, int first_gap);
    queue_command(link, antenna, kind, pilot, 0, SYMBOL_TONES, first_gap, SHAPE_TONES, 0, 0);
  endfunction

  function automatic void push_round(int link, int kind, bit pilot, bit mark);
    for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
      queue_command(link, antenna, kind, pilot, 0, SYMBOL_TONES, 0, SHAPE_TONES, 0, mark && antenna == ANTENNAS - 1);
    end
  endfunction

  function automatic void push_round_descending(int link, int kind, bit pilot, bit mark);
    for (int antenna = ANTENNAS - 1; antenna >= 0; antenna--) begin
      queue_command(link, antenna, kind, pilot, 0, SYMBOL_TONES, 0, SHAPE_TONES, 0, mark && antenna == 0);
    end
  endfunction

  function automatic void push_broken_symbol(int link, int antenna, int kind, bit pilot, int breaks_percent);
    queue_command(link, antenna, kind, pilot, 0, SYMBOL_TONES, 0, SHAPE_BROKEN, breaks_percent, 0);
  endfunction

  function automatic void push_lone_tones(int link, int count);
    queue_command(link, 0, KIND_RANDOM, 0, 0, count, 0, SHAPE_LONE, 0, 0);
  endfunction

  // lone tones on every cycle, queued 500 at a time
  function automatic void push_tone_flood(int link, int count);
    for (int done = 0; done < count; done += 500) begin
      queue_command(link, 0, KIND_RANDOM, 0, 0, count - done < 500 ? count - done : 500, 0, SHAPE_LONE, 0, 0);
      commands[commands.size() - 1].dense = 1;
    end
  endfunction

  function automatic void push_scattered_symbol(int link, int antenna);
    queue_command(link, antenna, KIND_RANDOM, 0, 0, SYMBOL_TONES, 0, SHAPE_SCATTERED, 0, 0);
  endfunction

  function automatic void expand_tones(command_t command);
    stimulus_t item;
    int link;
    link = int'(command.link);
    for (int position = int'(command.from); position < int'(command.to); position++) begin
      item = make_tone(link, int'(command.antenna), position, int'(command.kind), command.pilot);
      if (position == int'(command.from)) begin
        item.gap = command.first_gap;
      end else if (position % 2 == 0 && pair_gap_percent > 0 && stimulus_random(100) < pair_gap_percent) begin
        item.gap = 16'(1 + stimulus_random(pair_gap_most));
      end
      item.mark = command.mark && position == int'(command.to) - 1;
      stimulus[link].push_back(item);
    end
  endfunction

  // tones that never pair
  function automatic void expand_lone(command_t command);
    stimulus_t item;
    int link;
    link = int'(command.link);
    for (int index = 0; index < int'(command.to); index++) begin
      item = make_tone(link, index % ANTENNAS, 2 * (index % 100) + 2, KIND_RANDOM, index % 3 == 0);
      item.gap = 16'(index % 4 == 0 && !command.dense ? 1 : 0);
      stimulus[link].push_back(item);
    end
  endfunction

  // a symbol whose pairs alternate between groups 0 and 1 (mirrors in 31 and 30), so no tone finds
  // its coefficient word in the cache
  function automatic void expand_scattered(command_t command);
    stimulus_t item;
    int link;
    int magnitude;
    link = int'(command.link);
    for (int position = 0; position < SYMBOL_TONES; position++) begin
      magnitude = position / 4 + 1 + (position % 4 >= 2 ? 128 : 0);
      item = make_tone(link, int'(command.antenna), position, KIND_RANDOM, 0);
      item.tone = position % 2 == 0 ? 12'(magnitude) : 12'(-magnitude);
      stimulus[link].push_back(item);
    end
  endfunction

  // background feed of whole symbols, antennas in turn
  bit feeding;
  int feed_kind;
  int feed_antenna [LINKS];
  int feed_symbol_gap;
  bit feed_link [LINKS];
  bit feed_scattered [LINKS];
  bit feed_single [LINKS];

  // a quarter period after the falling edge, apart from the test's steps at the edge
  always @(negedge clk) begin
    command_t command;
    #(clk_period_ns / 4.0);
    in_feed = 1;
    claim_stimulus();
    while (commands.size() > 0) begin
      command = commands.pop_front();
      case (int'(command.shape))
        SHAPE_BROKEN: expand_broken(command);
        SHAPE_LONE: expand_lone(command);
        SHAPE_SCATTERED: expand_scattered(command);
        default: expand_tones(command);
      endcase
    end
    for (int link = 0; link < LINKS; link++) begin
      if (feeding && feed_link[link] && stimulus[link].size() < 300) begin
        command.link = 2'(link);
        command.antenna = 3'(feed_antenna[link]);
        command.kind = 2'(feed_kind);
        command.pilot = 0;
        command.from = 0;
        command.to = 9'(SYMBOL_TONES);
        command.first_gap = 16'(feed_symbol_gap > 0 ? stimulus_random(feed_symbol_gap + 1) : 0);
        command.mark = 0;
        if (feed_scattered[link]) begin
          expand_scattered(command);
        end else begin
          expand_tones(command);
        end
        if (!feed_single[link]) begin
          feed_antenna[link] = (feed_antenna[link] + 1) % ANTENNAS;
        end
      end
    end
    in_feed = 0;
  end

  task automatic start_feed(int kind);
    claim_stimulus();
    feed_kind = kind;
    feeding = 1;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit links_busy();
    for (int link = 0; link < LINKS; link++) begin
      if (stimulus[link].size() > 0 || expected[link].size() > 0) begin
        return 1;
      end
    end
    if (commands.size() > 0) begin
      return 1;
    end
    return 0;
  endfunction

  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while (links_busy()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        for (int link = 0; link < LINKS; link++) begin
          fail($sformatf("link %0d: %0d tones not offered and %0d tones owed after %0d cycles", link,
                         stimulus[link].size(), expected[link].size(), limit));
        end
        return;
      end
    end
    wait_cycles(4);
  endtask

  function automatic bit all_switched();
    for (int link = 0; link < LINKS; link++) begin
      for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
        if (commit_pending[link][antenna]) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  // a frame's words land in the inactive banks, and its commit comes with the next stream
  localparam int WORDS_IDENTITY = 0;
  localparam int WORDS_CASE = 1;
  localparam int WORDS_FIRST = 2;
  localparam int WORDS_SECOND = 3;
  localparam int WORDS_FOURTH = 4;
  localparam int WORDS_FIFTH = 5;

  function automatic void expect_frame(int words);
    logic [63:0] word;
    for (int link = 0; link < LINKS; link++) begin
      frame_commit_due[link] = 1;
      frame_registered_cycle[link] = cycle;
      for (int address = 0; address < 256; address++) begin
        case (words)
          WORDS_CASE: word = case_rx_words[link * 256 + address];
          WORDS_FIRST: word = case_first_rx_words[link * 256 + address];
          WORDS_SECOND: word = case_second_rx_words[link * 256 + address];
          WORDS_FOURTH: word = case_fourth_rx_words[link * 256 + address];
          WORDS_FIFTH: word = case_fifth_rx_words[link * 256 + address];
          default: word = IDENTITY_WORD;
        endcase
        write_bank(link, address, word, words == WORDS_CASE);
      end
      register_commit(link, cycle + 1000, 0, 0);
    end
    for (int index = 0; index < 128; index++) begin
      case (words)
        WORDS_CASE: stream_expect.push_back(case_tx_words[index]);
        WORDS_FIRST: stream_expect.push_back(case_first_tx_words[index]);
        WORDS_SECOND: stream_expect.push_back(case_second_tx_words[index]);
        WORDS_FOURTH: stream_expect.push_back(case_fourth_tx_words[index]);
        WORDS_FIFTH: stream_expect.push_back(case_fifth_tx_words[index]);
        default: stream_expect.push_back(IDENTITY_WORD);
      endcase
    end
    stream_expect_known.push_back(1);
  endfunction

  // wait for a stream, every antenna's switch and then a whole compensated round on every link
  task automatic wait_frame_applied(int streams, int limit);
    longint start;
    longint out_mark [LINKS];
    bit done;
    start = cycle;
    while (streams_done < streams || !all_switched()) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("frame %0d not applied after %0d cycles: %0d streams done, every antenna switched %0d",
                       streams, limit, streams_done, all_switched()));
        return;
      end
    end
    for (int link = 0; link < LINKS; link++) begin
      out_mark[link] = tones_out[link];
      if (ready_mode[link] == 2 || (ready_mode[link] == 1 && ready_percent[link] == 0)) begin
        fail($sformatf("link %0d: a whole round awaited with tone_out ready held low", link));
        return;
      end
    end
    done = 0;
    while (!done) begin
      @(negedge clk);
      done = 1;
      for (int link = 0; link < LINKS; link++) begin
        done = done && tones_out[link] >= out_mark[link] + 2 * ANTENNAS * SYMBOL_TONES;
      end
      if (cycle - start > limit) begin
        fail("no whole round after the frame's commit");
        return;
      end
    end
  endtask

  task automatic stop_feed_and_drain();
    claim_stimulus();
    feeding = 0;
    wait_cycles(2);
    wait_drained(20000);
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(5.0 * ring_period_ns + 0.31);
    clear_of_edges();
    rst_n = 1'b1;
    #(0.57);
    clear_of_edges();
    ring_rst_n = 1'b1;
    wait_ready();
  endtask

  task automatic wait_ready();
    while (!(rst_n === 1'b1 && core_edges_high >= 5 && ring_rst_n === 1'b1 && ring_edges_high >= 3)) begin
      @(negedge clk);
    end
  endtask

  // a collection and its frame on the case's tones: a round to bring every antenna in step, then the pilot round
  task automatic case_collection(bit skipped_round);
    for (int link = 0; link < LINKS; link++) begin
      push_round(link, KIND_CASE_DATA, 0, 0);
      push_round(link, KIND_CASE_PILOT, 1, 1);
      if (skipped_round) begin
        push_round(link, KIND_CASE_PILOT, 1, 0);
      end
    end
  endtask

  task automatic check_case_frame_words();
    if (data_out_checked < CASE_TONES) begin
      fail($sformatf("only %0d tones were checked against data_out.hex", data_out_checked));
    end
    if (streams_done < 1) begin
      fail("no transmit stream was seen");
    end
  endtask

  task automatic test_workload();
    longint last_pilot;
    longint slowest;
    longint rate;
    load_case("imbalance");
    power_on();
    check_node_ids();
    load_case_matrices();
    enable_antennas(8'hFF, 8'hFF, 8'hFF, 8'hFF);
    enable_solver();

    measure = 1;
    case_collection(1);
    expect_frame(1);
    start_feed(KIND_CASE_DATA);
    wait_frame_applied(1, 120000);
    stop_feed_and_drain();
    measure = 0;

    last_pilot = 0;
    for (int link = 0; link < LINKS; link++) begin
      if (mark_cycle[link] > last_pilot) begin
        last_pilot = mark_cycle[link];
      end
    end
    slowest = 1000;
    for (int link = 0; link < LINKS; link++) begin
      rate = offered_edges[link] > 0 ? (1000 * accepted_edges[link]) / offered_edges[link] : 0;
      if (rate < slowest) begin
        slowest = rate;
      end
    end
    $display("FIGURE solve_cycles %0d", stream_first_cycle - last_pilot);
    $display("FIGURE tones_per_kcycle %0d", slowest);
    $display("FIGURE tone_latency_cycles %0d", max_latency);
    if (streams_started == 0 || stream_first_cycle - last_pilot > 43868) begin
      fail($sformatf("solve_cycles %0d over the limit of 43,868", stream_first_cycle - last_pilot));
    end
    if (slowest < 1000) begin
      fail($sformatf("tones_per_kcycle %0d under the limit of 1,000", slowest));
    end
    if (max_latency > 14 || max_latency == 0) begin
      fail($sformatf("tone_latency_cycles %0d over the limit of 14", max_latency));
    end

    check_case_frame_words();
    for (int link = 0; link < LINKS; link++) begin
      ring_expect(hop_of_link(link), REG_SKIPPED_SYMBOLS, 32'h0000_FFFF, 32'd8, "SKIPPED_SYMBOLS");
      ring_expect(hop_of_link(link), REG_STATUS, 32'hFFFF_FF03, 32'h00FF_0002,
                  "STATUS after the frame (done, enabled, pass-through, active, complete)");
    end
    for (int link = 0; link < LINKS; link++) begin
      ring_expect(hop_of_link(link), REG_SKIPPED_SYMBOLS, 32'h0000_FFFF, 32'd8, "SKIPPED_SYMBOLS read a second time");
    end
    check_pair_errors();
    ring_expect(HOP_TOP, REG_SOLVER_STATUS, 32'hFFFF_0003, 32'h0001_0000, "SOLVER_STATUS after one frame");
    check_nothing_dropped();
  endtask

  task automatic test_backpressure();
    longint start;
    load_case("imbalance");
    power_on();
    load_case_matrices();
    enable_antennas(8'hFF, 8'hFF, 8'hFF, 8'hFF);
    enable_solver();

    pair_gap_percent = 15;
    pair_gap_most = 3;
    feed_symbol_gap = 6;
    tx_ready_mode = 1;
    tx_ready_percent = 40;
    for (int link = 0; link < LINKS; link++) begin
      ready_mode[link] = 1;
    end
    case_collection(1);
    expect_frame(1);
    start_feed(KIND_CASE_DATA);

    // ready patterns change every few hundred cycles
    start = cycle;
    while (streams_done < 1 || !all_switched()) begin
      for (int link = 0; link < LINKS; link++) begin
        case (stimulus_random(6))
          0: ready_percent[link] = 0;
          1: ready_percent[link] = 25;
          2: ready_percent[link] = 50;
          3: ready_percent[link] = 75;
          4: ready_percent[link] = 95;
          default: ready_percent[link] = 100;
        endcase
      end
      tx_ready_percent = 10 + stimulus_random(90);
      wait_cycles(100 + stimulus_random(400));
      if (cycle - start > 200000) begin
        fail("frame not applied under back-pressure within 200,000 cycles");
        break;
      end
    end

    // the last draw may have stopped a link, and a whole round needs each link to move
    for (int link = 0; link < LINKS; link++) begin
      if (ready_percent[link] < 25) begin
        ready_percent[link] = 25;
      end
    end
    wait_frame_applied(1, 200000);
    stop_feed_and_drain();
    for (int link = 0; link < LINKS; link++) begin
      ready_mode[link] = 0;
    end
    tx_ready_mode = 0;
    check_case_frame_words();
    for (int link = 0; link < LINKS; link++) begin
      ring_expect(hop_of_link(link), REG_SKIPPED_SYMBOLS, 32'h0000_FFFF, 32'd8, "SKIPPED_SYMBOLS");
    end
    check_pair_errors();
    check_nothing_dropped();
  endtask

  // a tone that breaks the pair begun by first
  function automatic stimulus_t breaking_tone(stimulus_t first, int how);
    stimulus_t item;
    item = first;
    item.last = 0;
    item.mark = 0;
    item.source = 2'(SOURCE_OWN);
    item.data = stimulus_word();
    item.tone = 12'(-first.tone);
    case (how)
      0: item.tone = first.tone + 12'd3;
      1: item.antenna = first.antenna + 3'd1;
      default: item.pilot = !first.pilot;
    endcase
    return item;
  endfunction

  // one symbol with breaks; every broken pair is sent again whole, so the symbol still arrives complete
  function automatic void expand_broken(command_t command);
    stimulus_t first;
    stimulus_t second;
    stimulus_t extra;
    int link;
    link = int'(command.link);
    for (int position = 0; position < SYMBOL_TONES; position += 2) begin
      first = make_tone(link, int'(command.antenna), position, int'(command.kind), command.pilot);
      second = make_tone(link, int'(command.antenna), position + 1, int'(command.kind), command.pilot);
      if (position != SYMBOL_TONES - 2 && stimulus_random(100) < int'(command.breaks_percent)) begin
        case (stimulus_random(5))
          0: begin
            // a gap: the first tone goes, the pair comes again
            stimulus[link].push_back(first);
            first.gap = 16'(1 + stimulus_random(3));
          end
          1: begin
            // a lone tone before the pair: dropped when the pair's first tone arrives
            extra = breaking_tone(first, 0);
            extra.tone = first.tone + 12'd5;
            stimulus[link].push_back(extra);
          end
          default: begin
            // the breaking tone starts a pair of its own and is dropped in turn
            stimulus[link].push_back(first);
            stimulus[link].push_back(breaking_tone(first, stimulus_random(3)));
          end
        endcase
      end
      stimulus[link].push_back(first);
      stimulus[link].push_back(second);
    end
  endfunction

  task automatic test_broken_pair();
    load_case("imbalance");
    power_on();

    // breaks in data symbols, every antenna in turn, outputs in pass-through
    for (int link = 0; link < LINKS; link++) begin
      for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
        push_broken_symbol(link, antenna, KIND_RANDOM, 0, 20);
      end
      // a run of tones that never pair, then a symbol that must survive
      push_lone_tones(link, 40);
      push_symbol(link, 3, KIND_RANDOM, 0, 2);
    end
    wait_drained(60000);
    check_pair_errors();

    // counters clear on a write
    ring_write(hop_of_link(2), REG_PAIR_ERRORS, 32'h0);
    pair_errors_model[2] = 0;
    check_pair_errors();

    // breaks inside the pilot symbols of a collection: the frame's words must still be the case's
    load_case_matrices();
    enable_antennas(8'hFF, 8'hFF, 8'hFF, 8'hFF);
    enable_solver();
    for (int link = 0; link < LINKS; link++) begin
      push_round(link, KIND_CASE_DATA, 0, 0);
      for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
        push_broken_symbol(link, antenna, KIND_CASE_PILOT, 1, 10);
      end
    end
    expect_frame(1);
    start_feed(KIND_CASE_DATA);
    wait_frame_applied(1, 120000);
    stop_feed_and_drain();
    check_case_frame_words();
    check_pair_errors();

    // PAIR_ERRORS saturates at 0xFFFF
    for (int link = 0; link < LINKS; link++) begin
      push_tone_flood(link, 65600);
    end
    wait_drained(90000);
    for (int link = 0; link < LINKS; link++) begin
      if (pair_errors_model[link] != 65535) begin
        fail($sformatf("link %0d: the flood of lone tones counts only %0d pair errors", link, pair_errors_model[link]));
      end
    end
    check_pair_errors();
    check_nothing_dropped();
  endtask

  task automatic test_saturation();
    logic [63:0] extremes [8];
    int pick;
    next_scenario();
    load_case("saturation");
    power_on();

    // the case's words for the two groups its symbols touch
    for (int link = 0; link < LINKS; link++) begin
      for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
        write_coefficient(link, antenna * 32, case_rx_words[link * 256 + antenna * 32], 1);
        write_coefficient(link, antenna * 32 + 31, case_rx_words[link * 256 + antenna * 32 + 31], 1);
      end
      push_round(link, KIND_FULL_SCALE, 0, 0);
    end
    wait_drained(20000);
    for (int link = 0; link < LINKS; link++) begin
      check_banks(link);
      commit_link(link);
      push_round(link, KIND_CASE_DATA, 0, 0);
    end
    wait_drained(20000);
    if (!all_switched()) begin
      fail("an antenna did not switch to the case's words");
    end
    if (data_out_checked < CASE_TONES) begin
      fail($sformatf("only %0d tones were checked against data_out.hex", data_out_checked));
    end
    for (int link = 0; link < LINKS; link++) begin
      check_banks(link);
    end

    // the bench's own extremes on antennas 0 and 5, with full-scale tones
    extremes[0] = coefficient_word(16'h7FFF, 16'h7FFF, 16'h7FFF, 16'h7FFF);
    extremes[1] = coefficient_word(16'h8000, 16'h8000, 16'h8000, 16'h8000);
    extremes[2] = coefficient_word(16'h8000, 16'h7FFF, 16'h8000, 16'h7FFF);
    extremes[3] = coefficient_word(16'h7FFF, 16'h8000, 16'h8000, 16'h7FFF);
    extremes[4] = coefficient_word(16'h0000, 16'h0000, 16'h8000, 16'h8000);
    extremes[5] = coefficient_word(16'hC000, 16'h3FFF, 16'h7FFF, 16'h8001);
    extremes[6] = coefficient_word(16'h0001, 16'hFFFF, 16'h0000, 16'h0000);
    extremes[7] = coefficient_word(16'h4000, 16'h0000, 16'h7FFF, 16'h0000);
    for (int link = 0; link < LINKS; link++) begin
      pick = 2 * link;
      write_coefficient(link, 0, extremes[pick % 8], 0);
      write_coefficient(link, 31, extremes[(pick + 1) % 8], 0);
      write_coefficient(link, 5 * 32, extremes[(pick + 2) % 8], 0);
      write_coefficient(link, 5 * 32 + 31, extremes[(pick + 3) % 8], 0);
      commit_link(link);
      push_symbol(link, 0, KIND_FULL_SCALE, 0, 0);
      push_symbol(link, 5, KIND_FULL_SCALE, 0, 3);
      push_symbol(link, 0, KIND_FULL_SCALE, 0, 0);
      push_symbol(link, 5, KIND_RANDOM, 0, 0);
    end
    wait_drained(20000);
    for (int link = 0; link < LINKS; link++) begin
      if (switched_count[link][0] != 2 || switched_count[link][5] != 2) begin
        fail($sformatf("link %0d: antennas 0 and 5 did not switch to the extreme words", link));
      end
    end
    check_pair_errors();
    check_nothing_dropped();
  endtask

  // a ring write to a bank that another antenna reads on every cycle must still land before the next
  // symbol of its own antenna. Antenna 2 reads bank 0 with every tone, while the word for antenna 5,
  // which still reads bank 1, goes to bank 0 at group 0.
  task automatic starved_coefficient_write();
    logic [63:0] old_word;
    logic [63:0] new_word;
    old_word = 64'h3A00_0500_FD00_0240;
    new_word = 64'h2600_F900_0380_FE40;
    for (int group = 0; group < 32; group++) begin
      if (group < 2 || group > 29) begin
        write_coefficient(0, 2 * 32 + group, {stimulus_word(), 32'h0100_FF00}, 0);
      end
    end
    write_coefficient(0, 5 * 32 + 31, 64'h4000_0000_0000_0000, 0);
    write_coefficient(0, 5 * 32, old_word, 0);

    // the symbol that switches antenna 2 begins with the pair (1, -1), whose mirror word the
    // cache held from the antenna's last symbol in the other bank
    push_symbol(0, 2, KIND_RANDOM, 0, 0);
    wait_drained(4000);
    commit_link(0);
    push_tones(0, 2, KIND_RANDOM, 0, 2, SYMBOL_TONES, 0);
    wait_drained(4000);
    if (active_bank[0][2] != 0 || active_bank[0][5] != 1) begin
      fail("starved write: antennas 2 and 5 of link 0 do not read different banks");
    end

    ring_write(hop_of_link(0), REG_COEF_DATA_LOW, new_word[31:0]);
    coef_low_shadow[0] = new_word[31:0];
    for (int index = 0; index < 4; index++) begin
      push_scattered_symbol(0, 2);
    end
    push_symbol(0, 5, KIND_RANDOM, 0, 0);
    wait_cycles(8);
    write_coefficient(0, 5 * 32, new_word, 0);
    if (stimulus[0].size() < SYMBOL_TONES + 64) begin
      fail("starved write: the scattered symbols ended before the write was answered");
    end
    wait_drained(6000);
    if (switched_count[0][5] != 2) begin
      fail("starved write: antenna 5 of link 0 did not switch at its symbol");
    end
    check_banks(0);
  endtask

  task automatic test_commit_mid_symbol();
    longint commit_sent [LINKS];
    logic [31:0] shared_low;
    logic [63:0] word;
    int stalled;
    int stall_pair;
    power_on();

    // a distinct word for each antenna and group, with one low half for each partition
    for (int link = 0; link < LINKS; link++) begin
      shared_low = stimulus_word();
      for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
        for (int side = 0; side < 2; side++) begin
          word = {stimulus_word(), shared_low};
          write_coefficient(link, antenna * 32 + 31 * side, word, 0);
        end
      end
      push_round(link, KIND_RANDOM, 0, 0);
    end
    wait_drained(20000);
    for (int link = 0; link < LINKS; link++) begin
      check_banks(link);
    end

    // links 0 to 2 stop between two pairs in the middle of a symbol, link 3 keeps running
    for (int link = 0; link < 3; link++) begin
      stalled = 2 * link + 1;
      stall_pair = 20 + 30 * link;
      for (int antenna = 0; antenna < stalled; antenna++) begin
        push_symbol(link, antenna, KIND_RANDOM, 0, 0);
      end
      push_tones(link, stalled, KIND_RANDOM, 0, 0, 2 * stall_pair, 0);
    end
    for (int link = 0; link < 3; link++) begin
      feed_link[link] = 0;
    end
    start_feed(KIND_RANDOM);
    while (commands.size() > 0 || stimulus[0].size() > 0 || stimulus[1].size() > 0 || stimulus[2].size() > 0) begin
      @(negedge clk);
    end
    wait_cycles(20);
    for (int link = 0; link < LINKS; link++) begin
      commit_link(link);
      commit_sent[link] = last_send_cycle;
    end

    // antenna 7 of link 0 has not started a symbol since the commit: a new word still reaches it
    write_coefficient(0, 7 * 32, 64'h2000_1000_F000_0800, 0);
    for (int link = 0; link < 3; link++) begin
      stalled = 2 * link + 1;
      stall_pair = 20 + 30 * link;
      push_tones(link, stalled, KIND_RANDOM, 0, 2 * stall_pair, SYMBOL_TONES, 1);
      for (int antenna = stalled + 1; antenna < ANTENNAS; antenna++) begin
        push_symbol(link, antenna, KIND_RANDOM, 0, 0);
      end
      for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
        push_symbol(link, antenna, KIND_RANDOM, 0, 0);
      end
    end
    wait_cycles(6000);
    stop_feed_and_drain();
    for (int link = 0; link < 3; link++) begin
      stalled = 2 * link + 1;
      if (switch_cycle[link][stalled] <= commit_sent[link]) begin
        fail($sformatf("link %0d antenna %0d switched in the symbol that the commit met", link, stalled));
      end
    end
    if (!all_switched()) begin
      fail("an antenna did not switch at its first symbol start after the commit");
    end
    for (int link = 0; link < LINKS; link++) begin
      check_banks(link);
    end
    starved_coefficient_write();
    check_pair_errors();
    check_nothing_dropped();
  endtask

  task automatic wait_frame_running(int limit);
    logic [31:0] status;
    longint start;
    start = cycle;
    status = '0;
    while (status[0] !== 1'b1) begin
      ring_read(HOP_TOP, REG_SOLVER_STATUS, status);
      if (cycle - start > limit) begin
        fail("SOLVER_STATUS never shows a frame running");
        return;
      end
    end
  endtask

  task automatic test_matrix_during_frame();
    logic [255:0] junk;
    longint registered;
    longint watch_start;
    load_case("imbalance");
    power_on();
    load_case_matrices();
    enable_antennas(8'hFF, 8'hFF, 8'hFF, 8'hFF);
    enable_solver();
    case_collection(0);
    expect_frame(1);
    start_feed(KIND_CASE_DATA);

    // The frame takes groups 0 and 31 first. A pair takes at most 43,868 / 16 cycles, so after
    // 3,000 both of its passes are done, and the zero matrices are for the next frame only.
    wait_frame_running(20000);
    for (int link = 0; link < LINKS; link++) begin
      ring_expect(hop_of_link(link), REG_STATUS, 32'hFF00_0003, 32'hFF00_0003, "STATUS during the frame (held)");
    end
    wait_cycles(3000);
    for (int stream = 0; stream < 4; stream++) begin
      write_matrix(stream * 32, '0);
      ring_expect(hop_of_link(stream), REG_NODE_ID, 32'hFFFF_FFFF, GROUP_NODE_ID, "NODE_ID during the frame");
      write_matrix(stream * 32 + 31, '0);
    end

    // A stream step is exactly one ring_clk period, so every ring write would land at one phase of
    // it. Writes to group 15, which no pilot touches, are repeated with the ring clock slipped by an
    // eighth of its period each time, so that some meet the solver's matrix reads and wait. A waiting
    // write that went to group 31 instead would show in the next frame.
    for (int slip = 0; slip < 8; slip++) begin
      ring_period_ns = 6.5104 * 1.0125;
      repeat (10) @(posedge ring_clk);
      ring_period_ns = 6.5104;
      for (int stream = 0; stream < 4; stream++) begin
        write_matrix(stream * 32 + 15, {stimulus_word(), {7{32'h0123_4567}}});
      end
    end
    ring_expect(HOP_TOP, REG_SOLVER_STATUS, 32'h0000_0001, 32'h0000_0001, "SOLVER_STATUS after the writes");

    // words of groups that no pilot touched change nothing
    junk = {8{stimulus_word()}};
    for (int stream = 0; stream < 4; stream++) begin
      write_matrix(stream * 32 + 7, junk);
      write_matrix(stream * 32 + 20, junk);
    end
    wait_frame_applied(1, 120000);
    stop_feed_and_drain();
    check_case_frame_words();

    // The next collection's frame must use the zero matrices, so every word is the identity. Its
    // pilots come from antenna 7 down to 0, and no antenna's symbol may be taken for another's.
    registered = cycle;
    for (int link = 0; link < LINKS; link++) begin
      push_round_descending(link, KIND_CASE_PILOT, 1, 1);
    end
    expect_frame(0);

    // Every antenna of link 0 now reads bank 1 and the frame writes bank 0, so its writes never wait
    // and the link takes a tone on every cycle, even with a macro read on each.
    feed_scattered[0] = 1;
    start_feed(KIND_CASE_DATA);
    while (mark_cycle[0] < registered) begin
      @(negedge clk);
    end
    wait_cycles(32);
    stall_watch[0] = 1;
    watch_start = cycle;
    while (streams_started < 2 && cycle < registered + 120000) begin
      @(negedge clk);
    end
    stall_watch[0] = 0;
    feed_scattered[0] = 0;
    note($sformatf("link 0 watched for %0d cycles of the second frame with a macro read on every tone", cycle - watch_start));
    if (stall_edges[0] != 0) begin
      fail($sformatf("link 0 refused %0d offered tones during a frame whose writes go to the bank no antenna reads",
                     stall_edges[0]));
    end
    wait_frame_applied(2, 120000);
    stop_feed_and_drain();
    ring_expect(HOP_TOP, REG_SOLVER_STATUS, 32'hFFFF_0003, 32'h0002_0000, "SOLVER_STATUS after two frames");
    check_pair_errors();
    check_nothing_dropped();
  endtask

  // A run may hold several scenarios, each from a power-on reset. The design's memories keep
  // their words, and the bench's bank model with them, but its counts and link models restart.
  task automatic next_scenario();
    data_out_checked = 0;
    streams_started = 0;
    streams_done = 0;
    stream_first_cycle = 0;
    stream_start_cycle = 0;
    stream_end_cycle = 0;
    reset_tx_model();
    for (int link = 0; link < LINKS; link++) begin
      reset_link_model(link);
      tones_in[link] = 0;
      tones_out[link] = 0;
      for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
        switched_count[link][antenna] = 0;
      end
    end
  endtask

  task automatic test_case_frame(string name, logic [7:0] mask0, logic [7:0] mask1, logic [7:0] mask2,
                                 logic [7:0] mask3, bit second_frame);
    longint last_pilot;
    next_scenario();
    load_case(name);
    power_on();
    check_node_ids();
    load_case_matrices();
    enable_antennas(mask0, mask1, mask2, mask3);
    enable_solver();
    feed_symbol_gap = 40;
    case_collection(0);
    expect_frame(1);
    start_feed(KIND_CASE_DATA);
    wait_frame_applied(1, 120000);
    stop_feed_and_drain();
    check_case_frame_words();
    for (int link = 0; link < LINKS; link++) begin
      check_banks(link);
    end

    // with every pair solving, the frame is at its longest
    if (name == "spread") begin
      last_pilot = 0;
      for (int link = 0; link < LINKS; link++) begin
        if (mark_cycle[link] > last_pilot) begin
          last_pilot = mark_cycle[link];
        end
      end
      $display("FIGURE solve_cycles %0d", stream_first_cycle - last_pilot);
      if (streams_started == 0 || stream_first_cycle - last_pilot > 43868) begin
        fail($sformatf("solve_cycles %0d over the limit of 43,868 with every pair solving", stream_first_cycle - last_pilot));
      end
    end

    // a second collection of the same pilots, after the crossbar has read every partition, gives the same words
    if (second_frame) begin
      for (int link = 0; link < LINKS; link++) begin
        push_round(link, KIND_CASE_PILOT, 1, 0);
      end
      expect_frame(1);
      start_feed(KIND_CASE_DATA);
      wait_frame_applied(2, 120000);
      stop_feed_and_drain();
      if (streams_done != 2) begin
        fail($sformatf("%0d streams where 2 are owed", streams_done));
      end
      flat_pilot_frame();
    end
    if (name == "partial") begin
      ring_expect(hop_of_link(3), REG_STATUS, 32'hFF00_0003, 32'h0000_0000, "STATUS of the partition with no enabled antenna");
      ring_expect(hop_of_link(3), REG_SKIPPED_SYMBOLS, 32'h0000_FFFF, 32'h0, "SKIPPED_SYMBOLS with no enabled antenna");
      paired_pilot_frame();
      skipped_by_enable();
    end
    check_pair_errors();
    check_nothing_dropped();
  endtask

  // pilot of one stream as two sign bits (I, Q), set for -1
  function automatic logic [1:0] pilot_signs(int stream, logic [11:0] tone);
    logic [11:0] magnitude;
    logic [10:0] u;
    logic code_i;
    logic code_q;
    logic flip;
    logic walsh;
    magnitude = tone[11] ? -tone : tone;
    u = magnitude[10:0];
    code_i = ^(u & 11'h6B5) ^ (u[3] & u[8]) ^ (u[0] & u[6]);
    code_q = ^(u & 11'h52E) ^ (u[2] & u[9]) ^ (u[5] & u[10]);
    flip = u[2] ^ u[3];
    walsh = ^(2'(stream) & tone[1:0]);
    if (tone[11]) begin
      return {code_q ^ flip ^ walsh, code_i ^ flip ^ walsh};
    end
    return {code_i ^ walsh, code_q ^ walsh};
  endfunction

  // every group from 1 to 15 on some antenna of every link, so pilot bits 7 to 10 take both values
  function automatic int flat_group(int link, int antenna);
    return 1 + (8 * link + antenna) % 15;
  endfunction

  // constant gain of each stream at each antenna, never zero
  function automatic int flat_gain(int link, int antenna, int stream, bit imaginary);
    int index;
    index = 8 * link + antenna + (imaginary ? 2 * stream : stream);
    if (imaginary) begin
      return index % 3 - 1;
    end
    return index % 3 == 2 ? -1 : 1 + index % 3;
  endfunction

  // The four streams' pilots summed over flat channels, at 128g + 16 <= |k| < 128g + 128. Every word then
  // holds whole aligned runs of 16 tones, over which the mirror cross-sum is zero. The run from 128g is
  // left out because tone -128g falls in group 32 - g.
  localparam int FLAT_PAIRS = 112;
  localparam int FLAT_LEVEL = 1000;

  function automatic void push_flat_pilot_symbol(int link, int antenna);
    stimulus_t item;
    int magnitude;
    int value_i;
    int value_q;
    int gain_i;
    int gain_q;
    int pilot_i;
    int pilot_q;
    logic [1:0] signs;
    for (int position = 0; position < 2 * FLAT_PAIRS; position++) begin
      magnitude = 128 * flat_group(link, antenna) + 16 + position / 2;
      item = make_tone(link, antenna, position, KIND_RANDOM, 1);
      item.tone = position % 2 == 0 ? 12'(magnitude) : 12'(-magnitude);
      item.last = position == 2 * FLAT_PAIRS - 1;
      value_i = 0;
      value_q = 0;
      for (int stream = 0; stream < 4; stream++) begin
        gain_i = flat_gain(link, antenna, stream, 0);
        gain_q = flat_gain(link, antenna, stream, 1);
        signs = pilot_signs(stream, item.tone);
        pilot_i = signs[1] ? -1 : 1;
        pilot_q = signs[0] ? -1 : 1;
        value_i += gain_i * pilot_i - gain_q * pilot_q;
        value_q += gain_i * pilot_q + gain_q * pilot_i;
      end
      item.data = {16'(FLAT_LEVEL * value_i), 16'(FLAT_LEVEL * value_q)};
      stimulus[link].push_back(item);
    end
  endfunction

  // Without imbalance and over flat channels, every receive and transmit word must be exactly a = 16384,
  // b = 0. The matrices of the touched groups pass the correlations through.
  task automatic flat_pilot_frame();
    logic [255:0] identity;
    identity = '0;
    for (int row = 0; row < 4; row++) begin
      identity[16 * (5 * row) +: 16] = 16'h4000;
    end
    for (int group = 1; group < 31; group++) begin
      for (int stream = 0; stream < 4; stream++) begin
        write_matrix(stream * 32 + group, identity);
      end
    end
    claim_stimulus();
    for (int link = 0; link < LINKS; link++) begin
      for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
        push_flat_pilot_symbol(link, antenna);
      end
    end
    expect_frame(0);
    start_feed(KIND_CASE_DATA);
    wait_frame_applied(3, 120000);
    stop_feed_and_drain();
    if (streams_done != 3) begin
      fail($sformatf("%0d streams where 3 are owed", streams_done));
    end

    // compensated data at each antenna's groups g and 31 - g reads the receive words
    for (int link = 0; link < LINKS; link++) begin
      for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
        push_group_symbol(link, antenna, flat_group(link, antenna));
      end
    end
    wait_drained(8000);
  endtask

  // One symbol of antenna 2 at 128 < |k| < 256, the same on links 0 and 1. Tone -128 is left out
  // because it falls in group 31.
  function automatic void push_paired_symbol(bit pilot);
    stimulus_t item;
    int magnitude;
    for (int position = 0; position < SYMBOL_TONES; position++) begin
      magnitude = 129 + (position / 2) % 127;
      item = make_tone(0, 2, position, KIND_RANDOM, pilot);
      item.tone = position % 2 == 0 ? 12'(magnitude) : 12'(-magnitude);
      stimulus[0].push_back(item);
      stimulus[1].push_back(item);
    end
  endfunction

  // A frame on identical pilots of antenna 2 in partitions 0 and 1, at tones whose magnitude reaches
  // bit 7, with the case's matrices of groups 0 and 31 written to groups 1 and 30. The bench does not
  // compute the words, but both partitions must apply the same ones to the same tones.
  task automatic paired_pilot_frame();
    for (int stream = 0; stream < 4; stream++) begin
      write_matrix(stream * 32 + 1, case_matrix[stream * 32]);
      write_matrix(stream * 32 + 30, case_matrix[stream * 32 + 31]);
    end
    enable_antennas(8'h04, 8'h04, 8'h00, 8'h00);
    claim_stimulus();
    push_paired_symbol(1);
    expect_frame(0);
    stream_expect_known[stream_expect_known.size() - 1] = 0;
    for (int link = 0; link < 2; link++) begin
      for (int group = 1; group < 31; group += 29) begin
        bank_known[link][active_bank[link][2] ? 0 : 1][2 * 32 + group] = 0;
        bank_paired[link][active_bank[link][2] ? 0 : 1][2 * 32 + group] = 1;
      end
    end
    start_feed(KIND_RANDOM);
    wait_frame_applied(2, 120000);
    stop_feed_and_drain();
    paired_compared = 0;
    claim_stimulus();
    push_paired_symbol(0);
    wait_drained(4000);
    if (paired_compared != SYMBOL_TONES || paired_value.size() != 0) begin
      fail($sformatf("only %0d tones of links 0 and 1 were compared, %0d left without a partner", paired_compared,
                     paired_value.size()));
    end
  endtask

  // With antennas 0, 3 and 6 of partition 0 enabled, two pilot rounds complete them and then skip
  // exactly their three symbols. The disabled antennas beside them count nothing.
  task automatic skipped_by_enable();
    ring_write(hop_of_link(0), REG_ANTENNA_ENABLE, 32'h49);
    ring_write(hop_of_link(0), REG_SKIPPED_SYMBOLS, 32'h0);
    push_round(0, KIND_RANDOM, 1, 0);
    push_round(0, KIND_RANDOM, 1, 0);
    wait_drained(20000);
    ring_expect(hop_of_link(0), REG_STATUS, 32'hFF00_0003, 32'h4900_0003, "STATUS with antennas 0, 3 and 6 complete");
    ring_expect(hop_of_link(0), REG_SKIPPED_SYMBOLS, 32'h0000_FFFF, 32'd3, "SKIPPED_SYMBOLS of antennas 0, 3 and 6");
  endtask

  // On partitions 1 and 2, antenna 0 alone reads bank 0, on every tone, and the frame writes the words
  // of antennas 1 to 7 into that bank. An antenna's two words then wait until the second one lowers
  // ready and the reads stop. A one-cycle gap in the tones that meets the first word lets it pass, and
  // the second word waits alone with ready high. The gap is placed from the ready drops of the earlier
  // antenna steps, one offset at a time, until a step shows no drop. Placed at antenna 7, it leaves
  // that antenna's second word waiting until the next group pair, which the bench takes to be the
  // pair's own group g, and a ring write to that word must be performed after it.
  int  gap_offsets [$];
  int  gap_tried;
  bit  gap_found;
  int  gap_offset;
  int  lone_group [LINKS];
  bit  preload_busy;

  longint watch_start [LINKS];

  function automatic bit stalled_near(int link, longint at);
    for (int index = 0; index < stall_starts[link].size(); index++) begin
      if (stall_starts[link][index] >= at - 4 && stall_starts[link][index] <= at + 4) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // the first ready drop of a burst of antenna steps, after at least 400 quiet cycles
  task automatic wait_burst(int link, output longint first, output longint step);
    int seen;
    longint previous;
    seen = stall_starts[link].size();
    first = -1;
    while (first < 0) begin
      @(negedge clk);
      while (seen < stall_starts[link].size()) begin
        previous = seen > 0 ? stall_starts[link][seen - 1] : watch_start[link];
        if (stall_starts[link][seen] - previous >= 400) begin
          first = stall_starts[link][seen];
        end
        seen++;
        if (first >= 0) begin
          break;
        end
      end
    end
    while (stall_starts[link].size() <= seen) begin
      @(negedge clk);
    end
    step = stall_starts[link][seen] - first;
  endtask

  // The pairs after the first have no pilots and fall back, and such a pair takes 2,201 cycles
  // between its write bursts and the next pair's, as the specification gives it.
  localparam longint PAIR_CYCLES = 2201;

  function automatic int pair_of_burst(int link, longint first, longint step);
    return int'((first - frame_first_drop - 8 * (link - 1) * step + PAIR_CYCLES / 2) / PAIR_CYCLES);
  endfunction

  // a one-cycle gap before the first tone of a pair, at the pins at cycle at or at + 1
  task automatic gap_at(int link, longint at, output longint placed);
    int index;
    while (cycle < at - 18) begin
      @(negedge clk);
    end
    index = int'(at - cycle - 1);
    claim_stimulus();
    while (stimulus[link][index].position % 2 != 0) begin
      index++;
    end
    stimulus[link][index].gap = 1;
    placed = cycle + 1 + index;
  endtask

  task automatic preload_coefficient(int link, int address, logic [31:0] low);
    preload_busy = 1;
    ring_write(hop_of_link(link), REG_COEF_ADDRESS, 32'(address));
    coef_address_shadow[link] = 32'(address);
    ring_write(hop_of_link(link), REG_COEF_DATA_LOW, low);
    coef_low_shadow[link] = low;
    preload_busy = 0;
  endtask

  longint frame_first_drop;

  task automatic lone_write(int link);
    longint first;
    longint step;
    longint burst;
    longint predicted;
    longint placed;
    logic [63:0] word;
    int offset;
    int pair;
    lone_group[link] = -1;
    wait_burst(link, first, step);
    if (link == 1) begin
      frame_first_drop = first;
    end
    burst = first;
    pair = pair_of_burst(link, first, step);
    for (int attempt = 0; attempt < 12 && pair < 16 && lone_group[link] < 0; attempt++) begin
      word = {16'h2A00 + 16'(link * 16 + pair), 16'h0C00, 16'hF600, 16'(pair * 64)};
      preload_busy = 1;
      fork
        preload_coefficient(link, 7 * 32 + pair, word[31:0]);
      join_none
      for (int antenna = 2; antenna < 8; antenna++) begin
        if (antenna == 7 && !gap_found) begin
          break;
        end
        if (antenna < 7 && gap_found) begin
          continue;
        end
        predicted = burst + step * (antenna - 1);
        if (gap_found) begin
          offset = gap_offset;
        end else if (gap_tried < gap_offsets.size()) begin
          offset = gap_offsets[gap_tried];
        end else begin
          break;
        end
        if (predicted + offset - 18 <= cycle) begin
          continue;
        end
        gap_at(link, predicted + offset, placed);

        // the tones may put a second tone where the gap is due, and the offset is then tried again
        if (!gap_found && placed == predicted + offset) begin
          gap_tried++;
        end
        while (cycle < predicted + 6) begin
          @(negedge clk);
        end
        if (!stalled_near(link, predicted)) begin
          gap_found = 1;
          gap_offset = int'(placed - predicted);
          if (antenna == 7) begin
            while (preload_busy) begin
              @(negedge clk);
            end
            ring_write(hop_of_link(link), REG_COEF_DATA_HIGH, word[63:32]);
            write_bank(link, 7 * 32 + pair, word, 0);
            lone_group[link] = pair;
          end
        end
      end
      while (preload_busy) begin
        @(negedge clk);
      end
      burst = burst + PAIR_CYCLES;
      pair++;
    end
    if (lone_group[link] < 0) begin
      fail($sformatf("link %0d: no ready drop was ever avoided, so no crossbar write was left waiting alone", link));
    end else begin
      note($sformatf("link %0d: the group %0d word of antenna 7 waited alone, with the gap %0d cycles from the drop",
                     link, lone_group[link], gap_offset));
    end
  endtask

  // A ring write that lands while both words of an antenna step wait must follow them. Its landing is
  // timed from two ready drops, the one that a lone ring write into the read bank causes in the pause
  // between bursts and the one of the aimed step, which the ring write should trail by three cycles.
  int crowded_group [LINKS];

  task automatic crowded_write(int link);
    longint first;
    longint step;
    longint latency;
    longint sent;
    longint drop;
    longint send;
    int pair;
    int seen;
    logic [63:0] word;
    crowded_group[link] = -1;
    wait_burst(link, first, step);
    pair = pair_of_burst(link, first, step);
    if (pair > 13) begin
      fail($sformatf("link %0d: no group pair is left for a ring write among waiting crossbar writes", link));
      return;
    end
    while (cycle < first + 7 * step + 16) begin
      @(negedge clk);
    end

    // the word of group 15 is written again by the frame's last group pair
    ring_write(hop_of_link(link), REG_COEF_ADDRESS, 32'(7 * 32 + 15));
    coef_address_shadow[link] = 32'(7 * 32 + 15);
    seen = stall_starts[link].size();
    ring_write(hop_of_link(link), REG_COEF_DATA_HIGH, 32'h1800_0000);
    sent = last_send_cycle;
    while (stall_starts[link].size() <= seen && cycle < sent + 400) begin
      @(negedge clk);
    end
    if (stall_starts[link].size() <= seen) begin
      fail($sformatf("link %0d: a ring write into the read bank lowered no ready", link));
      return;
    end
    latency = stall_starts[link][seen] - sent;

    word = {16'h2E00 + 16'(link * 16 + pair), 16'hF400, 16'h0A00, 16'(pair * 32)};
    ring_write(hop_of_link(link), REG_COEF_ADDRESS, 32'(5 * 32 + pair + 1));
    coef_address_shadow[link] = 32'(5 * 32 + pair + 1);
    ring_write(hop_of_link(link), REG_COEF_DATA_LOW, word[31:0]);
    coef_low_shadow[link] = word[31:0];

    // antenna 5 of the next group pair, sent on the ring edge that comes nearest
    drop = first + PAIR_CYCLES + 4 * step;
    send = drop + 3 - latency;
    send = sent + 8 * ((send - sent + 4) / 8);
    while (cycle < send - 4) begin
      @(negedge clk);
    end
    ring_write(hop_of_link(link), REG_COEF_DATA_HIGH, word[63:32]);
    write_bank(link, 5 * 32 + pair + 1, word, 0);
    crowded_group[link] = pair + 1;
    note($sformatf("link %0d: ring write sent at cycle %0d for the step whose ready drops at %0d, %0d cycles from send to drop",
                   link, last_send_cycle, drop, latency));
  endtask

  // lower bound of the commit that a frame still owes, on every antenna
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  function automatic void commit_not_before(longint low);
    for (int link = 0; link < LINKS; link++) begin
      for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
        if (commit_pending[link][antenna]) begin
          commit_low[link][antenna] = low;
        end
      end
    end
  endfunction

  task automatic starved_frame_writes();
    longint start;
    for (int link = 1; link < 3; link++) begin
      commit_link(link);
      feed_antenna[link] = 0;
      feed_single[link] = 1;
      feed_scattered[link] = 1;
    end
    start_feed(KIND_CASE_DATA);
    start = cycle;
    while ((switched_count[1][0] < 2 || switched_count[2][0] < 2) && cycle < start + 4000) begin
      @(negedge clk);
    end
    if (active_bank[1][0] != 0 || active_bank[2][0] != 0) begin
      fail("antenna 0 of partitions 1 and 2 did not move to bank 0 alone");
    end
    expect_frame(0);
    commit_not_before(NEVER);
    for (int link = 1; link < 3; link++) begin
      stall_watch[link] = 1;
      watch_start[link] = cycle;
    end
    gap_offsets.delete();
    for (int distance = 0; distance <= 10; distance++) begin
      gap_offsets.push_back(-8 - distance);
      if (distance > 0 && distance <= 8) begin
        gap_offsets.push_back(-8 + distance);
      end
    end
    gap_tried = 0;
    gap_found = 0;
    enable_solver();
    lone_write(1);
    lone_write(2);
    crowded_write(1);
    crowded_write(2);
  endtask

  // one symbol of an antenna whose first tones fall in the given group
  function automatic void push_group_symbol(int link, int antenna, int group);
    stimulus_t item;
    int magnitude;
    claim_stimulus();
    for (int position = 0; position < SYMBOL_TONES; position++) begin
      magnitude = 128 * group + 1 + (position / 2) % 127;
      item = make_tone(link, antenna, position, KIND_RANDOM, 0);
      item.tone = position % 2 == 0 ? 12'(magnitude) : 12'(-magnitude);
      stimulus[link].push_back(item);
    end
  endfunction

  // a frame is 2048 stream steps, each of ceil(32 / SOLVER_MULTIPLIERS) cycles, with 2 multipliers the slowest
  localparam int FRAME_STREAM_STEPS = 16 * 32 * 4;
  localparam int FEWEST_MULTIPLIERS = 2;
  localparam int SLOWEST_FRAME_CYCLES = FRAME_STREAM_STEPS * ((32 + FEWEST_MULTIPLIERS - 1) / FEWEST_MULTIPLIERS);
  localparam int FRAME_FILL_MARGIN = 1000;

  task automatic test_stream_stall();
    longint registered;
    longint frame_begun;
    int stalled_index;
    load_case("imbalance");
    power_on();
    load_case_matrices();
    enable_antennas(8'hFF, 8'hFF, 8'hFF, 8'hFF);
    enable_solver();
    case_collection(0);
    expect_frame(1);
    start_feed(KIND_CASE_DATA);

    // five words of the first stream pass, then the detector stops taking them
    while (!(streams_started >= 1 && tx_next_index >= 5)) begin
      @(negedge clk);
      if (cycle > 200000) begin
        fail("the first stream never started");
        return;
      end
    end
    tx_ready_mode = 2;
    while (!all_switched()) begin
      @(negedge clk);
    end
    stalled_index = tx_next_index;
    wait_cycles(4200);
    stop_feed_and_drain();

    // a whole later frame, on zero matrices, runs while the stream stands still
    zero_touched_matrices();
    ring_write(HOP_TOP, REG_SOLVER_CONTROL, 32'h0);
    for (int link = 1; link < 3; link++) begin
      for (int group = 0; group < 32; group++) begin
        if (group < 2 || group > 29) begin
          write_coefficient(link, group, {16'h3C00, 16'(group * 16), 16'(link * 256), 16'h0040}, 0);
        end
      end
    end
    registered = cycle;
    for (int link = 0; link < LINKS; link++) begin
      push_round(link, KIND_CASE_PILOT, 1, 1);
    end
    wait_drained(20000);
    starved_frame_writes();
    for (int link = 0; link < LINKS; link++) begin
      while (mark_cycle[link] < registered) begin
        @(negedge clk);
      end
    end

    // The lone and crowded writes wait for the frame's crossbar bursts, so the frame has started by now.
    // The stall then outlasts its work at the fewest accepted multipliers, and its end must wait.
    frame_begun = cycle;
    while (cycle < frame_begun + SLOWEST_FRAME_CYCLES + FRAME_FILL_MARGIN) begin
      @(negedge clk);
    end
    ring_expect(HOP_TOP, REG_SOLVER_STATUS, 32'hFFFF_0003, 32'h0001_0003,
                "SOLVER_STATUS with the frame's end held behind the stalled stream");
    if (streams_done != 0 || streams_started != 1 || tx_next_index != stalled_index) begin
      fail($sformatf("the stalled stream moved: %0d streams started, %0d done, word %0d owed after %0d",
                     streams_started, streams_done, tx_next_index, stalled_index));
    end
    commit_not_before(cycle);
    note($sformatf("ready held low from the frame's bursts at cycle %0d to cycle %0d", frame_begun, cycle));
    tx_ready_mode = 0;
    while (streams_started < 2 && cycle < registered + 160000) begin
      @(negedge clk);
    end
    if (streams_started < 2) begin
      fail("no stream after the stalled one");
    end else if (stream_start_cycle - stream_end_cycle > 64) begin
      fail($sformatf("the held frame's stream started %0d cycles after the stalled stream's last word, so the frame was not held",
                     stream_start_cycle - stream_end_cycle));
    end else begin
      note($sformatf("the held frame's stream starts %0d cycles after the stalled stream's last word",
                     stream_start_cycle - stream_end_cycle));
    end
    for (int link = 1; link < 3; link++) begin
      stall_watch[link] = 0;
      feed_single[link] = 0;
      feed_scattered[link] = 0;
      note($sformatf("link %0d: %0d refused offers in the starved frame, %0d at most in a row", link, stall_edges[link],
                     stall_run_most[link]));
      if (stall_run_most[link] > 40) begin
        fail($sformatf("link %0d refused %0d offers in a row while no more than one coefficient write waited", link,
                       stall_run_most[link]));
      end
    end
    wait_frame_applied(2, 120000);
    stop_feed_and_drain();
    for (int link = 1; link < 3; link++) begin
      if (lone_group[link] >= 0) begin
        push_group_symbol(link, 7, lone_group[link]);
      end
      if (crowded_group[link] >= 0) begin
        push_group_symbol(link, 5, crowded_group[link]);
      end
    end
    wait_drained(4000);
    stop_feed_and_drain();
    if (streams_done != 2) begin
      fail($sformatf("%0d streams where 2 are owed", streams_done));
    end
    ring_expect(HOP_TOP, REG_SOLVER_STATUS, 32'hFFFF_0003, 32'h0002_0000, "SOLVER_STATUS after two frames");
    check_nothing_dropped();
  endtask

  // resets at their minimum length of four ring cycles
  real reset_length_ns;

  task automatic pulse_reset(bit core, bit ring, real ring_delay_ns);
    fork
      if (core) begin
        clear_of_edges();
        rst_n = 1'b0;
        #(reset_length_ns);
        clear_of_edges();
        rst_n = 1'b1;
      end
      if (ring) begin
        #(ring_delay_ns);
        clear_of_edges();
        ring_rst_n = 1'b0;
        #(reset_length_ns);
        clear_of_edges();
        ring_rst_n = 1'b1;
      end
    join
  endtask

  int sweep_lost;
  int sweep_refused;
  int sweep_performed;

  // one register write met by a reset that falls a given number of clk cycles after its first byte
  task automatic sweep_point(bit core, bit ring, int hop, logic [7:0] address, logic [31:0] value,
                             logic [31:0] old_value, int offset, output logic [31:0] readback);
    int status;
    logic [31:0] ignored;
    bit answered;
    longint fall;
    longint rise;
    longint send;
    longint response;
    real ratio;
    real held;
    ratio = ring_period_ns / clk_period_ns;
    fall = 0;
    rise = 0;
    fork
      ring_transaction(hop, 1, address, value, ring, status, ignored, answered);
      begin
        wait (ring_in_start === 1'b1 && ring_in_valid === 1'b1);
        repeat (offset) @(negedge clk);
        #((offset % 7) * clk_period_ns / 7.0);
        fall = cycle;
        pulse_reset(core, ring, (offset % 3 == 2) ? ring_period_ns : 0.0);
        rise = cycle;
      end
    join
    send = last_send_cycle;
    response = last_response_cycle;
    wait_ready();
    ring_read(hop, address, readback);

    if (!answered) begin
      sweep_lost++;
    end else if (status == STATUS_IN_RESET) begin
      sweep_refused++;
    end
    if (readback === value) begin
      sweep_performed++;
    end

    // the node holds the whole request about hop + 7 ring cycles after the first byte
    held = real'(send) + real'(hop + 7) * ratio;
    if (core && !ring) begin
      if (!answered) begin
        fail($sformatf("offset %0d: a write met by a core reset gets no response", offset));
      end else if (status != STATUS_DONE && status != STATUS_IN_RESET) begin
        fail($sformatf("offset %0d: a write met by a core reset answers status %0d", offset, status));
      end else if (status == STATUS_IN_RESET && readback !== 32'h0) begin
        fail($sformatf("offset %0d: a write answered status 1 was performed (reads %08h)", offset, readback));
      end else if (readback === value && real'(fall) > held + 3.0 * ratio) begin
        fail($sformatf("offset %0d: a write met by a core reset was performed after it", offset));
      end else if (real'(rise + 3) + 6.0 * ratio < held && !(status == STATUS_DONE && readback === value)) begin
        fail($sformatf("offset %0d: a write sent after the core reset ended was not performed (status %0d, reads %08h)",
                       offset, status, readback));
      end else if (readback !== 32'h0 && readback !== value) begin
        fail($sformatf("offset %0d: the register reads %08h, neither 0 nor the written %08h", offset, readback, value));
      end
    end else if (ring && !core) begin
      if (answered && real'(response) > real'(fall) + 3.0 * ratio) begin
        fail($sformatf("offset %0d: a response leaves the ring after the ring reset", offset));
      end else if (answered && status != STATUS_DONE) begin
        fail($sformatf("offset %0d: status %0d with only the ring in reset", offset, status));
      end else if (answered && readback !== value) begin
        fail($sformatf("offset %0d: a write answered done was not performed (reads %08h)", offset, readback));
      end else if (real'(fall) + 3.0 * ratio < real'(send) + real'(hop + 6) * ratio && readback !== old_value) begin
        fail($sformatf("offset %0d: a packet cut by the ring reset was performed (reads %08h)", offset, readback));
      end else if (readback !== old_value && readback !== value) begin
        fail($sformatf("offset %0d: the register reads %08h, neither the old %08h nor the written %08h", offset,
                       readback, old_value, value));
      end
    end else begin
      if (answered && real'(response) > real'(fall) + 3.0 * ratio + real'(ring_period_ns / clk_period_ns)) begin
        fail($sformatf("offset %0d: a response leaves the ring after the ring reset", offset));
      end else if (readback !== 32'h0) begin
        fail($sformatf("offset %0d: a write met by both resets was performed (reads %08h)", offset, readback));
      end
    end
  endtask

  // sweep the reset over every clk cycle of the ring-to-core transfer of one node, then coarsely over all nodes
  task automatic reset_sweep(bit core, bit ring);
    logic [31:0] last_value [5];
    logic [31:0] value;
    logic [31:0] readback;
    logic [7:0] address;
    longint round_trip;
    int ratio;
    int point;
    int hop;
    ratio = int'(ring_period_ns / clk_period_ns);
    sweep_lost = 0;
    sweep_refused = 0;
    sweep_performed = 0;
    ring_read(4, REG_COEF_ADDRESS, value);
    round_trip = last_response_cycle - last_send_cycle;
    for (int node = 0; node < 5; node++) begin
      ring_read(node, node == HOP_TOP ? REG_MATRIX_ADDRESS : REG_COEF_ADDRESS, last_value[node]);
    end
    point = 0;
    for (int offset = 5 * ratio; offset <= 14 * ratio; offset++) begin
      hop = 1;
      value = 32'(1 + (point * 37) % 127);
      if (value === last_value[hop]) begin
        value = value ^ 32'h40;
      end
      sweep_point(core, ring, hop, REG_COEF_ADDRESS, value, last_value[hop], offset, readback);
      last_value[hop] = readback;
      point++;
    end
    // the coarse part runs past the response's last byte
    for (int offset = 0; offset <= round_trip + 8 * ratio + 16; offset += 9) begin
      hop = point % 5;
      address = hop == HOP_TOP ? REG_MATRIX_ADDRESS : REG_COEF_ADDRESS;
      value = 32'(1 + (point * 37) % 127);
      if (value === last_value[hop]) begin
        value = value ^ 32'h40;
      end
      sweep_point(core, ring, hop, address, value, last_value[hop], offset, readback);
      last_value[hop] = readback;
      point++;
    end
    for (int link = 0; link < LINKS; link++) begin
      coef_address_shadow[link] = last_value[hop_of_link(link)];
    end
    matrix_address_shadow = last_value[HOP_TOP];
    note($sformatf("reset sweep: %0d points over a round trip of %0d cycles: %0d responses lost, %0d answered status 1, %0d writes performed",
                   point, round_trip, sweep_lost, sweep_refused, sweep_performed));
  endtask

  // a read that the core has sampled keeps its value and status when a core reset follows before the
  // response. The points alternate between a register and an address with none.
  task automatic read_sweep();
    int status;
    logic [31:0] value;
    bit answered;
    bit missing;
    logic [7:0] address;
    int ratio;
    int done;
    ratio = int'(ring_period_ns / clk_period_ns);
    done = 0;
    for (int offset = 6 * ratio; offset <= 13 * ratio; offset += 2) begin
      missing = offset % 4 == 2;
      address = missing ? 8'h40 : REG_COEF_ADDRESS;
      if (!missing) begin
        ring_write(0, REG_COEF_ADDRESS, 32'h0000_005A);
      end
      fork
        ring_transaction(0, 0, address, 32'h0, 0, status, value, answered);
        begin
          wait (ring_in_start === 1'b1 && ring_in_valid === 1'b1);
          repeat (offset) @(negedge clk);
          #((offset % 7) * clk_period_ns / 7.0);
          pulse_reset(1, 0, 0.0);
        end
      join
      wait_ready();
      if (status == STATUS_IN_RESET) begin
        continue;
      end
      done++;
      if (missing && (status != STATUS_NO_REGISTER || value !== 32'h0)) begin
        fail($sformatf("offset %0d: a read of 0x40 met by a core reset answers status %0d, %08h", offset, status, value));
      end else if (!missing && (status != STATUS_DONE || value !== 32'h0000_005A)) begin
        fail($sformatf("offset %0d: a read of COEF_ADDRESS met by a core reset answers status %0d, %08h", offset,
                       status, value));
      end
    end
    note($sformatf("read sweep: %0d of the reads met by a core reset were performed", done));
  endtask

  // accesses while a core reset lasts
  task automatic core_reset_accesses();
    int status;
    logic [31:0] value;
    bit answered;
    clear_of_edges();
    rst_n = 1'b0;
    wait_cycles(40);
    ring_transaction(0, 0, REG_STATUS, 32'h0, 0, status, value, answered);
    if (status != STATUS_IN_RESET) begin
      fail($sformatf("STATUS read during a core reset answers status %0d", status));
    end
    ring_transaction(hop_of_link(1), 1, REG_COEF_ADDRESS, 32'h5A, 0, status, value, answered);
    if (status != STATUS_IN_RESET) begin
      fail($sformatf("COEF_ADDRESS write during a core reset answers status %0d", status));
    end
    ring_transaction(HOP_TOP, 1, REG_SOLVER_CONTROL, 32'h1, 0, status, value, answered);
    if (status != STATUS_IN_RESET) begin
      fail($sformatf("SOLVER_CONTROL write during a core reset answers status %0d", status));
    end
    ring_transaction(hop_of_link(2), 0, REG_RING_DROPPED, 32'h0, 0, status, value, answered);
    if (status != STATUS_DONE || value[15:0] !== 16'h0) begin
      fail($sformatf("RING_DROPPED read during a core reset answers status %0d, %08h", status, value));
    end
    ring_transaction(hop_of_link(3), 0, REG_NODE_ID, 32'h0, 0, status, value, answered);
    if (!(status == STATUS_DONE && value === GROUP_NODE_ID) && status != STATUS_IN_RESET) begin
      fail($sformatf("NODE_ID read during a core reset answers status %0d, %08h", status, value));
    end
    clear_of_edges();
    rst_n = 1'b1;
    wait_ready();
    ring_expect(hop_of_link(1), REG_COEF_ADDRESS, 32'hFFFF_FFFF, 32'h0, "COEF_ADDRESS written during the core reset");
    ring_expect(HOP_TOP, REG_SOLVER_CONTROL, 32'hFFFF_FFFF, 32'h0, "SOLVER_CONTROL written during the core reset");
  endtask

  // after the resets, no frame until the solver is enabled, and the frame uses nothing from before them
  task automatic solve_after_reset();
    stop_feed_and_drain();
    enable_antennas(8'hFF, 8'hFF, 8'hFF, 8'hFF);
    case_collection(0);
    wait_drained(20000);
    wait_cycles(3000);
    ring_expect(HOP_TOP, REG_SOLVER_STATUS, 32'hFFFF_0003, 32'h0, "SOLVER_STATUS with the solver never enabled");
    for (int link = 0; link < LINKS; link++) begin
      ring_expect(hop_of_link(link), REG_STATUS, 32'hFF00_0003, 32'hFF00_0003, "STATUS after the collection");
    end
    if (streams_started != 0) begin
      fail("a transmit stream before the solver was enabled");
    end
    expect_frame(1);
    enable_solver();
    start_feed(KIND_CASE_DATA);
    wait_frame_applied(1, 120000);
    stop_feed_and_drain();
    check_case_frame_words();
  endtask

  // A core reset cuts the frame on the stale sums while the crossbar still points at a word that the
  // next collection writes. At about 700 cycles into the frame, the last word read from partition 0 is
  // that of antenna 7 at group 0, for any accepted SOLVER_MULTIPLIERS.
  task automatic reset_in_frame(bit ring);
    longint sent;
    enable_solver();
    sent = last_send_cycle;
    wait_frame_running(2000);
    while (cycle < sent + 800) begin
      @(negedge clk);
    end
    pulse_reset(1, ring, 0.0);
    wait_ready();
    if (streams_started != 0) begin
      fail("a transmit stream from the frame that the core reset cut");
    end
  endtask

  // correlation sums left in the memories before the resets
  task automatic stale_collection();
    enable_antennas(8'hFF, 8'hFF, 8'hFF, 8'hFF);
    for (int link = 0; link < LINKS; link++) begin
      push_round(link, KIND_RANDOM, 0, 0);
      push_round(link, KIND_FULL_SCALE, 1, 0);
    end
    wait_drained(20000);
    start_feed(KIND_RANDOM);
  endtask

  // byte streams that the master never sends: back-to-back packets, cut packets and trailing bytes
  logic [8:0] ring_stream [$];

  function automatic logic [55:0] request_packet(int hop, bit write, logic [7:0] address, logic [31:0] data);
    return {write ? data : 32'h0, address, 7'h00, write, 8'(hop)};
  endfunction

  function automatic void stream_packet(logic [55:0] packet, int length, logic [7:0] filler);
    for (int index = 0; index < length; index++) begin
      ring_stream.push_back({index == 0, index < 7 ? packet[8 * index +: 8] : filler});
    end
  endfunction

  task automatic ring_send_stream(int first_edge);
    @(negedge ring_clk);
    while (!(ring_rst_n === 1'b1 && ring_edges_high >= first_edge - 1)) begin
      @(negedge ring_clk);
    end
    while (ring_stream.size() > 0) begin
      {ring_in_start, ring_in_data} = ring_stream.pop_front();
      ring_in_valid = 1'b1;
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
    ring_in_data = '0;
  endtask

  // the response to a request that the stream carried, status done
  task automatic expect_response(logic [55:0] request, string what);
    logic [55:0] response;
    longint arrival;
    bit answered;
    ring_receive(0, answered, response, arrival);
    if (!answered) begin
      return;
    end
    if (response[23:0] !== {request[23:16], 8'h80 | 8'(request[8]), 8'h00}
        || (request[8] && response[55:24] !== request[55:24])) begin
      fail($sformatf("%s: response %014h to request %014h", what, response, request));
    end
  endtask

  task automatic expect_silence(int ring_cycles, string what);
    repeat (ring_cycles) @(negedge ring_clk);
    if (ring_packets.size() > 0) begin
      fail($sformatf("%s: %0d packets left the ring, the first %014h", what, ring_packets.size(), ring_packets[0]));
      ring_packets.delete();
      ring_packet_cycle.delete();
    end
  endtask

  // at every node, a packet that reaches it while busy is dropped and counted, and its bytes change
  // nothing of the access in progress. A packet cut by the start of another is not performed, and the
  // cutting packet meets a busy node.
  task automatic busy_node_drop();
    logic [55:0] first;
    logic [55:0] second;
    for (int hop = 0; hop < 5; hop++) begin
      first = request_packet(hop, 0, REG_STATUS, 32'h0);
      second = request_packet(4, 1, REG_COEF_ADDRESS, 32'hA5C3_5A3C);
      stream_packet(first, 7, 8'h00);
      stream_packet(second, 7, 8'h00);
      ring_send_stream(4);
      expect_response(first, $sformatf("busy node at hop %0d", hop));
      expect_silence(60, $sformatf("a packet that met the busy node at hop %0d", hop));

      stream_packet(request_packet(hop, 1, REG_RING_DROPPED, 32'h0), 4, 8'h00);
      stream_packet(request_packet(4, 1, REG_COEF_ADDRESS, 32'h0000_00C3), 7, 8'h00);
      ring_send_stream(4);
      expect_silence(60, $sformatf("a packet cut at hop %0d", hop));

      // a busy packet bound past the last node would leave the ring if any byte of it went on
      stream_packet(first, 7, 8'h00);
      stream_packet(request_packet(HOP_PAST_LAST + 2, 0, REG_NODE_ID, 32'h0), 7, 8'h00);
      ring_send_stream(4);
      expect_response(first, $sformatf("busy node at hop %0d, with a packet bound past the last node", hop));
      expect_silence(60, $sformatf("a packet bound past the last node that met the busy node at hop %0d", hop));
    end
    for (int hop = 0; hop < 5; hop++) begin
      ring_expect(hop, REG_RING_DROPPED, 32'h0000_FFFF, 32'h3, "RING_DROPPED after two busy packets and a cut packet");
      ring_expect(hop, hop == HOP_TOP ? REG_MATRIX_ADDRESS : REG_COEF_ADDRESS, 32'hFFFF_FFFF, 32'h0,
                  "an address register after dropped writes to it");
    end
  endtask

  // bytes after the seventh, with valid and without start, belong to no packet and are ignored
  task automatic trailing_bytes();
    logic [55:0] request;
    for (int hop = 0; hop < 5; hop++) begin
      request = request_packet(hop, 0, REG_STATUS, 32'h0);
      stream_packet(request, 12, 8'h5C);
      ring_send_stream(4);
      expect_response(request, $sformatf("a request with five trailing bytes at hop %0d", hop));
      expect_silence(30, $sformatf("trailing bytes at hop %0d", hop));
    end
  endtask

  // a response entering the ring passes every node unchanged
  task automatic passing_responses();
    logic [55:0] packet;
    logic [55:0] response;
    longint arrival;
    bit answered;
    for (int index = 0; index < 3; index++) begin
      packet = {32'h8C3E_01F7 ^ 32'(index * 32'h1111_1111), index == 1 ? 8'hFC : 8'h08, 8'h80 | 8'(index << 4) | 8'(index & 1), 8'h00};
      stream_packet(packet, 7, 8'h00);
      ring_send_stream(4);
      ring_receive(0, answered, response, arrival);
      if (answered && response !== packet) begin
        fail($sformatf("a response entering the ring as %014h leaves it as %014h", packet, response));
      end
    end
    expect_silence(20, "responses entering the ring");
  endtask

  // the ring domain takes a packet from the fourth ring edge after the pin rises, not the third
  task automatic ring_release_edge();
    logic [55:0] request;
    request = request_packet(0, 0, REG_NODE_ID, 32'h0);
    pulse_reset(0, 1, 0.0);
    stream_packet(request, 7, 8'h00);
    ring_send_stream(3);
    expect_silence(40, "a packet at the third ring edge after the ring reset");
    pulse_reset(0, 1, 0.0);
    stream_packet(request, 7, 8'h00);
    ring_send_stream(4);
    expect_response(request, "a packet at the fourth ring edge after the ring reset");
    expect_silence(10, "a packet at the fourth ring edge after the ring reset");
  endtask

  // an address with no register answers status 2, reads 0 and takes no write
  task automatic missing_register();
    int status;
    logic [31:0] value;
    bit answered;
    for (int hop = 0; hop < 5; hop++) begin
      ring_transaction(hop, 1, 8'h40, 32'hFFFF_FFFF, 0, status, value, answered);
      if (status != STATUS_NO_REGISTER) begin
        fail($sformatf("write of 0x40 at hop %0d answers status %0d", hop, status));
      end
      ring_transaction(hop, 0, 8'h40, 32'h0, 0, status, value, answered);
      if (status != STATUS_NO_REGISTER || value !== 32'h0) begin
        fail($sformatf("read of 0x40 at hop %0d answers status %0d, %08h", hop, status, value));
      end
    end
    ring_transaction(hop_of_link(0), 1, 8'h24, 32'h1, 0, status, value, answered);
    if (status != STATUS_NO_REGISTER) begin
      fail($sformatf("write of 0x24 at hop 0 answers status %0d", status));
    end
    ring_expect(hop_of_link(0), REG_ANTENNA_ENABLE, 32'hFFFF_FFFF, 32'h0, "ANTENNA_ENABLE after writes to missing registers");
  endtask

  // a request with a hop count beyond the last node comes back as a request
  task automatic past_last_node();
    int status;
    logic [31:0] value;
    bit answered;
    ring_transaction(HOP_PAST_LAST + 3, 0, REG_NODE_ID, 32'h0, 0, status, value, answered);
    if (!answered) begin
      fail("a request past every node does not come back");
    end
  endtask

  // a coefficient write met by a ring reset: the bank holds the old word or the whole new one
  task automatic ring_reset_coefficient();
    logic [31:0] high;
    int status;
    logic [31:0] ignored;
    bit answered;
    stop_feed_and_drain();
    write_coefficient(1, 2 * 32 + 31, 64'h3000_0400_0200_FE00, 0);
    write_coefficient(1, 2 * 32, 64'h4000_0000_0000_0000, 0);
    ring_write(hop_of_link(1), REG_COEF_DATA_LOW, 32'h1000_E000);
    coef_low_shadow[1] = 32'h1000_E000;
    fork
      ring_transaction(hop_of_link(1), 1, REG_COEF_DATA_HIGH, 32'h2800_F800, 1, status, ignored, answered);
      begin
        wait (ring_in_start === 1'b1 && ring_in_valid === 1'b1);
        repeat (int'(8.5 * ring_period_ns / clk_period_ns)) @(negedge clk);
        pulse_reset(0, 1, 0.0);
      end
    join
    wait_ready();
    ring_read(hop_of_link(1), REG_COEF_DATA_HIGH, high);
    if (high === 32'h2800_F800) begin
      write_bank(1, 2 * 32, 64'h2800_F800_1000_E000, 0);
    end else if (high !== 32'h4000_0000) begin
      fail($sformatf("COEF_DATA_HIGH reads %08h after a write met by a ring reset", high));
    end
    note($sformatf("coefficient write met by the ring reset: %s", high === 32'h2800_F800 ? "performed" : "not performed"));
    commit_link(1);
    push_symbol(1, 2, KIND_FULL_SCALE, 0, 0);
    wait_drained(4000);
    if (switched_count[1][2] != 1) begin
      fail("link 1 antenna 2 did not switch after the commit");
    end
  endtask

  task automatic test_reset(bit core, bit ring);
    load_case("imbalance");
    power_on();
    check_node_ids();
    if (ring && !core) begin
      start_feed(KIND_RANDOM);
      busy_node_drop();
      trailing_bytes();
      passing_responses();
      ring_release_edge();
      past_last_node();
      missing_register();
      reset_sweep(0, 1);
      ring_reset_coefficient();
      check_nothing_dropped();
      check_pair_errors();
      return;
    end
    load_case_matrices();
    stale_collection();
    reset_in_frame(ring);
    reset_sweep(core, ring);
    if (!ring) begin
      read_sweep();
      core_reset_accesses();
    end
    solve_after_reset();
    check_pair_errors();
    check_nothing_dropped();
  endtask

  // the frame's end is seen at the start of its stream
  task automatic wait_stream(int streams, int limit, string what);
    longint start;
    start = cycle;
    while (streams_started < streams) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: no transmit stream within %0d cycles", what, limit));
        return;
      end
    end
  endtask

  // A round of case data on every link, whose symbols switch every antenna to the last frame's words.
  // It starts well after the stream, so that no symbol start is left undecided between two equal words.
  task automatic apply_frame_words();
    while (cycle < stream_start_cycle + 2 * COMMIT_LAG + 32) begin
      @(negedge clk);
    end
    for (int link = 0; link < LINKS; link++) begin
      push_round(link, KIND_CASE_DATA, 0, 0);
    end
    wait_drained(20000);
    if (!all_switched()) begin
      fail("an antenna did not switch at its first symbol after the frame's commit");
    end
  endtask

  task automatic expect_status(int link, logic [31:0] mask, logic [31:0] value, string what);
    ring_expect(hop_of_link(link), REG_STATUS, mask, value, $sformatf("STATUS of partition %0d %s", link, what));
  endtask

  // Partition 3 has no enabled antenna when the first frame starts. Antenna 0 is enabled during the
  // frame, and its pilot symbol is sent a pair at a time until the frame ends, then at once. In the
  // alternate order every pair closes a group sum, so a release inside the symbol loses the sums before it.
  localparam int LATE_SYMBOL_FROM = 28000;
  localparam int LATE_PAIR_CYCLES = 96;

  task automatic test_late_enable();
    longint begun;
    longint first_tone;
    int position;
    next_scenario();
    load_case("late_enable");
    load_earlier_frames("late_enable", 1);
    power_on();
    check_node_ids();
    load_case_matrices();
    enable_antennas(8'hFF, 8'hFF, 8'hFF, 8'h00);
    enable_solver();
    for (int link = 0; link < LINKS; link++) begin
      push_round(link, KIND_CASE_DATA, 0, 0);
      if (link < 3) begin
        push_round(link, KIND_CASE_PILOT, 1, 0);
      end
    end
    expect_frame(WORDS_FIRST);
    wait_frame_running(20000);
    begun = cycle;
    ring_write(hop_of_link(3), REG_ANTENNA_ENABLE, 32'h01);
    wait_drained(20000);
    expect_status(3, 32'hFF00_0003, 32'h0000_0002, "enabled during the frame");

    while (cycle < begun + LATE_SYMBOL_FROM) begin
      @(negedge clk);
    end
    position = 0;
    first_tone = -1;
    while (streams_started == 0 && position < SYMBOL_TONES - 2) begin
      queue_command(3, 0, KIND_CASE_PILOT, 1, position, position + 2, 0, SHAPE_TONES, 0, position == 0);
      position += 2;
      wait_cycles(LATE_PAIR_CYCLES);
      if (first_tone < 0) begin
        first_tone = mark_cycle[3];
      end
    end
    queue_command(3, 0, KIND_CASE_PILOT, 1, position, SYMBOL_TONES, 0, SHAPE_TONES, 0, 1);
    wait_drained(20000);
    if (streams_started != 1 || first_tone + 64 > stream_start_cycle || mark_cycle[3] < stream_start_cycle + 64) begin
      fail($sformatf("the pilot symbol from cycle %0d to %0d did not run across the frame end at %0d", first_tone,
                     mark_cycle[3], stream_start_cycle));
    end else begin
      note($sformatf("pilot symbol of partition 3 from cycle %0d to %0d, %0d pairs before the frame end at %0d",
                     first_tone, mark_cycle[3], position / 2, stream_start_cycle));
    end
    expect_status(3, 32'hFF00_0003, 32'h0100_0003, "after its pilot symbol (done, enabled, antenna 0 complete)");
    for (int link = 0; link < 3; link++) begin
      expect_status(link, 32'hFF00_0003, 32'h0000_0002, "released at the frame end");
    end

    // the second frame takes the whole symbol
    apply_frame_words();
    expect_frame(WORDS_CASE);
    for (int link = 0; link < 3; link++) begin
      push_round(link, KIND_CASE_PILOT, 1, 0);
    end
    wait_stream(2, 120000, "second frame");
    apply_frame_words();
    check_case_frame_words();
    for (int link = 0; link < LINKS; link++) begin
      expect_status(link, 32'hFF00_0001, 32'h0000_0000, "after the second frame (released)");
    end
    ring_expect(HOP_TOP, REG_SOLVER_STATUS, 32'hFFFF_0003, 32'h0002_0000, "SOLVER_STATUS after two frames");
    check_pair_errors();
    check_nothing_dropped();
  endtask

  // A ring write to partition 3 reaches its register RING_CORE_EDGES clk edges after the first clk edge
  // that follows the ring edge RING_REQUEST_PERIODS ring periods after its first byte, at any phase of
  // the two clocks. The start condition holds DONE_TO_START edges after the first tone of the pair that
  // completes the last partition, and a symbol's first tone is decided TONE_TO_DECISION edges after it.
  localparam real RING_REQUEST_PERIODS = 12.5;
  localparam int  RING_CORE_EDGES = 4;
  localparam int  DONE_TO_START = 14;
  localparam int  TONE_TO_DECISION = 2;

  realtime clk_rise_last;
  realtime clk_rise_period;

  always @(posedge clk) begin
    clk_rise_period = $realtime - clk_rise_last;
    clk_rise_last = $realtime;
  end

  // a command queued at the falling edge of cycle c, after first_gap idle cycles, transfers at c + 2 + first_gap
  task automatic queue_at(longint at, int link, int antenna, int from, int to, bit mark);
    while (cycle < at - 2 - 4) begin
      @(negedge clk);
    end
    if (at - 2 < cycle) begin
      fail($sformatf("a pilot pair due at cycle %0d is queued too late", at));
    end
    queue_command(link, antenna, KIND_CASE_PILOT, 1, from, to, int'(at - 2 - cycle), SHAPE_TONES, 0, mark);
  endtask

  // Partition 0 is short of its last pilot pair and partition 3 has no enabled antenna. The enable of
  // antenna 0 of partition 3 is aimed at the start cycle that the last pair brings, and the first tone
  // of antenna 0's pilot symbol is decided in that cycle, so it is accumulated only if the write has
  // reached the partition by then.
  task automatic enable_in_start_cycle(output longint landing);
    realtime request_time;
    fork
      ring_write(hop_of_link(3), REG_ANTENNA_ENABLE, 32'h01);
    join_none
    wait (ring_in_start === 1'b1 && ring_in_valid === 1'b1);
    request_time = $realtime + RING_REQUEST_PERIODS * ring_period_ns;
    @(negedge clk);
    landing = cycle + longint'($floor((request_time - clk_rise_last) / clk_rise_period)) + RING_CORE_EDGES;
    queue_at(landing - DONE_TO_START, 0, 7, SYMBOL_TONES - 2, SYMBOL_TONES, 1);
    queue_at(landing - TONE_TO_DECISION, 3, 0, 0, 2, 1);
    queue_command(3, 0, KIND_CASE_PILOT, 1, 2, SYMBOL_TONES, 0, SHAPE_TONES, 0, 0);
    wait (ring_served == ring_requests);
    if (mark_cycle[0] != landing - DONE_TO_START + 1 || mark_cycle[3] != landing - TONE_TO_DECISION + 1) begin
      fail($sformatf("the last pilot pair of partition 0 and the first of partition 3 transfer at cycles %0d and %0d, not %0d and %0d",
                     mark_cycle[0] - 1, mark_cycle[3] - 1, landing - DONE_TO_START, landing - TONE_TO_DECISION));
    end
  endtask

  // Partition 1 is held and then disabled, antenna 0 of partition 3 is enabled in the start cycle of
  // the first frame and its pilot symbol completes early in that frame, and antenna 0 of partition 2
  // is enabled during the frame and disabled inside its pilot symbol. Partition 2 stays disabled for
  // two frame ends, and holds its antenna 1 alone in the third frame.
  task automatic test_taking_part();
    longint landing;
    next_scenario();
    load_case("taking_part");
    load_earlier_frames("taking_part", 2);
    load_later_frames("taking_part");
    power_on();
    check_node_ids();
    load_case_matrices();
    enable_antennas(8'hFF, 8'hFF, 8'h00, 8'h00);
    enable_solver();
    for (int link = 0; link < LINKS; link++) begin
      push_round(link, KIND_CASE_DATA, 0, 0);
    end
    push_round(1, KIND_CASE_PILOT, 1, 0);
    wait_drained(20000);
    ring_write(hop_of_link(1), REG_ANTENNA_ENABLE, 32'h00);
    expect_status(1, 32'hFF00_0003, 32'hFF00_0001, "held with no enabled antenna");

    for (int antenna = 0; antenna < ANTENNAS - 1; antenna++) begin
      push_symbol(0, antenna, KIND_CASE_PILOT, 1, 0);
    end
    push_tones(0, ANTENNAS - 1, KIND_CASE_PILOT, 1, 0, SYMBOL_TONES - 2, 0);
    wait_drained(20000);
    expect_status(0, 32'hFF00_0003, 32'h7F00_0002, "short of its last pilot pair");
    expect_frame(WORDS_FIRST);
    enable_in_start_cycle(landing);
    ring_expect(HOP_TOP, REG_SOLVER_STATUS, 32'h0000_0001, 32'h0000_0001,
                "SOLVER_STATUS before the pilot symbol of partition 3 ends");

    // disabled inside the symbol, which still runs to its last tone
    ring_write(hop_of_link(2), REG_ANTENNA_ENABLE, 32'h01);
    push_tones(2, 0, KIND_CASE_PILOT, 1, 0, 100, 0);
    push_tones(2, 0, KIND_CASE_PILOT, 1, 100, SYMBOL_TONES, 400);
    ring_write(hop_of_link(2), REG_ANTENNA_ENABLE, 32'h00);
    wait_drained(20000);
    expect_status(2, 32'hFF00_0003, 32'h0100_0000, "complete with no enabled antenna");
    expect_status(3, 32'hFF00_0003, 32'h0100_0003, "held during the frame that started without it");

    wait_stream(1, 120000, "first frame");
    expect_status(0, 32'hFF00_0003, 32'h0000_0002, "after the first frame (released)");
    expect_status(1, 32'hFF00_0003, 32'h0000_0000, "after the first frame (released)");
    expect_status(2, 32'hFF00_0003, 32'h0000_0000, "after the first frame (released, symbol cleared)");
    expect_status(3, 32'hFF00_0003, 32'h0100_0003, "after the first frame (kept)");

    apply_frame_words();
    expect_frame(WORDS_SECOND);
    push_round(0, KIND_CASE_PILOT, 1, 1);
    wait_drained(20000);
    wait_frame_running(60000);
    note($sformatf("the second frame runs %0d cycles after the last tone of its collection", cycle - mark_cycle[0]));
    wait_stream(2, 120000, "second frame");
    expect_status(2, 32'hFF00_0003, 32'h0000_0000, "after the second frame");
    expect_status(3, 32'hFF00_0003, 32'h0000_0002, "after the second frame (released)");

    apply_frame_words();
    ring_write(hop_of_link(2), REG_ANTENNA_ENABLE, 32'h02);
    push_symbol(2, 1, KIND_CASE_PILOT, 1, 0);
    push_symbol(3, 0, KIND_CASE_PILOT, 1, 0);
    expect_frame(WORDS_CASE);
    push_round(0, KIND_CASE_PILOT, 1, 0);
    wait_stream(3, 120000, "third frame");
    apply_frame_words();
    check_case_frame_words();
    for (int link = 0; link < LINKS; link++) begin
      expect_status(link, 32'h0000_0001, 32'h0000_0000, "after the third frame (released)");
    end
    ring_expect(HOP_TOP, REG_SOLVER_STATUS, 32'hFFFF_0003, 32'h0003_0000, "SOLVER_STATUS after three frames");
    held_through_frame_end();
    check_pair_errors();
    check_nothing_dropped();
  endtask

  // A frame end commits every antenna, which switches at its next symbol start, so within a symbol
  // of it no frame starts on a partition that the end did not release. Partitions 2 and 3 are disabled
  // and partition 0 starts the fourth frame alone. Antenna 0 of partition 1, disabled since before
  // the first frame, is enabled during it and completes its pilot symbol, and partition 0 is disabled
  // before the end, so partition 1 alone is enabled and held when the frame ends.
  localparam int SYMBOL_CYCLES = 43868;
  localparam int STATUS_READ_MARGIN = 1000;
  localparam int WAIT_END_LIMIT = 2000;

  task automatic held_through_frame_end();
    longint fourth_end;
    ring_write(hop_of_link(2), REG_ANTENNA_ENABLE, 32'h00);
    ring_write(hop_of_link(3), REG_ANTENNA_ENABLE, 32'h00);
    expect_frame(WORDS_FOURTH);
    push_round(0, KIND_CASE_PILOT, 1, 0);
    wait_frame_running(60000);
    ring_write(hop_of_link(1), REG_ANTENNA_ENABLE, 32'h01);
    push_symbol(1, 0, KIND_CASE_PILOT, 1, 0);
    wait_drained(20000);
    ring_write(hop_of_link(0), REG_ANTENNA_ENABLE, 32'h00);
    ring_expect(HOP_TOP, REG_SOLVER_STATUS, 32'hFFFF_0001, 32'h0003_0001, "SOLVER_STATUS after partition 0 is disabled");
    expect_status(1, 32'hFF00_0003, 32'h0100_0003, "held during the fourth frame that started without it");

    wait_stream(4, 120000, "fourth frame");
    fourth_end = stream_start_cycle;
    expect_status(0, 32'hFF00_0003, 32'h0000_0000, "after the fourth frame (released)");
    expect_status(1, 32'hFF00_0003, 32'h0100_0003, "after the fourth frame (kept)");
    expect_status(2, 32'hFF00_0003, 32'h0000_0000, "after the fourth frame (released)");
    expect_status(3, 32'hFF00_0003, 32'h0000_0000, "after the fourth frame (released)");
    apply_frame_words();

    // The stream starts a few cycles after the frame end, so a read issued this early is answered
    // from inside the symbol. A frame started since the end is either running or counted.
    expect_frame(WORDS_FIFTH);
    while (cycle < fourth_end + SYMBOL_CYCLES - STATUS_READ_MARGIN) begin
      @(negedge clk);
    end
    ring_expect(HOP_TOP, REG_SOLVER_STATUS, 32'hFFFF_0001, 32'h0004_0000,
                $sformatf("SOLVER_STATUS %0d cycles after the fourth frame end", cycle - fourth_end));
    wait_frame_running(STATUS_READ_MARGIN + WAIT_END_LIMIT);
    note($sformatf("the fifth frame runs %0d cycles after the fourth frame's stream started", cycle - fourth_end));
    wait_stream(5, 120000, "fifth frame");
    apply_frame_words();
    expect_status(1, 32'hFF00_0003, 32'h0000_0002, "after the fifth frame (released)");
    ring_expect(HOP_TOP, REG_SOLVER_STATUS, 32'hFFFF_0003, 32'h0005_0000, "SOLVER_STATUS after five frames");
  endtask

  // watchdog and run selection
  longint watchdog_cycles;
  string  next_test;
  int     parts;

  task automatic finish_run();
    finished = 1;
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d checks failed", test_name, fail_count);
    end
    $finish;
  endtask

  initial begin
    watchdog_cycles = 600000;
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    reset_length_ns = 4.0 * ring_period_ns + 0.06;
    pair_gap_percent = 0;
    pair_gap_most = 1;
    feeding = 0;
    feed_kind = KIND_RANDOM;
    feed_symbol_gap = 0;
    for (int link = 0; link < LINKS; link++) begin
      feed_antenna[link] = 0;
      feed_link[link] = 1;
      feed_scattered[link] = 0;
      feed_single[link] = 0;
      for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
        switched_count[link][antenna] = 0;
      end
    end
    #1;

    // +then names a second scenario for the same run, which starts from a power-on reset
    parts = $value$plusargs("then=%s", next_test) ? 2 : 1;
    for (int part = 0; part < parts; part++) begin
      if (part > 0) begin
        claim_stimulus();
        feeding = 0;
        wait_drained(20000);
        next_scenario();
        test_name = next_test;
        note("second scenario");
      end
      run_test(test_name);
    end
    finish_run();
  end

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "broken_pair": test_broken_pair();
      "saturation": begin
        test_case_frame("saturation", 8'hFF, 8'hFF, 8'hFF, 8'hFF, 0);
        test_saturation();
      end
      "matrix_during_frame": test_matrix_during_frame();
      "commit_mid_symbol": test_commit_mid_symbol();
      "imbalance": begin
        test_case_frame("imbalance", 8'hFF, 8'hFF, 8'hFF, 8'hFF, 1);
        test_case_frame("spread", 8'hFF, 8'hFF, 8'hFF, 8'hFF, 0);
      end
      "partial": begin
        test_case_frame("partial", 8'hFF, 8'hFF, 8'hFF, 8'h00, 0);
        test_case_frame("single", 8'h01, 8'h00, 8'h00, 8'h00, 0);
        test_case_frame("equal", 8'hFF, 8'hFF, 8'hFF, 8'hFF, 0);
      end
      "reset_core": test_reset(1, 0);
      "reset_ring": test_reset(0, 1);
      "reset_both": test_reset(1, 1);
      "stream_stall": test_stream_stall();
      "late_enable": test_late_enable();
      "taking_part": test_taking_part();
      default: fail({"no run named ", name});
    endcase
  endtask

  always @(posedge clk) begin
    if (cycle > watchdog_cycles && !finished) begin
      fail($sformatf("watchdog: the run is still going after %0d cycles", watchdog_cycles));
      finish_run();
    end
    if (fail_count >= 40 && !finished) begin
      finish_run();
    end
  end

endmodule
