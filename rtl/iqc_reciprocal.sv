module iqc_reciprocal #(
  parameter int DIVIDERS    = 2,
  parameter int QUEUE_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push_valid,
  input  logic [1:0]  push_kind,
  input  logic [4:0]  push_index,
  input  logic [4:0]  push_group,
  input  logic [39:0] push_real,
  input  logic [39:0] push_imag,
  input  logic [39:0] push_denominator,
  output logic        write_valid,
  output logic [1:0]  write_kind,
  output logic [4:0]  write_index,
  output logic [4:0]  write_group,
  output logic [63:0] write_word,
  output logic        idle
);

  if (QUEUE_DEPTH < 2) begin : g_queue_too_small
    $error("QUEUE_DEPTH must be 2 or more");
  end

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

  // Sums are bounded by 32 antennas of 2^31, so magnitudes fit in 37 bits.
  // Signs, magnitudes and the zero test are taken on the way in.
  typedef struct packed {
    logic [1:0]  kind;
    logic [4:0]  index;
    logic [4:0]  group;
    logic        real_negative;
    logic [36:0] real_magnitude;
    logic        imag_negative;
    logic [36:0] imag_magnitude;
    logic [36:0] denominator;
    logic        denominator_zero;
  } entry_t;

  entry_t entry_in;
  entry_t queue [QUEUE_DEPTH];
  entry_t head;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    pop;

  assign entry_in = '{
    kind:             push_kind,
    index:            push_index,
    group:            push_group,
    real_negative:    push_real[39],
    real_magnitude:   push_real[39] ? 37'(-push_real) : push_real[36:0],
    imag_negative:    push_imag[39],
    imag_magnitude:   push_imag[39] ? 37'(-push_imag) : push_imag[36:0],
    denominator:      push_denominator[36:0],
    denominator_zero: (push_denominator == '0)
  };

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
    logic slot_clk;

    iqc_clock_gate u_gate (
      .clk         (clk),
      .enable      (push_valid && (write_pointer == POINTER_BITS'(slot))),
      .test_enable (scan_en),
      .clk_gated   (slot_clk)
    );

    entry_t stored;

    always_ff @(posedge slot_clk) begin
      stored <= entry_in;
    end

    assign queue[slot] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push_valid) begin
        write_pointer <= (write_pointer == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS+1)'(push_valid) - (POINTER_BITS+1)'(pop);
    end
  end

  assign head = queue[read_pointer];

  // dispatch to the lowest free divider
  logic [DIVIDERS-1:0] divider_busy;
  logic [DIVIDERS-1:0] divider_done;
  logic [DIVIDERS-1:0] divider_start;
  logic [15:0]         divider_real [DIVIDERS];
  logic [15:0]         divider_imag [DIVIDERS];
  logic [11:0]         divider_target [DIVIDERS];

  always_comb begin
    divider_start = '0;
    for (int divider = DIVIDERS - 1; divider >= 0; divider--) begin
      if (!divider_busy[divider]) begin
        divider_start          = '0;
        divider_start[divider] = 1'b1;
      end
    end
    if (count == '0) begin
      divider_start = '0;
    end
  end

  assign pop = |divider_start;

  for (genvar divider = 0; divider < DIVIDERS; divider++) begin : g_divider
    iqc_reciprocal_divider u_divider (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .start            (divider_start[divider]),
      .real_magnitude   (head.real_magnitude),
      .imag_magnitude   (head.imag_magnitude),
      .denominator      (head.denominator),
      .real_negative    (head.real_negative),
      .imag_negative    (head.imag_negative),
      .denominator_zero (head.denominator_zero),
      .start_target     ({head.kind, head.index, head.group}),
      .busy             (divider_busy[divider]),
      .done             (divider_done[divider]),
      .real_result      (divider_real[divider]),
      .imag_result      (divider_imag[divider]),
      .target           (divider_target[divider])
    );
  end

  // Dispatch is one word a cycle and every division takes the same time,
  // so at most one divider finishes in a cycle.
  logic [15:0] finished_real;
  logic [15:0] finished_imag;
  logic [11:0] finished_target;

  always_comb begin
    finished_real   = '0;
    finished_imag   = '0;
    finished_target = '0;
    for (int divider = 0; divider < DIVIDERS; divider++) begin
      if (divider_done[divider]) begin
        finished_real   = finished_real | divider_real[divider];
        finished_imag   = finished_imag | divider_imag[divider];
        finished_target = finished_target | divider_target[divider];
      end
    end
  end

  // written word: a = 16384 and b
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= |divider_done;
    end
  end

  logic [31:0] write_b;

  always_ff @(posedge clk) begin
    write_kind     <= finished_target[11:10];
    write_index    <= finished_target[9:5];
    write_group    <= finished_target[4:0];
    write_b        <= {finished_real, finished_imag};
  end

  assign write_word = {16'd16384, 16'd0, write_b};

  assign idle = (count == '0) && !(|divider_busy) && !(|divider_done) && !write_valid;

  // assertions
  // The flag is low from power-up and set at the first edge in reset, so that a random
  // start state is never judged. Only assertions read it, and synthesis drops it.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(push_valid && !pop && count == (POINTER_BITS+1)'(QUEUE_DEPTH)))
    else $error("reciprocal queue overflow");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(pop && count == '0))
    else $error("reciprocal queue underflow");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    $onehot0(divider_done))
    else $error("two divisions finished in one cycle");

endmodule
