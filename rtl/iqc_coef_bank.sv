module iqc_coef_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_valid,
  input  logic        read_first,
  input  logic        read_symbol_start,
  input  logic [7:0]  read_address,
  output logic [63:0] read_word,
  input  logic        coef_write,
  input  logic [7:0]  coef_address,
  input  logic [63:0] coef_data,
  input  logic        coef_commit,
  input  logic        ring_write,
  input  logic [7:0]  ring_address,
  input  logic [63:0] ring_data,
  input  logic        ring_commit,
  output logic        write_room,
  output logic [7:0]  passthrough,
  output logic [7:0]  active_bank
);

  localparam logic [63:0] PASS_WORD = {16'sd16384, 48'd0};

  // crossbar pin registers
  logic        crossbar_write;
  logic        crossbar_commit;
  logic [7:0]  crossbar_address;
  logic [63:0] crossbar_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crossbar_write <= 1'b0;
      crossbar_commit <= 1'b0;
    end else begin
      crossbar_write <= coef_write;
      crossbar_commit <= coef_commit;
    end
  end

  always_ff @(posedge clk) begin
    crossbar_address <= coef_address;
    crossbar_data <= coef_data;
  end

  // crossbar write queue
  localparam int QUEUE_DEPTH = 4;

  logic [71:0] queue [QUEUE_DEPTH];
  logic [1:0]  queue_write_pointer;
  logic [1:0]  queue_read_pointer;
  logic [2:0]  queue_count;
  logic [71:0] queue_head;
  logic        queue_go;

  assign queue_head = queue[queue_read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (crossbar_write) begin
        queue_write_pointer <= queue_write_pointer + 2'd1;
      end
      if (queue_go) begin
        queue_read_pointer <= queue_read_pointer + 2'd1;
      end
      queue_count <= queue_count + 3'(crossbar_write) - 3'(queue_go);
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic entry_clock;

    iqc_clock_gate u_gate (
      .clk         (clk),
      .enable      (crossbar_write && queue_write_pointer == 2'(i)),
      .test_enable (scan_en),
      .clk_gated   (entry_clock)
    );

    logic [71:0] entry;

    always_ff @(posedge entry_clock) begin
      entry <= {crossbar_address, crossbar_data};
    end

    assign queue[i] = entry;
  end

  // ring write, held until a free cycle; the register block keeps its address and data
  logic       ring_pending;
  logic       ring_go;
  logic [2:0] ring_ahead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_pending <= 1'b0;
    end else if (ring_write) begin
      ring_pending <= 1'b1;
    end else if (ring_go) begin
      ring_pending <= 1'b0;
    end
  end

  // crossbar writes that came before the ring write, or in its cycle, go first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_ahead <= '0;
    end else if (ring_write) begin
      ring_ahead <= queue_count + 3'(crossbar_write) - 3'(queue_go);
    end else if (queue_go && ring_ahead != 3'd0) begin
      ring_ahead <= ring_ahead - 3'd1;
    end
  end

  // bank state of each antenna
  logic [7:0] active;
  logic [7:0] pending;
  logic [7:0] bypass;

  assign active_bank = active;
  assign passthrough = bypass;

  // read lookup
  logic [2:0] read_antenna;
  logic       switching;
  logic       read_bank;
  logic       read_bypass;
  logic       cache_hit;
  logic       sram_read;

  logic [7:0]  first_tag;
  logic        first_tag_valid;
  logic [63:0] first_word;
  logic [7:0]  second_tag;
  logic        second_tag_valid;
  logic [63:0] second_word;

  assign read_antenna = read_address[7:5];
  assign switching = read_valid & read_symbol_start & pending[read_antenna];
  assign read_bank = active[read_antenna] ^ switching;
  assign read_bypass = bypass[read_antenna] & ~switching;

  always_comb begin
    if (read_first) begin
      cache_hit = first_tag_valid & (first_tag == read_address) & ~switching;
    end else begin
      cache_hit = second_tag_valid & (second_tag == read_address) & ~switching;
    end
  end

  assign sram_read = read_valid & ~read_bypass & ~cache_hit;

  // write arbitration: the tone read has the macro, writes go in order of arrival
  logic        queue_bank;
  logic        ring_bank;
  logic        write_bank;
  logic [7:0]  write_address;
  logic [63:0] write_data;
  logic        ring_turn;

  assign queue_bank = ~active[queue_head[71:69]];
  assign ring_bank = ~active[ring_address[7:5]];
  assign ring_turn = ring_pending & (ring_ahead == 3'd0);
  assign queue_go = (queue_count != 3'd0) & ~ring_turn & ~(sram_read & (read_bank == queue_bank));
  assign ring_go = ring_turn & ~(sram_read & (read_bank == ring_bank));
  assign write_bank = ring_turn ? ring_bank : queue_bank;
  assign write_address = ring_turn ? ring_address : queue_head[71:64];
  assign write_data = ring_turn ? ring_data : queue_head[63:0];

  // the two banks
  logic [1:0]  bank_read;
  logic [1:0]  bank_write;
  logic [63:0] bank_rdata [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_read[b] = sram_read & (read_bank == 1'(b));
    assign bank_write[b] = (queue_go | ring_go) & (write_bank == 1'(b));

    iqc_sram_256x64 u_sram (
      .clk     (clk),
      .ce      (bank_read[b] | bank_write[b]),
      .we      (bank_write[b]),
      .address (bank_write[b] ? write_address : read_address),
      .wdata   (write_data),
      .rdata   (bank_rdata[b])
    );
  end

  // commit waits for every write that came before it
  logic commit_waiting;
  logic commit_now;

  assign commit_now = (commit_waiting | crossbar_commit | ring_commit) & (queue_count == 3'd0) & ~crossbar_write & ~ring_pending & ~ring_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_waiting <= 1'b0;
    end else begin
      commit_waiting <= (commit_waiting | crossbar_commit | ring_commit) & ~commit_now;
    end
  end

  // a switch takes the bank with every committed word, so it also consumes a commit of the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
      pending <= '0;
      bypass <= '1;
    end else begin
      for (int r = 0; r < 8; r++) begin
        if (switching && read_antenna == 3'(r)) begin
          active[r] <= ~active[r];
          pending[r] <= 1'b0;
          bypass[r] <= 1'b0;
        end else if (commit_now) begin
          pending[r] <= 1'b1;
        end
      end
    end
  end

  // word cache, one entry for first tones and one for second tones
  // One antenna's active bank can be another's inactive bank, so a write can meet a tone read
  // on the same macro. Tones that hit the cache leave the macro free for the write. The cache
  // is cleared at every bank switch, and a write never targets a cached word, because writes
  // go to the inactive bank of their antenna.
  logic cache_fill;

  assign cache_fill = read_valid & ~read_bypass & ~cache_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_tag_valid <= 1'b0;
      second_tag_valid <= 1'b0;
    end else begin
      if (cache_fill && read_first) begin
        first_tag_valid <= 1'b1;
      end else if (switching) begin
        first_tag_valid <= 1'b0;
      end
      if (cache_fill && !read_first) begin
        second_tag_valid <= 1'b1;
      end else if (switching) begin
        second_tag_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cache_fill && read_first) begin
      first_tag <= read_address;
    end
    if (cache_fill && !read_first) begin
      second_tag <= read_address;
    end
  end

  // word select, the cycle after the read
  logic after_fill;
  logic after_first;
  logic after_bypass;
  logic after_bank;
  logic [63:0] sram_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_fill <= 1'b0;
    end else begin
      after_fill <= cache_fill;
    end
  end

  always_ff @(posedge clk) begin
    after_first <= read_first;
    after_bypass <= read_bypass;
    after_bank <= read_bank;
  end

  assign sram_word = after_bank ? bank_rdata[1] : bank_rdata[0];

  always_comb begin
    if (after_bypass) begin
      read_word = PASS_WORD;
    end else if (after_fill) begin
      read_word = sram_word;
    end else if (after_first) begin
      read_word = first_word;
    end else begin
      read_word = second_word;
    end
  end

  logic first_clock;
  logic second_clock;

  iqc_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (after_fill & after_first),
    .test_enable (scan_en),
    .clk_gated   (first_clock)
  );

  iqc_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (after_fill & ~after_first),
    .test_enable (scan_en),
    .clk_gated   (second_clock)
  );

  always_ff @(posedge first_clock) begin
    first_word <= sram_word;
  end

  always_ff @(posedge second_clock) begin
    second_word <= sram_word;
  end

  // assertions
  // The flag is low from power-up and set at the first edge in reset, so that a random
  // start state is never judged. Only assertions read it, and synthesis drops it.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the crossbar and the ring keep within the queue
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(crossbar_write && queue_count == 3'(QUEUE_DEPTH)))
    else $error("coefficient write queue overflow");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(ring_write && ring_pending))
    else $error("ring coefficient write while one waits");

  // ingest holds back new pairs while writes wait
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_room <= 1'b1;
    end else begin
      write_room <= ~ring_pending & (queue_count < 3'd2);
    end
  end

endmodule
