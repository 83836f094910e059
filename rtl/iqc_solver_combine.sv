module iqc_solver_combine (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              frame_start,
  input  logic [7:0][15:0]  theta_set,
  input  logic              theta_ready,
  output logic              push_valid,
  output logic              push_transmit,
  output logic [4:0]        push_index,
  output logic [4:0]        push_group,
  output logic [39:0]       push_real,
  output logic [39:0]       push_imag,
  output logic [39:0]       push_denominator,
  output logic              combine_done
);

  // theta0..3 solve group g (h = theta0 + j theta1, w = theta2 + j theta3),
  // theta4..7 solve group g' = 31 - g
  logic signed [15:0] theta [8];

  for (genvar index = 0; index < 8; index++) begin : g_theta
    assign theta[index] = theta_set[index];
  end

  // Operation order: 0 P, 1 P', 2 E and E', 3 T, 4 T'.
  // Accumulate step 5 reuses E and E' for the transmit denominators.
  logic [4:0] select_op;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_op[4:1] <= '0;
    end else begin
      select_op[4:1] <= select_op[3:0];
    end
  end

  assign select_op[0] = theta_ready;

  logic       select_valid;
  logic [2:0] select_code;

  assign select_valid = |select_op;

  always_comb begin
    select_code = '0;
    for (int op = 0; op < 5; op++) begin
      if (select_op[op]) begin
        select_code = 3'(op);
      end
    end
  end

  // Lane operands as theta indices. The rows run from operation 4 down to 0
  // and each row from lane 3 down to 0, as packed literals do.
  localparam logic [4:0][3:0][2:0] MULTIPLICAND_INDEX = '{
    '{3'd7, 3'd6, 3'd7, 3'd6},
    '{3'd3, 3'd2, 3'd3, 3'd2},
    '{3'd5, 3'd4, 3'd1, 3'd0},
    '{3'd7, 3'd6, 3'd7, 3'd6},
    '{3'd3, 3'd2, 3'd3, 3'd2}
  };

  localparam logic [4:0][3:0][2:0] MULTIPLIER_INDEX = '{
    '{3'd0, 3'd1, 3'd1, 3'd0},
    '{3'd4, 3'd5, 3'd5, 3'd4},
    '{3'd5, 3'd4, 3'd1, 3'd0},
    '{3'd4, 3'd5, 3'd5, 3'd4},
    '{3'd0, 3'd1, 3'd1, 3'd0}
  };

  logic signed [31:0] lane_product [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    iqc_solver_multiplier u_multiplier (
      .clk          (clk),
      .multiplicand (theta[MULTIPLICAND_INDEX[select_code][lane]]),
      .multiplier   (theta[MULTIPLIER_INDEX[select_code][lane]]),
      .product      (lane_product[lane])
    );
  end

  // operation tags through the three multiply stages
  logic [3:1]       tag_valid;
  logic [3:1][2:0]  tag_code;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[2:1], select_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_code <= {tag_code[2:1], select_code};
  end

  // pair sums
  logic signed [32:0] value_first;
  logic signed [32:0] value_second;
  logic               value_valid;
  logic [2:0]         value_code;
  logic               subtract_first;
  logic               subtract_second;

  assign subtract_first  = (tag_code[3] == 3'd3) || (tag_code[3] == 3'd4);
  assign subtract_second = (tag_code[3] == 3'd0) || (tag_code[3] == 3'd1);

  always_ff @(posedge clk) begin
    value_first  <= subtract_first ? 33'(lane_product[0]) - 33'(lane_product[1]) : 33'(lane_product[0]) + 33'(lane_product[1]);
    value_second <= subtract_second ? 33'(lane_product[2]) - 33'(lane_product[3]) : 33'(lane_product[2]) + 33'(lane_product[3]);
    value_code   <= tag_code[3];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value_valid <= 1'b0;
    end else begin
      value_valid <= tag_valid[3];
    end
  end

  // E and E' kept for the transmit denominators
  logic signed [32:0] energy_low;
  logic signed [32:0] energy_high;
  logic               energy_clk;

  iqc_clock_gate u_energy_gate (
    .clk         (clk),
    .enable      (value_valid && (value_code == 3'd2)),
    .test_enable (scan_en),
    .clk_gated   (energy_clk)
  );

  always_ff @(posedge energy_clk) begin
    energy_low  <= value_first;
    energy_high <= value_second;
  end

  // accumulate step counters, in frame order
  logic       accumulate_valid;
  logic [2:0] accumulate_code;
  logic       denominator_pending;
  logic [1:0] step_stream;
  logic [4:0] step_antenna;
  logic [3:0] step_pair;
  logic       step_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      denominator_pending <= 1'b0;
    end else begin
      denominator_pending <= value_valid && (value_code == 3'd4);
    end
  end

  assign accumulate_valid = value_valid || denominator_pending;
  assign accumulate_code  = denominator_pending ? 3'd5 : value_code;
  assign step_final       = (step_pair == 4'd15) && (step_antenna == 5'd31) && (step_stream == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      step_stream  <= '0;
      step_antenna <= '0;
      step_pair    <= '0;
    end else if (denominator_pending) begin
      step_stream <= step_stream + 2'd1;
      if (step_stream == 2'd3) begin
        step_antenna <= step_antenna + 5'd1;
        if (step_antenna == 5'd31) begin
          step_pair <= step_pair + 4'd1;
        end
      end
    end
  end

  // Accumulators. Side 0 is group g, side 1 is group g'.
  //   receive  g' : P and E     receive  g : P' and E'
  //   transmit g' : T and E'    transmit g : T' and E
  typedef struct packed {
    logic signed [1:0][39:0] real_sum;
    logic signed [1:0][39:0] imag_sum;
    logic signed [1:0][39:0] denominator;
  } sums_t;

  sums_t receive;
  sums_t transmit [4];
  sums_t current;

  assign current = transmit[step_stream];

  logic signed [39:0] source_first;
  logic signed [39:0] source_second;
  logic signed [32:0] operand_first;
  logic signed [32:0] operand_second;
  logic               clear_receive;
  logic               clear_transmit;

  assign clear_receive  = (step_stream == 2'd0);
  assign clear_transmit = (step_antenna == 5'd0);

  always_comb begin
    source_first   = '0;
    source_second  = '0;
    operand_first  = value_first;
    operand_second = value_second;
    case (accumulate_code)
      3'd0: begin
        source_first  = clear_receive ? 40'sd0 : receive.real_sum[1];
        source_second = clear_receive ? 40'sd0 : receive.imag_sum[1];
      end
      3'd1: begin
        source_first  = clear_receive ? 40'sd0 : receive.real_sum[0];
        source_second = clear_receive ? 40'sd0 : receive.imag_sum[0];
      end
      3'd2: begin
        source_first  = clear_receive ? 40'sd0 : receive.denominator[1];
        source_second = clear_receive ? 40'sd0 : receive.denominator[0];
      end
      3'd3: begin
        source_first  = clear_transmit ? 40'sd0 : current.real_sum[1];
        source_second = clear_transmit ? 40'sd0 : current.imag_sum[1];
      end
      3'd4: begin
        source_first  = clear_transmit ? 40'sd0 : current.real_sum[0];
        source_second = clear_transmit ? 40'sd0 : current.imag_sum[0];
      end
      default: begin
        source_first   = clear_transmit ? 40'sd0 : current.denominator[0];
        source_second  = clear_transmit ? 40'sd0 : current.denominator[1];
        operand_first  = energy_low;
        operand_second = energy_high;
      end
    endcase
  end

  // The accumulate is split over two cycles. Each accumulator is touched once
  // per stream step, which is at least six cycles, so there is no hazard.
  logic               add_valid;
  logic [2:0]         add_code;
  logic [1:0]         add_stream;
  logic               add_receive_done;
  logic               add_transmit_done;
  logic               add_final;
  logic [4:0]         add_antenna;
  logic [3:0]         add_pair;
  logic signed [39:0] add_source_first;
  logic signed [39:0] add_source_second;
  logic signed [32:0] add_operand_first;
  logic signed [32:0] add_operand_second;
  logic               add_subtract_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= accumulate_valid;
    end
  end

  always_ff @(posedge clk) begin
    add_code            <= accumulate_code;
    add_stream          <= step_stream;
    add_antenna         <= step_antenna;
    add_pair            <= step_pair;
    add_receive_done    <= (accumulate_code == 3'd2) && (step_stream == 2'd3);
    add_transmit_done   <= (accumulate_code == 3'd5) && (step_antenna == 5'd31);
    add_final           <= (accumulate_code == 3'd5) && step_final;
    add_source_first    <= source_first;
    add_source_second   <= source_second;
    add_operand_first   <= operand_first;
    add_operand_second  <= operand_second;
    add_subtract_second <= (accumulate_code == 3'd3) || (accumulate_code == 3'd4);
  end

  logic signed [39:0] sum_first;
  logic signed [39:0] sum_second;

  assign sum_first  = add_source_first + 40'(add_operand_first);
  assign sum_second = add_subtract_second ? add_source_second - 40'(add_operand_second) : add_source_second + 40'(add_operand_second);

  // one clock gate for each pair of fields written together
  logic [5:0] write_code;
  logic [2:0] receive_clk;

  for (genvar code = 0; code < 6; code++) begin : g_write_code
    assign write_code[code] = add_valid && (add_code == 3'(code));
  end

  for (genvar code = 0; code < 3; code++) begin : g_receive_gate
    iqc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_code[code]),
      .test_enable (scan_en),
      .clk_gated   (receive_clk[code])
    );
  end

  always_ff @(posedge receive_clk[0]) begin
    receive.real_sum[1] <= sum_first;
    receive.imag_sum[1] <= sum_second;
  end

  always_ff @(posedge receive_clk[1]) begin
    receive.real_sum[0] <= sum_first;
    receive.imag_sum[0] <= sum_second;
  end

  always_ff @(posedge receive_clk[2]) begin
    receive.denominator[1] <= sum_first;
    receive.denominator[0] <= sum_second;
  end

  // each stream's sums live in its own block, so the four are registers and never one memory
  for (genvar stream = 0; stream < 4; stream++) begin : g_transmit
    logic [2:0] transmit_clk;
    sums_t      stored;

    for (genvar code = 0; code < 3; code++) begin : g_gate
      iqc_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_code[code + 3] && (add_stream == 2'(stream))),
        .test_enable (scan_en),
        .clk_gated   (transmit_clk[code])
      );
    end

    always_ff @(posedge transmit_clk[0]) begin
      stored.real_sum[1] <= sum_first;
      stored.imag_sum[1] <= sum_second;
    end

    always_ff @(posedge transmit_clk[1]) begin
      stored.real_sum[0] <= sum_first;
      stored.imag_sum[0] <= sum_second;
    end

    always_ff @(posedge transmit_clk[2]) begin
      stored.denominator[0] <= sum_first;
      stored.denominator[1] <= sum_second;
    end

    assign transmit[stream] = stored;
  end

  // Completed sums wait in their accumulators until pushed, one a cycle.
  // Receive sums must leave before the next antenna's first add, transmit sums
  // before the next group pair reaches their stream.
  logic [1:0] receive_pending;
  logic [1:0] transmit_pending;
  logic [4:0] receive_antenna;
  logic [3:0] receive_pair;
  logic [1:0] transmit_stream;
  logic [3:0] transmit_pair;
  logic       final_seen;
  logic [1:0] push_select;
  logic       push_any;
  sums_t      finished;

  always_comb begin
    push_any    = 1'b1;
    push_select = 2'd0;
    if (receive_pending[1]) begin
      push_select = 2'd0;
    end else if (receive_pending[0]) begin
      push_select = 2'd1;
    end else if (transmit_pending[1]) begin
      push_select = 2'd2;
    end else if (transmit_pending[0]) begin
      push_select = 2'd3;
    end else begin
      push_any = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      receive_pending  <= '0;
      transmit_pending <= '0;
      final_seen       <= 1'b0;
    end else begin
      if (push_any) begin
        case (push_select)
          2'd0: receive_pending[1] <= 1'b0;
          2'd1: receive_pending[0] <= 1'b0;
          2'd2: transmit_pending[1] <= 1'b0;
          default: transmit_pending[0] <= 1'b0;
        endcase
      end
      if (add_valid && add_receive_done) begin
        receive_pending <= 2'b11;
      end
      if (add_valid && add_transmit_done) begin
        transmit_pending <= 2'b11;
      end
      if (add_valid && add_final) begin
        final_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (add_valid && add_receive_done) begin
      receive_antenna <= add_antenna;
      receive_pair    <= add_pair;
    end
    if (add_valid && add_transmit_done) begin
      transmit_stream <= add_stream;
      transmit_pair   <= add_pair;
    end
  end

  assign finished = push_select[1] ? transmit[transmit_stream] : receive;

  always_comb begin
    push_transmit    = push_select[1];
    push_index       = push_select[1] ? {3'd0, transmit_stream} : receive_antenna;
    push_group       = push_select[1] ? {1'b0, transmit_pair} : {1'b0, receive_pair};
    push_real        = finished.real_sum[!push_select[0]];
    push_imag        = finished.imag_sum[!push_select[0]];
    push_denominator = finished.denominator[!push_select[0]];
    if (!push_select[0]) begin
      push_group = 5'd31 - push_group;
    end
  end

  assign push_valid   = push_any;
  assign combine_done = final_seen && !push_any;

  // assertions
  // The flag is low from power-up and set at the first edge in reset, so that a random
  // start state is never judged. Only assertions read it, and synthesis drops it.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // a pending sum must never be overwritten
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(add_valid && (add_code <= 3'd2) && (|receive_pending)))
    else $error("receive sum overwritten before it was pushed");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(add_valid && (add_code >= 3'd3) && (|transmit_pending) && (add_stream == transmit_stream)))
    else $error("transmit sum overwritten before it was pushed");

endmodule
