module iqc_correlator_sum (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         open,
  input  logic [7:0]   address_in,
  input  logic [271:0] addend,
  input  logic [15:0]  negate,
  output logic [255:0] scaled,
  output logic [7:0]   address
);

  logic         sum_clock;
  logic [383:0] total;

  iqc_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .clk_gated   (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    address <= address_in;
  end

  // sixteen 24-bit saturating accumulators
  // An addend arrives inverted when its product is negative, and the missing one
  // enters as the carry, so no separate negation stage is needed.
  for (genvar j = 0; j < 16; j++) begin : g_field
    logic [23:0] base;
    logic [24:0] wide;
    logic        overflow;

    assign base = open ? 24'd0 : total[24*j +: 24];
    assign wide = {base[23], base} + {{8{addend[17*j+16]}}, addend[17*j +: 17]} + 25'(negate[j]);
    assign overflow = wide[24] ^ wide[23];

    always_ff @(posedge sum_clock) begin
      if (overflow) begin
        total[24*j +: 24] <= wide[24] ? 24'h800000 : 24'h7FFFFF;
      end else begin
        total[24*j +: 24] <= wide[23:0];
      end
    end

    // closed value, sat16((acc + 64) >>> 7)
    logic [17:0] rounded;

    assign rounded = {total[24*j+23], total[24*j+7 +: 17]} + 18'(total[24*j+6]);
    assign scaled[16*j +: 16] = (rounded[17:15] == 3'b000 || rounded[17:15] == 3'b111) ? rounded[15:0] : (rounded[17] ? 16'h8000 : 16'h7FFF);
  end

endmodule
