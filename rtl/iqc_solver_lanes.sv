module iqc_solver_lanes #(
  parameter int TAG_BITS = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     issue,
  input  logic signed [19:0]       first_a,
  input  logic signed [23:0]       first_b,
  input  logic signed [19:0]       second_a,
  input  logic signed [23:0]       second_b,
  input  logic                     subtract,
  input  logic                     accumulate,
  input  logic [5:0]               shift,
  input  logic [TAG_BITS-1:0]      tag_in,
  output logic                     result_valid,
  output logic signed [44:0]       value,
  output logic [TAG_BITS-1:0]      tag_out
);

  // value = floor((first_a first_b +- second_a second_b [+ last sum]) x 2^(2 - shift))
  localparam int WIDTH = 45;

  logic [1:0][WIDTH-1:0] sum_row;
  logic [1:0][WIDTH-1:0] carry_row;

  iqc_joint_multiplier #(
    .MULTIPLIER_BITS   (20),
    .MULTIPLICAND_BITS (24),
    .PRODUCT_BITS      (WIDTH)
  ) u_first (
    .clk          (clk),
    .multiplier   (first_a),
    .multiplicand (first_b),
    .negate       (1'b0),
    .sum_row      (sum_row[0]),
    .carry_row    (carry_row[0])
  );

  iqc_joint_multiplier #(
    .MULTIPLIER_BITS   (20),
    .MULTIPLICAND_BITS (24),
    .PRODUCT_BITS      (WIDTH)
  ) u_second (
    .clk          (clk),
    .multiplier   (second_a),
    .multiplicand (second_b),
    .negate       (subtract),
    .sum_row      (sum_row[1]),
    .carry_row    (carry_row[1])
  );

  // controls follow the two multiplier stages
  logic [2:1]               valid_stage;
  logic [2:1]               accumulate_stage;
  logic [3:1][5:0]          shift_stage;
  logic [4:1][TAG_BITS-1:0] tag_stage;
  logic                     sum_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage  <= '0;
      sum_valid    <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      valid_stage  <= {valid_stage[1], issue};
      sum_valid    <= valid_stage[2];
      result_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    accumulate_stage <= {accumulate_stage[1], accumulate};
    shift_stage      <= {shift_stage[2:1], shift};
    tag_stage        <= {tag_stage[3:1], tag_in};
  end

  assign tag_out = tag_stage[4];

  // Both products are compressed to two rows before the register, and the
  // last sum joins them after it.
  logic [WIDTH-1:0] level1_sum;
  logic [WIDTH-1:0] level1_carry;
  logic [WIDTH-1:0] level2_sum;
  logic [WIDTH-1:0] level2_carry;
  logic [WIDTH-1:0] pair_sum;
  logic [WIDTH-1:0] pair_carry;

  always_comb begin
    level1_sum   = sum_row[0] ^ carry_row[0] ^ sum_row[1];
    level1_carry = {(sum_row[0][WIDTH-2:0] & carry_row[0][WIDTH-2:0]) | (sum_row[0][WIDTH-2:0] & sum_row[1][WIDTH-2:0])
                    | (carry_row[0][WIDTH-2:0] & sum_row[1][WIDTH-2:0]), 1'b0};
    level2_sum   = level1_sum ^ level1_carry ^ carry_row[1];
    level2_carry = {(level1_sum[WIDTH-2:0] & level1_carry[WIDTH-2:0]) | (level1_sum[WIDTH-2:0] & carry_row[1][WIDTH-2:0])
                    | (level1_carry[WIDTH-2:0] & carry_row[1][WIDTH-2:0]), 1'b0};
  end

  always_ff @(posedge clk) begin
    pair_sum   <= level2_sum;
    pair_carry <= level2_carry;
  end

  logic signed [WIDTH-1:0] sum;
  logic [WIDTH-1:0]        fifth;
  logic [WIDTH-1:0]        level3_sum;
  logic [WIDTH-1:0]        level3_carry;

  assign fifth        = accumulate_stage[2] ? sum : '0;
  assign level3_sum   = pair_sum ^ pair_carry ^ fifth;
  assign level3_carry = {(pair_sum[WIDTH-2:0] & pair_carry[WIDTH-2:0]) | (pair_sum[WIDTH-2:0] & fifth[WIDTH-2:0])
                         | (pair_carry[WIDTH-2:0] & fifth[WIDTH-2:0]), 1'b0};

  always_ff @(posedge clk) begin
    sum <= level3_sum + level3_carry;
  end

  logic signed [WIDTH+1:0] shifted;

  assign shifted = $signed({sum, 2'b00}) >>> shift_stage[3];

  always_ff @(posedge clk) begin
    value <= shifted[WIDTH-1:0];
  end

endmodule
