module iqc_joint_multiplier #(
  parameter int MULTIPLIER_BITS   = 24,
  parameter int MULTIPLICAND_BITS = 25,
  parameter int PRODUCT_BITS      = 50
) (
  input  logic                              clk,
  input  logic signed [MULTIPLIER_BITS-1:0] multiplier,
  input  logic signed [MULTIPLICAND_BITS-1:0] multiplicand,
  input  logic                              negate,
  output logic [PRODUCT_BITS-1:0]           sum_row,
  output logic [PRODUCT_BITS-1:0]           carry_row
);

  localparam int DIGITS = MULTIPLIER_BITS / 2;
  localparam int ROWS   = DIGITS + 1;
  localparam int WIDE   = MULTIPLICAND_BITS + 1;

  if (MULTIPLIER_BITS % 2 != 0) begin : g_odd_multiplier
    $error("MULTIPLIER_BITS must be even");
  end

  // inverted row signs are cancelled by one constant, so no row needs sign extension
  function automatic logic [PRODUCT_BITS-1:0] sign_constant();
    logic [PRODUCT_BITS-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total + (PRODUCT_BITS'(1) << (2 * digit + MULTIPLICAND_BITS));
    end
    return -total;
  endfunction

  // stage 1: radix-4 Booth recoding. Negate flips the sign of every digit,
  // zero digits included, which gives minus the product.
  logic [MULTIPLIER_BITS:0] window;
  logic [DIGITS-1:0]        digit_negative;
  logic [DIGITS-1:0]        digit_one;
  logic [DIGITS-1:0]        digit_two;

  assign window = {multiplier, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high                  = window[2*digit+2];
    assign middle                = window[2*digit+1];
    assign low                   = window[2*digit];
    assign digit_negative[digit] = high ^ negate;
    assign digit_one[digit]      = middle ^ low;
    assign digit_two[digit]      = (high & ~middle & ~low) | (~high & middle & low);
  end

  logic [MULTIPLICAND_BITS-1:0] multiplicand_q;
  logic [DIGITS-1:0]            negative_q;
  logic [DIGITS-1:0]            one_q;
  logic [DIGITS-1:0]            two_q;

  always_ff @(posedge clk) begin
    multiplicand_q <= multiplicand;
    negative_q     <= digit_negative;
    one_q          <= digit_one;
    two_q          <= digit_two;
  end

  // stage 2: partial products and carry-save reduction to two rows
  logic [ROWS-1:0][PRODUCT_BITS-1:0] rows;
  logic [WIDE-1:0]                   extended;

  assign extended = {multiplicand_q[MULTIPLICAND_BITS-1], multiplicand_q};

  always_comb begin
    logic [WIDE-1:0] magnitude;
    logic [WIDE-1:0] partial;
    rows = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      magnitude = ({WIDE{one_q[digit]}} & extended) | ({WIDE{two_q[digit]}} & {extended[WIDE-2:0], 1'b0});
      partial   = magnitude ^ {WIDE{negative_q[digit]}};
      rows[digit][2*digit +: WIDE] = {~partial[WIDE-1], partial[WIDE-2:0]};
      rows[digit+1][2*digit] = negative_q[digit];
    end
    rows[DIGITS] = rows[DIGITS] | sign_constant();
  end

  function automatic int rows_after(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int level;
    level = 0;
    while (rows_after(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = tree_levels();

  logic [PRODUCT_BITS-1:0] tree [LEVELS+1][ROWS];

  for (genvar row = 0; row < ROWS; row++) begin : g_tree_input
    assign tree[0][row] = rows[row];
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN_ROWS  = rows_after(level);
    localparam int GROUPS   = IN_ROWS / 3;
    localparam int LEFTOVER = IN_ROWS % 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [PRODUCT_BITS-1:0] first;
      logic [PRODUCT_BITS-1:0] second;
      logic [PRODUCT_BITS-1:0] third;
      logic [PRODUCT_BITS-1:0] carry;

      assign first  = tree[level][3*group];
      assign second = tree[level][3*group+1];
      assign third  = tree[level][3*group+2];
      assign carry  = (first & second) | (first & third) | (second & third);

      assign tree[level+1][2*group]   = first ^ second ^ third;
      assign tree[level+1][2*group+1] = {carry[PRODUCT_BITS-2:0], 1'b0};
    end

    for (genvar row = 0; row < LEFTOVER; row++) begin : g_pass
      assign tree[level+1][2*GROUPS+row] = tree[level][3*GROUPS+row];
    end

    for (genvar row = 2 * GROUPS + LEFTOVER; row < ROWS; row++) begin : g_unused
      assign tree[level+1][row] = '0;
    end
  end

  assign sum_row   = tree[LEVELS][0];
  assign carry_row = tree[LEVELS][1];

endmodule
