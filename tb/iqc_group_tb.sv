`timescale 1ns/1ps

module iqc_group_tb;

  import iqc_tb_pkg::*;

  // run selection
  string test_name;
  real   clk_period_ns;
  real   ring_period_ns;
  real   reset_length_ns;
  int    fail_count;
  bit    finished;

  initial begin
    test_name = "reset_core";
    void'($value$plusargs("test=%s", test_name));
    clk_period_ns = 0.8138;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    ring_period_ns = 6.5104;
    reset_length_ns = 4.0 * ring_period_ns + 0.06;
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
  logic         rst_n;
  logic         ring_rst_n;
  logic [8:0]   scan_out;
  logic [31:0]  tone_in_data;
  logic [2:0]   tone_in_antenna;
  logic [11:0]  tone_in_tone;
  logic         tone_in_pilot;
  logic         tone_in_last;
  logic         tone_in_valid;
  logic         tone_in_ready;
  logic [31:0]  tone_out_data;
  logic [2:0]   tone_out_antenna;
  logic [11:0]  tone_out_tone;
  logic         tone_out_pilot;
  logic         tone_out_last;
  logic         tone_out_valid;
  logic         tone_out_ready;
  logic         corr_read;
  logic [7:0]   corr_address;
  logic [255:0] corr_data;
  logic         corr_done;
  logic         corr_enabled;
  logic [7:0]   ring_in_data;
  logic         ring_in_start;
  logic         ring_in_valid;
  logic [7:0]   ring_out_data;
  logic         ring_out_start;
  logic         ring_out_valid;

  iqc_group dut (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (9'd0),
    .scan_out         (scan_out),
    .tone_in_data     (tone_in_data),
    .tone_in_antenna  (tone_in_antenna),
    .tone_in_tone     (tone_in_tone),
    .tone_in_pilot    (tone_in_pilot),
    .tone_in_last     (tone_in_last),
    .tone_in_valid    (tone_in_valid),
    .tone_in_ready    (tone_in_ready),
    .tone_out_data    (tone_out_data),
    .tone_out_antenna (tone_out_antenna),
    .tone_out_tone    (tone_out_tone),
    .tone_out_pilot   (tone_out_pilot),
    .tone_out_last    (tone_out_last),
    .tone_out_valid   (tone_out_valid),
    .tone_out_ready   (tone_out_ready),
    .corr_read        (corr_read),
    .corr_address     (corr_address),
    .corr_data        (corr_data),
    .corr_done        (corr_done),
    .corr_enabled     (corr_enabled),
    .corr_release     (1'b0),
    .coef_write       (1'b0),
    .coef_address     (8'd0),
    .coef_data        (64'd0),
    .coef_commit      (1'b0),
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

  function automatic logic [63:0] xorshift(logic [63:0] state);
    logic [63:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 7);
    return next ^ (next << 17);
  endfunction

  // reset windows, counted in edges of each domain's clock
  int     core_edges_low;
  int     core_edges_high;
  int     core_resets_seen;
  bit     core_checks_on;
  bit     core_window;
  int     ring_edges_low;
  int     ring_edges_high;
  int     ring_resets_seen;
  bit     ring_checks_on;
  bit     ring_window;
  longint ring_fall_cycle;

  // a pin low from time zero gives no falling edge, so the power-up reset acts one edge later
  function automatic int reset_acted_edge(int resets_seen);
    return resets_seen == 0 ? 4 : 3;
  endfunction

  // tone feed and scoreboard
  typedef struct packed {
    logic [31:0] data;
    logic [2:0]  antenna;
    logic [11:0] tone;
    logic        pilot;
    logic        last;
  } tone_t;

  localparam int SYMBOL_PAIRS = 4;

  tone_t       feed [$];
  tone_t       expected [$];
  tone_t       driven;
  bit          feeding;
  bit          pilot_wanted;
  int          next_antenna;
  logic [63:0] tone_random_state;
  logic [63:0] ready_random_state;
  bit          second_due;
  bit          out_held;
  tone_t       held_tone;
  bit          first_tone_due;
  int          first_tones_taken;
  longint      tones_in;
  longint      tones_out;

  function automatic void push_symbol(int antenna, bit pilot);
    tone_t item;
    for (int position = 0; position < 2 * SYMBOL_PAIRS; position++) begin
      tone_random_state = xorshift(tone_random_state);
      item.data = tone_random_state[31:0];
      item.antenna = 3'(antenna);
      item.tone = tone_at(position);
      item.pilot = pilot;
      item.last = position == 2 * SYMBOL_PAIRS - 1;
      feed.push_back(item);
    end
  endfunction

  // antenna 0 is in step after its plain symbol, so the pilot symbol behind it is accumulated
  function automatic void refill_feed();
    while (feed.size() < 2 * SYMBOL_PAIRS) begin
      if (pilot_wanted) begin
        push_symbol(0, 0);
        push_symbol(0, 1);
        pilot_wanted = 0;
      end else begin
        push_symbol(next_antenna, 0);
        next_antenna = (next_antenna + 1) % ANTENNAS;
      end
    end
  endfunction

  function automatic tone_t tone_at_output();
    return {tone_out_data, tone_out_antenna, tone_out_tone, tone_out_pilot, tone_out_last};
  endfunction

  // every tone passes unchanged, since no bank is ever committed and each antenna stays in pass-through
  function automatic void take_output();
    tone_t got;
    tone_t want;
    got = tone_at_output();
    if (expected.size() == 0) begin
      fail($sformatf("tone_out %h with no tone owed", got));
      return;
    end
    want = expected.pop_front();
    tones_out++;
    if (got !== want) begin
      fail($sformatf("tone_out antenna %0d tone %0d data %08h pilot %b last %b, expected antenna %0d tone %0d data %08h pilot %b last %b",
                     got.antenna, $signed(got.tone), got.data, got.pilot, got.last,
                     want.antenna, $signed(want.tone), want.data, want.pilot, want.last));
    end
  endfunction

  // crossbar read in the first cycle after a core reset
  bit crossbar_probe;
  int crossbar_probes;

  // outputs that a ring reset alone must leave as they were
  bit           ring_watch;
  logic         watched_enabled;
  logic         watched_done;
  logic [255:0] watched_data;

  function automatic void check_core_reset_outputs();
    if (tone_in_ready !== 1'b0) begin
      fail("tone_in_ready high while the core is in reset");
    end
    if (tone_out_valid !== 1'b0) begin
      fail("tone_out_valid high while the core is in reset");
    end
    if (corr_done !== 1'b0) begin
      fail("corr_done high while the core is in reset");
    end
    if (corr_enabled !== 1'b0) begin
      fail("corr_enabled high while the core is in reset");
    end
  endfunction

  function automatic void check_ring_alone();
    if (corr_enabled !== watched_enabled) begin
      fail($sformatf("corr_enabled moved from %b to %b in a ring reset", watched_enabled, corr_enabled));
    end
    if (corr_done !== watched_done) begin
      fail($sformatf("corr_done moved from %b to %b in a ring reset", watched_done, corr_done));
    end
    if (corr_data !== watched_data) begin
      fail("corr_data changed in a ring reset");
    end
  endfunction

  initial begin
    cycle = 0;
    ring_cycle = 0;
    core_edges_low = 0;
    core_edges_high = 0;
    core_resets_seen = 0;
    core_checks_on = 0;
    core_window = 0;
    ring_edges_low = 0;
    ring_edges_high = 0;
    ring_resets_seen = 0;
    ring_checks_on = 0;
    ring_window = 0;
    ring_fall_cycle = 0;
    feeding = 0;
    pilot_wanted = 0;
    next_antenna = 0;
    tone_random_state = 64'h9E37_79B9_7F4A_7C15;
    ready_random_state = 64'h2545_F491_4F6C_DD1D;
    second_due = 0;
    out_held = 0;
    first_tone_due = 0;
    first_tones_taken = 0;
    tones_in = 0;
    tones_out = 0;
    crossbar_probe = 0;
    crossbar_probes = 0;
    ring_watch = 0;
    tone_in_valid = 1'b0;
    tone_in_data = '0;
    tone_in_antenna = '0;
    tone_in_tone = '0;
    tone_in_pilot = 1'b0;
    tone_in_last = 1'b0;
    tone_out_ready = 1'b0;
    corr_read = 1'b0;
    corr_address = '0;
    ring_in_data = '0;
    ring_in_start = 1'b0;
    ring_in_valid = 1'b0;
  end

  // every clk edge
  always @(posedge clk) begin
    bit fire;
    cycle = cycle + 1;

    if (rst_n !== 1'b1) begin
      if (core_edges_high > 0 || core_edges_low == 0) begin
        core_edges_low = 0;
        core_edges_high = 0;
      end
      core_edges_low++;
    end else begin
      core_edges_high++;
    end
    core_window = (rst_n !== 1'b1) ? (core_edges_low >= reset_acted_edge(core_resets_seen)) : (core_edges_high <= 4);

    // flush everything in flight once the synchronous reset has acted, and restart the feed on a pair
    if (rst_n !== 1'b1 && core_edges_low == reset_acted_edge(core_resets_seen)) begin
      core_checks_on = 1;
      core_resets_seen++;
      feed.delete();
      expected.delete();
      second_due = 0;
      out_held = 0;
      pilot_wanted = 0;
    end
    if (rst_n === 1'b1 && core_edges_high == 1 && core_checks_on) begin
      first_tone_due = 1;
    end

    fire = tone_in_valid === 1'b1 && tone_in_ready === 1'b1;

    if (core_checks_on) begin
      if ($isunknown({tone_in_ready, tone_out_valid, corr_done, corr_enabled})) begin
        fail($sformatf("unknown output: tone_in_ready %b, tone_out_valid %b, corr_done %b, corr_enabled %b",
                       tone_in_ready, tone_out_valid, corr_done, corr_enabled));
      end
      if (scan_out !== 9'd0) begin
        fail($sformatf("scan_out %b, tied low in the RTL", scan_out));
      end
      if (core_window) begin
        check_core_reset_outputs();
      end

      // a ring reset alone, from the edge that sees its pin fall to the end of its first cycle after
      if (ring_watch && (rst_n !== 1'b1 || core_window)) begin
        ring_watch = 0;
      end
      if (!ring_watch && ring_rst_n !== 1'b1 && ring_edges_low <= 1 && rst_n === 1'b1 && !core_window) begin
        ring_watch = 1;
        watched_enabled = corr_enabled;
        watched_done = corr_done;
        watched_data = corr_data;
      end
      if (ring_watch) begin
        check_ring_alone();
        if (ring_rst_n === 1'b1 && ring_edges_high > 4) begin
          ring_watch = 0;
        end
      end

      if (first_tone_due && rst_n === 1'b1 && core_edges_high >= 5) begin
        if (tone_in_valid === 1'b1 && !fire) begin
          fail("a tone offered through the core reset is not taken at the fifth edge after it");
        end else if (fire) begin
          first_tones_taken++;
        end
        first_tone_due = 0;
      end

      if (fire && !core_window) begin
        expected.push_back(driven);
        tones_in++;
      end

      if (tone_out_valid === 1'b1 && !core_window) begin
        if (out_held && tone_at_output() !== held_tone) begin
          fail("tone_out changed while waiting for ready");
        end
        if (tone_out_ready === 1'b1) begin
          take_output();
        end
        out_held = tone_out_ready !== 1'b1;
        held_tone = tone_at_output();
      end else begin
        if (out_held && rst_n === 1'b1 && !core_window) begin
          fail("tone_out_valid fell without a transfer");
        end
        out_held = 0;
      end

      // corr_read sampled at the fourth edge, the end of the first cycle after the reset, returns zero
      // from the third edge after that, since the memories are not held
      if (crossbar_probe && rst_n === 1'b1) begin
        if (core_edges_high == 3) begin
          corr_read <= 1'b1;
          corr_address <= 8'd0;
        end else if (core_edges_high == 4) begin
          corr_read <= 1'b0;
        end else if (core_edges_high == 8) begin
          if (corr_data !== '0) begin
            fail("corr_data not zero after a read in the first cycle after a core reset");
          end
          crossbar_probes++;
        end
      end
    end

    // the next tone is held through a reset so that it is offered in the first cycle after it, and
    // the feed stops only between pairs because a first tone waits for its partner
    if (fire && feed.size() > 0 && !core_window) begin
      void'(feed.pop_front());
      second_due = !second_due;
    end
    if (feeding) begin
      refill_feed();
    end
    if ((feeding || second_due) && feed.size() > 0) begin
      driven = feed[0];
      tone_in_valid <= 1'b1;
      {tone_in_data, tone_in_antenna, tone_in_tone, tone_in_pilot, tone_in_last} <= feed[0];
    end else begin
      tone_in_valid <= 1'b0;
    end
    ready_random_state = xorshift(ready_random_state);
    tone_out_ready <= ready_random_state[1:0] != 2'b00;
  end

  // ring output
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
        ring_fall_cycle = ring_cycle;
      end
      ring_edges_low++;
    end else begin
      ring_edges_high++;
    end
    ring_window = (ring_rst_n !== 1'b1) ? (ring_edges_low >= reset_acted_edge(ring_resets_seen)) : (ring_edges_high <= 4);

    if (ring_rst_n !== 1'b1 && ring_edges_low == reset_acted_edge(ring_resets_seen)) begin
      ring_checks_on = 1;
      ring_resets_seen++;
    end

    if (ring_checks_on) begin
      if ($isunknown({ring_out_valid, ring_out_start})) begin
        fail($sformatf("unknown output: ring_out_valid %b, ring_out_start %b", ring_out_valid, ring_out_start));
      end
      if (ring_window && ring_out_valid !== 1'b0) begin
        fail("ring_out_valid high while the ring is in reset");
      end
      if (ring_window && ring_out_start !== 1'b0) begin
        fail("ring_out_start high while the ring is in reset");
      end

      // a packet cut by the ring reset is lost whole
      if (ring_rst_n !== 1'b1 || ring_window) begin
        ring_collecting = 0;
      end else if (ring_out_valid === 1'b1) begin
        if (ring_out_start === 1'b1) begin
          if (ring_collecting) begin
            fail($sformatf("ring_out: a packet starts after only %0d bytes of the last", ring_bytes));
          end
          ring_collecting = 1;
          ring_bytes = 0;
          ring_assembly_cycle = ring_cycle;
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
      end else if (ring_collecting) begin
        fail($sformatf("ring_out: valid falls after %0d bytes of a packet", ring_bytes));
        ring_collecting = 0;
      end
    end
  end

  // reset pins move only well away from clock edges, since a pin that changes in the time step of
  // an edge leaves the edge count to the simulator's event order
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

  // ring master on falling edges. the first byte lands on the fourth ring edge after the pin rises,
  // the first at which the node takes one, and a ring reset stops the rest of the packet
  function automatic logic [55:0] request_packet(bit write, logic [7:0] address, logic [31:0] data);
    return {write ? data : 32'h0, address, 7'h00, write, 8'h00};
  endfunction

  int bytes_sent;

  task automatic ring_send(logic [55:0] packet);
    bytes_sent = 0;
    @(negedge ring_clk);
    while (!(ring_rst_n === 1'b1 && ring_edges_high >= 3)) begin
      @(negedge ring_clk);
    end
    for (int index = 0; index < 7 && ring_rst_n === 1'b1; index++) begin
      ring_in_valid = 1'b1;
      ring_in_start = index == 0;
      ring_in_data = packet[8 * index +: 8];
      bytes_sent++;
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic ring_wait(int ring_cycles, output bit answered, output logic [55:0] packet, output longint arrival);
    answered = 0;
    packet = '0;
    arrival = 0;
    for (int waited = 0; waited < ring_cycles; waited++) begin
      if (ring_packets.size() > 0) begin
        packet = ring_packets.pop_front();
        arrival = ring_packet_cycle.pop_front();
        answered = 1;
        return;
      end
      @(negedge ring_clk);
    end
  endtask

  // status of a well-formed response to the request, else -1
  function automatic int response_status(logic [55:0] request, logic [55:0] response, string what);
    if (response[7:0] !== 8'h00 || response[15] !== 1'b1 || response[11:9] !== 3'b000
        || response[8] !== request[8] || response[23:16] !== request[23:16]) begin
      fail($sformatf("%s: response %014h to request %014h is malformed", what, response, request));
      return -1;
    end
    if (request[8] && response[55:24] !== request[55:24]) begin
      fail($sformatf("%s: response to a write echoes %08h, not %08h", what, response[55:24], request[55:24]));
    end
    return int'(response[14:12]);
  endfunction

  task automatic ring_access(bit write, logic [7:0] address, logic [31:0] data, string what, output int status,
                             output logic [31:0] value);
    logic [55:0] request;
    logic [55:0] response;
    longint arrival;
    bit answered;
    request = request_packet(write, address, data);
    if (ring_packets.size() > 0) begin
      fail($sformatf("%s: %0d packets on ring_out that no request asked for", what, ring_packets.size()));
      ring_packets.delete();
      ring_packet_cycle.delete();
    end
    ring_send(request);
    ring_wait(400, answered, response, arrival);
    status = -1;
    value = 'x;
    if (!answered) begin
      fail($sformatf("%s: no response within 400 ring cycles", what));
      return;
    end
    status = response_status(request, response, what);
    value = response[55:24];
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] data, string what);
    int status;
    logic [31:0] value;
    ring_access(1, address, data, what, status, value);
    if (status != STATUS_DONE) begin
      fail($sformatf("%s: status %0d", what, status));
    end
  endtask

  task automatic ring_expect(logic [7:0] address, logic [31:0] mask, logic [31:0] want, string what);
    int status;
    logic [31:0] value;
    ring_access(0, address, 32'h0, what, status, value);
    if (status != STATUS_DONE) begin
      fail($sformatf("%s: status %0d", what, status));
    end else if ((value & mask) !== (want & mask)) begin
      fail($sformatf("%s reads %08h, expected %08h under mask %08h", what, value, want, mask));
    end
  endtask

  // power-up, collection and crossbar helpers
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

  task automatic enable_antenna();
    ring_write(REG_ANTENNA_ENABLE, 32'h01, "ANTENNA_ENABLE write");
    if (corr_enabled !== 1'b1) begin
      fail("corr_enabled low after ANTENNA_ENABLE was written");
    end
  endtask

  task automatic collect();
    @(negedge clk);
    pilot_wanted = 1;
    for (int waited = 0; waited < 2000 && corr_done !== 1'b1; waited++) begin
      @(negedge clk);
    end
    if (corr_done !== 1'b1) begin
      fail("corr_done low 2000 cycles after a pilot symbol of the only enabled antenna");
    end
  endtask

  task automatic crossbar_read(logic [7:0] address);
    @(negedge clk);
    corr_read = 1'b1;
    corr_address = address;
    @(negedge clk);
    corr_read = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  // resets at their minimum length of four ring cycles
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

  // a COEF_ADDRESS write met by the resets a given number of clk cycles after its first byte, then
  // a read of it, whose first byte lands on the fourth ring edge after a ring reset
  logic [31:0] coef_address_value;
  int          cut_refused;
  int          cut_lost;

  task automatic reset_point(bit core, bit ring, int offset);
    logic [55:0] cut;
    logic [55:0] follow;
    logic [55:0] response;
    logic [31:0] value;
    logic [31:0] readback;
    longint arrival;
    bit answered;
    bit cut_answered;
    int cut_status;
    int cut_sent;
    int status;
    value = 32'(8'h21 + 8'(offset));
    cut = request_packet(1, REG_COEF_ADDRESS, value);
    follow = request_packet(0, REG_COEF_ADDRESS, 32'h0);
    if (core && corr_enabled !== 1'b1) begin
      fail("corr_enabled low before a core reset");
    end
    crossbar_probe = core;
    cut_sent = 7;
    fork
      ring_send(cut);
      begin
        wait (ring_in_start === 1'b1 && ring_in_valid === 1'b1);
        repeat (offset) @(negedge clk);
        #((offset % 7) * clk_period_ns / 7.0);
        pulse_reset(core, ring, (core && ring && offset % 3 == 2) ? ring_period_ns : 0.0);
        if (ring) begin
          cut_sent = bytes_sent;
          ring_send(follow);
        end
      end
    join

    // the core keeps the ring running, so the cut write is always answered
    cut_answered = 0;
    cut_status = -1;
    if (!ring) begin
      ring_wait(400, answered, response, arrival);
      if (!answered) begin
        fail($sformatf("offset %0d: a write met by a core reset gets no response", offset));
      end else begin
        cut_answered = 1;
        cut_status = response_status(cut, response, $sformatf("offset %0d", offset));
      end
      ring_send(follow);
    end

    // after a ring reset the cut write may have answered before it, and the read must answer
    ring_wait(400, answered, response, arrival);
    if (answered && ring && response[8] === 1'b1) begin
      cut_answered = 1;
      cut_status = response_status(cut, response, $sformatf("offset %0d", offset));
      if (arrival >= ring_fall_cycle) begin
        fail($sformatf("offset %0d: a response leaves the ring after the ring reset", offset));
      end
      ring_wait(400, answered, response, arrival);
    end
    if (!answered) begin
      fail($sformatf("offset %0d: no response to the read %s", offset,
                     ring ? "sent at the fourth ring edge after the ring reset" : "after the core reset"));
      return;
    end
    status = response_status(follow, response, $sformatf("offset %0d, read", offset));
    readback = response[55:24];
    if (status != STATUS_DONE) begin
      fail($sformatf("offset %0d: the read after the reset answers status %0d", offset, status));
    end
    if (cut_answered && cut_status != STATUS_DONE && cut_status != STATUS_IN_RESET) begin
      fail($sformatf("offset %0d: the write met by the reset answers status %0d", offset, cut_status));
    end
    if (ring && !core && cut_answered && cut_status != STATUS_DONE) begin
      fail($sformatf("offset %0d: status %0d with only the ring in reset", offset, cut_status));
    end
    if (!cut_answered) begin
      cut_lost++;
    end else if (cut_status == STATUS_IN_RESET) begin
      cut_refused++;
    end

    if (core && !ring) begin
      if (cut_status == STATUS_IN_RESET && readback !== 32'h0) begin
        fail($sformatf("offset %0d: a write answered status 1 was performed (reads %08h)", offset, readback));
      end else if (readback !== 32'h0 && readback !== value) begin
        fail($sformatf("offset %0d: COEF_ADDRESS reads %08h, neither 0 nor %08h", offset, readback, value));
      end
    end else if (ring && !core) begin
      if (cut_answered && readback !== value) begin
        fail($sformatf("offset %0d: a write answered done was not performed (reads %08h)", offset, readback));
      end else if (cut_sent < 7 && readback !== coef_address_value) begin
        fail($sformatf("offset %0d: a write cut after %0d bytes was performed (reads %08h)", offset, cut_sent, readback));
      end else if (readback !== coef_address_value && readback !== value) begin
        fail($sformatf("offset %0d: COEF_ADDRESS reads %08h, neither the old %08h nor %08h", offset, readback,
                       coef_address_value, value));
      end
    end else if (readback !== 32'h0) begin
      fail($sformatf("offset %0d: a write met by both resets was performed (reads %08h)", offset, readback));
    end
    coef_address_value = readback;
    crossbar_probe = 0;
  endtask

  // resets over the life of one ring access, with tones flowing and the egress stalling at random
  localparam int RESET_POINTS = 9;
  localparam int OFFSET_STEP = 23;

  task automatic test_reset(bit core, bit ring);
    power_on();
    ring_expect(REG_NODE_ID, 32'hFFFF_FFFF, GROUP_NODE_ID, "NODE_ID");
    coef_address_value = 32'h0;
    cut_refused = 0;
    cut_lost = 0;
    feeding = 1;
    enable_antenna();
    collect();
    crossbar_read(8'd0);
    ring_expect(REG_STATUS, 32'h0000_0003, 32'h0000_0003, "STATUS after the collection");

    for (int point = 0; point < RESET_POINTS; point++) begin
      if (core && point % 2 == 1) begin
        collect();
      end
      reset_point(core, ring, point * OFFSET_STEP);
      if (core) begin
        enable_antenna();
      end
    end
    if (!core) begin
      ring_expect(REG_STATUS, 32'h0000_0003, 32'h0000_0003, "STATUS after the ring resets");
    end

    // drain
    @(negedge clk);
    feeding = 0;
    for (int waited = 0; waited < 400 && expected.size() > 0; waited++) begin
      @(negedge clk);
    end
    if (expected.size() > 0) begin
      fail($sformatf("%0d tones never left tone_out", expected.size()));
    end
    if (core && first_tones_taken < RESET_POINTS) begin
      fail($sformatf("only %0d of %0d core resets had a tone taken at the fifth edge after them", first_tones_taken,
                     RESET_POINTS));
    end
    if (core && crossbar_probes < RESET_POINTS) begin
      fail($sformatf("only %0d of %0d core resets had a crossbar read in the first cycle after them", crossbar_probes,
                     RESET_POINTS));
    end
    note($sformatf("%0d resets: %0d tones in, %0d out; the cut write answered status 1 %0d times and was lost %0d times",
                   RESET_POINTS, tones_in, tones_out, cut_refused, cut_lost));
  endtask

  // watchdog and run selection
  longint watchdog_cycles;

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
    watchdog_cycles = 30000;
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    #1;
    case (test_name)
      "reset_core": test_reset(1, 0);
      "reset_ring": test_reset(0, 1);
      "reset_both": test_reset(1, 1);
      default: fail({"no run named ", test_name});
    endcase
    finish_run();
  end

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
