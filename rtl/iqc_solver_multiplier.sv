module iqc_solver_multiplier (
  input  logic               clk,
  input  logic signed [15:0] multiplicand,
  input  logic signed [15:0] multiplier,
  output logic signed [31:0] product
);

  // byte split of both operands, upper bytes signed, lower bytes unsigned
  logic signed [7:0]  multiplicand_high;
  logic signed [8:0]  multiplicand_low;
  logic signed [7:0]  multiplier_high;
  logic signed [8:0]  multiplier_low;

  assign multiplicand_high = multiplicand[15:8];
  assign multiplicand_low  = {1'b0, multiplicand[7:0]};
  assign multiplier_high   = multiplier[15:8];
  assign multiplier_low    = {1'b0, multiplier[7:0]};

  // stage 1: four byte products
  logic signed [15:0] high_high;
  logic signed [16:0] high_low;
  logic signed [16:0] low_high;
  logic        [15:0] low_low;

  always_ff @(posedge clk) begin
    high_high <= multiplicand_high * multiplier_high;
    high_low  <= multiplicand_high * multiplier_low;
    low_high  <= multiplicand_low * multiplier_high;
    low_low   <= 16'(multiplicand_low * multiplier_low);
  end

  // stage 2: middle terms
  logic signed [31:0] outer;
  logic signed [17:0] middle;

  always_ff @(posedge clk) begin
    outer  <= {high_high, low_low};
    middle <= 18'(high_low) + 18'(low_high);
  end

  // stage 3: final add, the low byte passes straight through
  always_ff @(posedge clk) begin
    product <= outer + (32'(middle) <<< 8);
  end

endmodule
