module iqc_solver_system (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               rotate,
  input  logic signed [39:0] write_value,
  output logic signed [39:0] head,
  output logic signed [39:0] last,
  output logic signed [39:0] second_last,
  output logic signed [39:0] fifth_last
);

  // One group's reduced system, 24 real entries in ring order. Each rotation
  // moves the head entry back in at the tail as write_value, so after 24
  // rotations every entry is in place again.
  localparam int ENTRIES = 24;

  logic signed [39:0] entry [ENTRIES];
  logic               ring_clk;

  iqc_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (rotate),
    .test_enable (scan_en),
    .clk_gated   (ring_clk)
  );

  // Odd entries hold the complement, so each register takes the inverted
  // output of the next one directly and the ring needs no inverters.
  always_ff @(posedge ring_clk) begin
    for (int index = 0; index < ENTRIES - 1; index++) begin
      entry[index] <= ~entry[index+1];
    end
    entry[ENTRIES-1] <= ~write_value;
  end

  assign head        = entry[0];
  assign last        = ~entry[ENTRIES-1];
  assign second_last = entry[ENTRIES-2];
  assign fifth_last  = ~entry[ENTRIES-5];

endmodule
