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
  // A cycle holds parts of at most two thetas, the lower and the upper.
  typedef struct packed {
    logic [LANES-1:0] lane_lower;
    logic [LANES-1:0] lane_upper;
    logic [2:0]       theta_lower;
    logic             lower_carried;
    logic             lower_complete;
    logic             upper_complete;
  } cycle_plan_t;

  function automatic cycle_plan_t plan_cycle(input int cycle);
    cycle_plan_t plan;
    int first;
    int last;
    int theta_lower;
    plan  = '0;
    first = cycle * MULTIPLIERS;
    last  = first + MULTIPLIERS - 1;
    if (last > 31) begin
      last = 31;
    end
    theta_lower = first / 4;
    if (first <= 31) begin
      plan.theta_lower    = 3'(theta_lower);
      plan.lower_carried = (4 * theta_lower) < first;
      plan.lower_complete = (4 * theta_lower + 3) <= last;
      plan.upper_complete = (4 * theta_lower + 7) <= last;
      for (int lane = 0; lane < MULTIPLIERS; lane++) begin
        if (first + lane <= 31) begin
          if ((first + lane) / 4 == theta_lower) begin
            plan.lane_lower[lane] = 1'b1;
          end else begin
            plan.lane_upper[lane] = 1'b1;
          end
        end
      end
    end
    return plan;
  endfunction

  function automatic logic plan_uses_upper();
    for (int cycle = 0; cycle < STEP_CYCLES; cycle++) begin
      if (plan_cycle(cycle).lane_upper != '0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic pair_used(input int pair, input logic upper);
    logic [LANES-1:0] lanes;
    for (int cycle = 0; cycle < STEP_CYCLES; cycle++) begin
      lanes = upper ? plan_cycle(cycle).lane_upper : plan_cycle(cycle).lane_lower;
      if (lanes[2*pair +: 2] != 2'b00) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic plan_carries();
    for (int cycle = 0; cycle < STEP_CYCLES; cycle++) begin
      if (plan_cycle(cycle).lower_carried) begin
        return 1'b1;
      end
    end
    return 1'b0;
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

  // cycle tags follow the products: three multiply stages, pair sums, part sums, totals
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
  cycle_plan_t plan_part;
  cycle_plan_t plan_total;

  assign plan_product = plan_table[tag_cycle[3]];
  assign plan_part    = plan_table[tag_cycle[5]];
  assign plan_total   = plan_table[tag_cycle[6]];

  // With 4 multipliers every theta lies in one cycle, and with 2 it never
  // shares a cycle, so those builds have no upper theta or no open sum.
  localparam logic USES_UPPER = plan_uses_upper();
  localparam logic CARRIES    = plan_carries();

  // pair sums, for the pairs that ever hold part of such a theta
  logic signed [32:0] pair_lower [PAIRS];
  logic signed [32:0] pair_upper [PAIRS];

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    if (pair_used(pair, 1'b0)) begin : g_lower
      logic signed [31:0] even;
      logic signed [31:0] odd;

      assign even = plan_product.lane_lower[2*pair] ? lane_product[2*pair] : '0;
      assign odd  = plan_product.lane_lower[2*pair+1] ? lane_product[2*pair+1] : '0;

      logic signed [32:0] sum;

      always_ff @(posedge clk) begin
        sum <= 33'(even) + 33'(odd);
      end

      assign pair_lower[pair] = sum;
    end else begin : g_no_lower
      assign pair_lower[pair] = '0;
    end

    if (pair_used(pair, 1'b1)) begin : g_upper
      logic signed [31:0] even;
      logic signed [31:0] odd;

      assign even = plan_product.lane_upper[2*pair] ? lane_product[2*pair] : '0;
      assign odd  = plan_product.lane_upper[2*pair+1] ? lane_product[2*pair+1] : '0;

      logic signed [32:0] sum;

      always_ff @(posedge clk) begin
        sum <= 33'(even) + 33'(odd);
      end

      assign pair_upper[pair] = sum;
    end else begin : g_no_upper
      assign pair_upper[pair] = '0;
    end
  end

  // part sums
  logic signed [33:0] part_lower_sum;
  logic signed [33:0] part_upper_sum;
  logic signed [33:0] part_lower;
  logic signed [33:0] part_upper;

  always_comb begin
    part_lower_sum = '0;
    part_upper_sum = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      part_lower_sum = part_lower_sum + 34'(pair_lower[pair]);
      part_upper_sum = part_upper_sum + 34'(pair_upper[pair]);
    end
  end

  always_ff @(posedge clk) begin
    part_lower <= part_lower_sum;
  end

  logic signed [33:0] total_lower;
  logic signed [33:0] total_upper;

  if (USES_UPPER) begin : g_part_upper
    always_ff @(posedge clk) begin
      part_upper  <= part_upper_sum;
      total_upper <= part_upper;
    end
  end else begin : g_no_part_upper
    assign part_upper  = '0;
    assign total_upper = '0;
  end

  // The theta left open by one cycle is closed as the lower theta of the
  // next cycle, so one register of the previous open sum is enough.
  if (CARRIES) begin : g_open
    logic signed [33:0] open_sum;

    always_ff @(posedge clk) begin
      open_sum    <= plan_part.lower_complete ? part_upper : part_lower;
      total_lower <= part_lower + (plan_part.lower_carried ? open_sum : 34'sd0);
    end
  end else begin : g_no_open
    always_ff @(posedge clk) begin
      total_lower <= part_lower;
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

  logic [15:0]      lower_value;
  logic [15:0]      upper_value;
  logic [2:0]       theta_upper;
  logic             write_lower;
  logic             write_upper;
  logic             step_last;
  logic [7:0][15:0] theta_work;
  logic [7:0][15:0] theta_next;

  assign lower_value = round_theta(total_lower);
  assign upper_value = round_theta(total_upper);
  assign theta_upper = plan_total.theta_lower + 3'd1;
  assign write_lower = tag_valid[6] && plan_total.lower_complete;
  assign write_upper = tag_valid[6] && plan_total.upper_complete;
  assign step_last   = tag_valid[6] && (tag_cycle[6] == 4'(STEP_CYCLES - 1));

  for (genvar index = 0; index < 8; index++) begin : g_theta
    logic pick_lower;
    logic pick_upper;
    logic theta_clk;

    assign pick_lower        = write_lower && (plan_total.theta_lower == 3'(index));
    assign pick_upper        = write_upper && (theta_upper == 3'(index));
    assign theta_next[index] = pick_lower ? lower_value : pick_upper ? upper_value : theta_work[index];

    iqc_clock_gate u_gate (
      .clk         (clk),
      .enable      (pick_lower || pick_upper),
      .test_enable (scan_en),
      .clk_gated   (theta_clk)
    );

    always_ff @(posedge theta_clk) begin
      theta_work[index] <= pick_lower ? lower_value : upper_value;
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
