module iqc_solver_multiplier (
  input  logic               clk,
  input  logic signed [15:0] multiplicand,
  input  logic signed [15:0] multiplier,
  output logic signed [31:0] product
);

  // stage 1: radix-4 Booth recoding of the multiplier
  logic [16:0] window;
  logic [7:0]  digit_negative;
  logic [7:0]  digit_one;
  logic [7:0]  digit_two;

  assign window = {multiplier, 1'b0};

  logic [15:0] multiplicand_q;
  logic [7:0]  negative_q;
  logic [7:0]  one_q;
  logic [7:0]  two_q;

  for (genvar digit = 0; digit < 8; digit++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high                  = window[2*digit+2];
    assign middle                = window[2*digit+1];
    assign low                   = window[2*digit];
    assign digit_negative[digit] = high;
    assign digit_one[digit]      = middle ^ low;
    assign digit_two[digit]      = (high & ~middle & ~low) | (~high & middle & low);
  end

  always_ff @(posedge clk) begin
    multiplicand_q <= multiplicand;
    negative_q     <= digit_negative;
    one_q          <= digit_one;
    two_q          <= digit_two;
  end

  // stage 2: partial products and carry-save reduction
  // Each 17-bit partial product has its sign bit inverted, and the constant
  // 0xAAAB0000 cancels the inversions, so no row needs sign extension. The
  // +1 of a negative digit goes into a free low bit of the next row.
  logic [8:0][31:0] rows;
  logic [16:0]      extended;

  assign extended = {multiplicand_q[15], multiplicand_q};

  always_comb begin
    logic [16:0] magnitude;
    logic [16:0] partial;
    rows = '0;
    for (int digit = 0; digit < 8; digit++) begin
      magnitude = ({17{one_q[digit]}} & extended) | ({17{two_q[digit]}} & {extended[15:0], 1'b0});
      partial   = magnitude ^ {17{negative_q[digit]}};
      rows[digit][2*digit +: 17] = {~partial[16], partial[15:0]};
      rows[digit+1][2*digit] = negative_q[digit];
    end
    rows[8] = rows[8] | 32'hAAAB0000;
  end

  function automatic logic [63:0] compress(input logic [31:0] first, input logic [31:0] second, input logic [31:0] third);
    logic [31:0] sum;
    logic [31:0] carry;
    sum   = first ^ second ^ third;
    carry = (first & second) | (first & third) | (second & third);
    return {carry[30:0], 1'b0, sum};
  endfunction

  logic [5:0][31:0] level1;
  logic [3:0][31:0] level2;
  logic [2:0][31:0] level3;
  logic [1:0][31:0] level4;

  assign {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
  assign {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
  assign {level1[5], level1[4]} = compress(rows[6], rows[7], rows[8]);
  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
  assign level3[2]              = level2[3];
  assign {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);

  // the tree leaves bits 0 to 3 and 5 of the carry row at zero
  logic [31:0] sum_q;
  logic [31:6] carry_high_q;
  logic        carry_four_q;

  always_ff @(posedge clk) begin
    sum_q        <= level4[0];
    carry_high_q <= level4[1][31:6];
    carry_four_q <= level4[1][4];
  end

  // stage 3: carry-propagate add
  always_ff @(posedge clk) begin
    product <= sum_q + {carry_high_q, 1'b0, carry_four_q, 4'd0};
  end

endmodule
