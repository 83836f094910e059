module iqc_solver_array #(
  parameter int MULTIPLIERS = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                select_valid,
  input  logic [3:0]          select_cycle,
  input  logic [1:0]          select_stream,
  input  logic [255:0]        matrix_low,
  input  logic [255:0]        matrix_high,
  input  logic [255:0]        corr_low,
  input  logic [255:0]        corr_high,
  output logic [7:0][15:0]    theta_set,
  output logic                theta_ready
);

  localparam int STEP_CYCLES = (32 + MULTIPLIERS - 1) / MULTIPLIERS;
  localparam int PAIRS       = (MULTIPLIERS + 1) / 2;
  localparam int LANES       = 2 * PAIRS;

  // Product n = cycle * MULTIPLIERS + lane of a stream step feeds theta n / 4.
  // A cycle holds at most two thetas: group A (the lower) and group B.
  typedef struct packed {
    logic [LANES-1:0] lane_a;
    logic [LANES-1:0] lane_b;
    logic [2:0]       theta_a;
    logic             a_carry_in;
    logic             a_complete;
    logic             b_complete;
  } cycle_plan_t;

  function automatic cycle_plan_t plan_cycle(input int cycle);
    cycle_plan_t plan;
    int first;
    int last;
    int theta_a;
    plan  = '0;
    first = cycle * MULTIPLIERS;
    last  = first + MULTIPLIERS - 1;
    if (last > 31) begin
      last = 31;
    end
    theta_a = first / 4;
    if (first <= 31) begin
      plan.theta_a    = 3'(theta_a);
      plan.a_carry_in = (4 * theta_a) < first;
      plan.a_complete = (4 * theta_a + 3) <= last;
      plan.b_complete = (4 * theta_a + 7) <= last;
      for (int lane = 0; lane < MULTIPLIERS; lane++) begin
        if (first + lane <= 31) begin
          if ((first + lane) / 4 == theta_a) begin
            plan.lane_a[lane] = 1'b1;
          end else begin
            plan.lane_b[lane] = 1'b1;
          end
        end
      end
    end
    return plan;
  endfunction

  function automatic logic [4:0] product_index(input int cycle, input int lane);
    return 5'((cycle * MULTIPLIERS + lane) % 32);
  endfunction

  cycle_plan_t plan_table [16];

  for (genvar cycle = 0; cycle < 16; cycle++) begin : g_plan
    assign plan_table[cycle] = plan_cycle(cycle);
  end

  // operand select
  logic [3:0][63:0] stream_low_slices;
  logic [3:0][63:0] stream_high_slices;
  logic [63:0]      stream_low;
  logic [63:0]      stream_high;

  // c = (DI, DQ, MI, MQ) of one stream, packed with DI on top
  for (genvar stream = 0; stream < 4; stream++) begin : g_stream
    assign stream_low_slices[stream]  = {corr_low[32*stream +: 32], corr_low[128 + 32*stream +: 32]};
    assign stream_high_slices[stream] = {corr_high[32*stream +: 32], corr_high[128 + 32*stream +: 32]};
  end

  assign stream_low  = stream_low_slices[select_stream];
  assign stream_high = stream_high_slices[select_stream];

  logic signed [31:0] lane_product [LANES];

  for (genvar lane = 0; lane < MULTIPLIERS; lane++) begin : g_lane
    logic [4:0]  index;
    logic [15:0] matrix_entry;
    logic [15:0] corr_value;

    always_comb begin
      index = '0;
      for (int cycle = 0; cycle < STEP_CYCLES; cycle++) begin
        if (select_cycle == 4'(cycle)) begin
          index = product_index(cycle, lane);
        end
      end
    end

    assign matrix_entry = index[4] ? matrix_high[16*index[3:0] +: 16] : matrix_low[16*index[3:0] +: 16];
    assign corr_value   = index[4] ? stream_high[48 - 16*index[1:0] +: 16] : stream_low[48 - 16*index[1:0] +: 16];

    iqc_solver_multiplier u_multiplier (
      .clk          (clk),
      .multiplicand (matrix_entry),
      .multiplier   (corr_value),
      .product      (lane_product[lane])
    );
  end

  if (LANES > MULTIPLIERS) begin : g_spare_lane
    assign lane_product[LANES-1] = '0;
  end

  // cycle tags follow the products: three multiply stages, pair sums, group sums, totals
  localparam int TAG_STAGES = 6;

  logic [TAG_STAGES:1]       tag_valid;
  logic [TAG_STAGES:1][3:0]  tag_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[TAG_STAGES-1:1], select_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_cycle <= {tag_cycle[TAG_STAGES-1:1], select_cycle};
  end

  cycle_plan_t plan_product;
  cycle_plan_t plan_group;
  cycle_plan_t plan_total;

  assign plan_product = plan_table[tag_cycle[3]];
  assign plan_group   = plan_table[tag_cycle[5]];
  assign plan_total   = plan_table[tag_cycle[6]];

  function automatic logic plan_uses_b();
    for (int cycle = 0; cycle < STEP_CYCLES; cycle++) begin
      if (plan_cycle(cycle).lane_b != '0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic plan_uses_carry();
    for (int cycle = 0; cycle < STEP_CYCLES; cycle++) begin
      if (plan_cycle(cycle).a_carry_in) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // With 4 multipliers every theta lies in one cycle, and with 2 it never
  // shares a cycle, so those builds have no group B or no open sum.
  localparam logic USES_B     = plan_uses_b();
  localparam logic USES_CARRY = plan_uses_carry();

  // pair sums
  logic signed [32:0] pair_a [PAIRS];
  logic signed [32:0] pair_b [PAIRS];

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic signed [31:0] even_a;
    logic signed [31:0] odd_a;

    assign even_a = plan_product.lane_a[2*pair] ? lane_product[2*pair] : '0;
    assign odd_a  = plan_product.lane_a[2*pair+1] ? lane_product[2*pair+1] : '0;

    always_ff @(posedge clk) begin
      pair_a[pair] <= 33'(even_a) + 33'(odd_a);
    end

    if (USES_B) begin : g_b
      logic signed [31:0] even_b;
      logic signed [31:0] odd_b;

      assign even_b = plan_product.lane_b[2*pair] ? lane_product[2*pair] : '0;
      assign odd_b  = plan_product.lane_b[2*pair+1] ? lane_product[2*pair+1] : '0;

      always_ff @(posedge clk) begin
        pair_b[pair] <= 33'(even_b) + 33'(odd_b);
      end
    end else begin : g_no_b
      assign pair_b[pair] = '0;
    end
  end

  // group sums
  logic signed [33:0] group_a_sum;
  logic signed [33:0] group_b_sum;
  logic signed [33:0] group_a;
  logic signed [33:0] group_b;

  always_comb begin
    group_a_sum = '0;
    group_b_sum = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      group_a_sum = group_a_sum + 34'(pair_a[pair]);
      group_b_sum = group_b_sum + 34'(pair_b[pair]);
    end
  end

  always_ff @(posedge clk) begin
    group_a <= group_a_sum;
  end

  logic signed [33:0] total_a;
  logic signed [33:0] total_b;

  if (USES_B) begin : g_group_b
    always_ff @(posedge clk) begin
      group_b <= group_b_sum;
      total_b <= group_b;
    end
  end else begin : g_no_group_b
    assign group_b = '0;
    assign total_b = '0;
  end

  // The theta left open by one cycle is closed by group A of the next cycle,
  // so one register of the previous open sum is enough.
  if (USES_CARRY) begin : g_carry
    logic signed [33:0] open_sum;

    always_ff @(posedge clk) begin
      open_sum <= plan_group.a_complete ? group_b : group_a;
      total_a  <= group_a + (plan_group.a_carry_in ? open_sum : 34'sd0);
    end
  end else begin : g_no_carry
    always_ff @(posedge clk) begin
      total_a <= group_a;
    end
  end

  // round, saturate and collect
  function automatic logic [15:0] round_theta(input logic signed [33:0] sum);
    logic signed [33:0] rounded;
    logic signed [19:0] shifted;
    rounded = sum + 34'sd8192;
    shifted = 20'(rounded >>> 14);
    if (shifted > 20'sd32767) begin
      return 16'h7FFF;
    end else if (shifted < -20'sd32768) begin
      return 16'h8000;
    end else begin
      return shifted[15:0];
    end
  endfunction

  logic [15:0]      theta_a_value;
  logic [15:0]      theta_b_value;
  logic [2:0]       theta_b;
  logic             write_a;
  logic             write_b;
  logic             step_last;
  logic [7:0][15:0] theta_work;
  logic [7:0][15:0] theta_next;

  assign theta_a_value = round_theta(total_a);
  assign theta_b_value = round_theta(total_b);
  assign theta_b       = plan_total.theta_a + 3'd1;
  assign write_a       = tag_valid[6] && plan_total.a_complete;
  assign write_b       = tag_valid[6] && plan_total.b_complete;
  assign step_last     = tag_valid[6] && (tag_cycle[6] == 4'(STEP_CYCLES - 1));

  for (genvar index = 0; index < 8; index++) begin : g_theta
    logic select_a;
    logic select_b;
    logic theta_clk;

    assign select_a          = write_a && (plan_total.theta_a == 3'(index));
    assign select_b          = write_b && (theta_b == 3'(index));
    assign theta_next[index] = select_a ? theta_a_value : select_b ? theta_b_value : theta_work[index];

    iqc_clock_gate u_gate (
      .clk         (clk),
      .enable      (select_a || select_b),
      .test_enable (scan_en),
      .clk_gated   (theta_clk)
    );

    always_ff @(posedge theta_clk) begin
      theta_work[index] <= select_a ? theta_a_value : theta_b_value;
    end
  end

  // the set is taken with the last thetas of the step, which arrive in its last cycle
  logic set_clk;

  iqc_clock_gate u_set_gate (
    .clk         (clk),
    .enable      (step_last),
    .test_enable (scan_en),
    .clk_gated   (set_clk)
  );

  always_ff @(posedge set_clk) begin
    theta_set <= theta_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      theta_ready <= 1'b0;
    end else begin
      theta_ready <= step_last;
    end
  end

endmodule
