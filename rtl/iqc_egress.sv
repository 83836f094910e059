module iqc_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [2:0]  in_antenna,
  input  logic [11:0] in_tone,
  input  logic        in_pilot,
  input  logic        in_last,
  output logic        fifo_pop,
  output logic [31:0] tone_out_data,
  output logic [2:0]  tone_out_antenna,
  output logic [11:0] tone_out_tone,
  output logic        tone_out_pilot,
  output logic        tone_out_last,
  output logic        tone_out_valid,
  input  logic        tone_out_ready
);

  // the head is the output register, so the storage holds one tone fewer than the FIFO
  localparam int STORAGE_DEPTH = 15;
  localparam int WIDTH = 49;

  logic [WIDTH-1:0] storage [STORAGE_DEPTH];
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic [3:0]       count;
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] incoming;
  logic [WIDTH-1:0] candidate;
  logic             pop;
  logic             advance;
  logic             from_storage;
  logic             store;

  assign incoming = {in_data, in_antenna, in_tone, in_pilot, in_last};
  assign candidate = (count != 4'd0) ? storage[read_pointer] : incoming;

  // tone_out_ready reaches the head without a register
  assign pop = tone_out_valid & tone_out_ready;
  assign advance = pop | ~tone_out_valid;
  assign from_storage = advance & (count != 4'd0);
  assign store = in_valid & ~(advance & (count == 4'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tone_out_valid <= 1'b0;
    end else if (advance) begin
      tone_out_valid <= (count != 4'd0) | in_valid;
    end
  end

  logic head_clock;

  iqc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .clk_gated   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head <= candidate;
  end

  assign {tone_out_data, tone_out_antenna, tone_out_tone, tone_out_pilot, tone_out_last} = head;

  // storage ring
  // An incoming tone is written at the write pointer even when it goes straight to the head,
  // which keeps tone_out_ready off the entries' clock gates. The pointer then stays, so the
  // copy is overwritten by the next tone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (store) begin
        write_pointer <= (write_pointer == 4'(STORAGE_DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
      if (from_storage) begin
        read_pointer <= (read_pointer == 4'(STORAGE_DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
      end
      count <= count + 4'(store) - 4'(from_storage);
    end
  end

  for (genvar i = 0; i < STORAGE_DEPTH; i++) begin : g_entry
    logic entry_clock;

    iqc_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid && write_pointer == 4'(i)),
      .test_enable (scan_en),
      .clk_gated   (entry_clock)
    );

    logic [WIDTH-1:0] entry;

    always_ff @(posedge entry_clock) begin
      entry <= incoming;
    end

    assign storage[i] = entry;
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

  // ingest's credit keeps the FIFO within its 16 tones
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(in_valid && !advance && count == 4'(STORAGE_DEPTH)))
    else $error("egress FIFO overflow");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    tone_out_valid && !tone_out_ready |=> tone_out_valid && $stable(head))
    else $error("tone_out changed while waiting for ready");

  // the credit goes back to ingest one cycle after the transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_pop <= 1'b0;
    end else begin
      fifo_pop <= pop;
    end
  end

endmodule
