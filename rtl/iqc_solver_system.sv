module iqc_solver_system (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               rotate,
  input  logic               clear,
  input  logic signed [39:0] addend_low,
  input  logic signed [39:0] addend_high,
  output logic signed [39:0] head_low,
  output logic signed [39:0] head_high,
  output logic signed [39:0] second_diagonal_low,
  output logic signed [39:0] second_diagonal_high
);

  // One group's reduced system as a ring of twelve entries in the order the
  // antenna steps reach them: diagonals 0-1, right sides 0 and 1, diagonals
  // 2-3, right sides 2 and 3, then the lower entries (1,0) (2,0) (3,0) (2,1)
  // (3,1) (3,2). Each entry passes the adder at its own step, so after the
  // twelve steps of an antenna every entry is back in place.
  localparam int ENTRIES = 12;

  logic signed [39:0] entry_low [ENTRIES];
  logic signed [39:0] entry_high [ENTRIES];
  logic signed [39:0] sum_low;
  logic signed [39:0] sum_high;
  logic               ring_clk;

  // Over 32 antennas every entry stays below 2^39 in magnitude, so the 40-bit
  // saturation of the model never acts and the adders have none.
  assign sum_low  = (clear ? 40'sd0 : entry_low[0]) + addend_low;
  assign sum_high = (clear ? 40'sd0 : entry_high[0]) + addend_high;

  iqc_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (rotate),
    .test_enable (scan_en),
    .clk_gated   (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    for (int index = 0; index < ENTRIES - 1; index++) begin
      entry_low[index]  <= entry_low[index+1];
      entry_high[index] <= entry_high[index+1];
    end
    entry_low[ENTRIES-1]  <= sum_low;
    entry_high[ENTRIES-1] <= sum_high;
  end

  assign head_low             = entry_low[0];
  assign head_high            = entry_high[0];
  assign second_diagonal_low  = entry_low[3];
  assign second_diagonal_high = entry_high[3];

  // assertions
  // The flag is low from power-up and set at the first edge in reset, so that a random
  // start state is never judged. Only assertions read it, and synthesis drops it.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  logic signed [40:0] wide_low;
  logic signed [40:0] wide_high;

  assign wide_low  = (clear ? 41'sd0 : 41'(entry_low[0])) + 41'(addend_low);
  assign wide_high = (clear ? 41'sd0 : 41'(entry_high[0])) + 41'(addend_high);

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(rotate && ((wide_low != 41'(sum_low)) || (wide_high != 41'(sum_high)))))
    else $error("reduced system entry beyond 40 bits");

endmodule
