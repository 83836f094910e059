module iqc_solver_lanes #(
  parameter int TAG_BITS = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     issue,
  input  logic [3:0][23:0]         operand_a,
  input  logic [3:0][24:0]         operand_b,
  input  logic [1:0]               low_mode,
  input  logic [1:0]               high_mode,
  input  logic [5:0]               low_shift,
  input  logic [5:0]               high_shift,
  input  logic [TAG_BITS-1:0]      tag_in,
  output logic                     result_valid,
  output logic signed [51:0]       low_value,
  output logic signed [51:0]       high_value,
  output logic [TAG_BITS-1:0]      tag_out
);

  // Lane pairs (0, 1) and (2, 3) give the low and high value: the sum, the
  // difference or the first product alone. The shift takes the value times
  // four right by 0 to 35, which is floor(x * 2^(2 - shift)).
  localparam logic [1:0] MODE_ADD      = 2'd0;
  localparam logic [1:0] MODE_SUBTRACT = 2'd1;

  logic [3:0][49:0] sum_row;
  logic [3:0][49:0] carry_row;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    iqc_joint_multiplier u_multiplier (
      .clk          (clk),
      .multiplier   (operand_a[lane]),
      .multiplicand (operand_b[lane]),
      .sum_row      (sum_row[lane]),
      .carry_row    (carry_row[lane])
    );
  end

  // controls follow the two multiplier stages
  logic [2:1]                valid_stage;
  logic [2:1][1:0]           low_mode_stage;
  logic [2:1][1:0]           high_mode_stage;
  logic [3:1][5:0]           low_shift_stage;
  logic [3:1][5:0]           high_shift_stage;
  logic [4:1][TAG_BITS-1:0]  tag_stage;
  logic                      sum_valid;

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
    low_mode_stage   <= {low_mode_stage[1], low_mode};
    high_mode_stage  <= {high_mode_stage[1], high_mode};
    low_shift_stage  <= {low_shift_stage[2:1], low_shift};
    high_shift_stage <= {high_shift_stage[2:1], high_shift};
    tag_stage        <= {tag_stage[3:1], tag_in};
  end

  assign tag_out = tag_stage[4];

  // pair sums: a subtraction adds both inverted rows and two in the free carry bits
  function automatic logic [49:0] pair_sum(input logic [49:0] first_sum, input logic [49:0] first_carry,
                                           input logic [49:0] second_sum, input logic [49:0] second_carry,
                                           input logic [1:0] mode);
    logic [49:0] third;
    logic [49:0] fourth;
    logic        subtract;
    logic [49:0] level1_sum;
    logic [49:0] level1_carry;
    logic [49:0] level2_sum;
    logic [49:0] level2_carry;
    subtract = (mode == MODE_SUBTRACT);
    third    = '0;
    fourth   = '0;
    if (mode == MODE_ADD) begin
      third  = second_sum;
      fourth = second_carry;
    end else if (subtract) begin
      third  = ~second_sum;
      fourth = ~second_carry;
    end
    level1_sum   = first_sum ^ first_carry ^ third;
    level1_carry = {((first_sum[48:0] & first_carry[48:0]) | (first_sum[48:0] & third[48:0]) | (first_carry[48:0] & third[48:0])), subtract};
    level2_sum   = level1_sum ^ level1_carry ^ fourth;
    level2_carry = {((level1_sum[48:0] & level1_carry[48:0]) | (level1_sum[48:0] & fourth[48:0]) | (level1_carry[48:0] & fourth[48:0])), subtract};
    return level2_sum + level2_carry;
  endfunction

  logic signed [49:0] low_sum;
  logic signed [49:0] high_sum;

  always_ff @(posedge clk) begin
    low_sum  <= pair_sum(sum_row[0], carry_row[0], sum_row[1], carry_row[1], low_mode_stage[2]);
    high_sum <= pair_sum(sum_row[2], carry_row[2], sum_row[3], carry_row[3], high_mode_stage[2]);
  end

  always_ff @(posedge clk) begin
    low_value  <= $signed({low_sum, 2'b00}) >>> low_shift_stage[3];
    high_value <= $signed({high_sum, 2'b00}) >>> high_shift_stage[3];
  end

endmodule
