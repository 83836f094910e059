module iqc_solver_combine (
  input  logic              clk,
  input  logic              rst_n,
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

  // lane operands as theta indices, one row per operation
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

  logic signed [15:0] lane_multiplicand [4];
  logic signed [15:0] lane_multiplier [4];
  logic signed [31:0] lane_product [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (select_valid) begin
        lane_multiplicand[lane] <= theta[MULTIPLICAND_INDEX[select_code][lane]];
        lane_multiplier[lane]   <= theta[MULTIPLIER_INDEX[select_code][lane]];
      end
    end

    iqc_solver_multiplier u_multiplier (
      .clk          (clk),
      .multiplicand (lane_multiplicand[lane]),
      .multiplier   (lane_multiplier[lane]),
      .product      (lane_product[lane])
    );
  end

  // operation tags through operands and the three multiply stages
  logic [4:1]       tag_valid;
  logic [4:1][2:0]  tag_code;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[3:1], select_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_code <= {tag_code[3:1], select_code};
  end

  // pair sums
  logic signed [32:0] value_first;
  logic signed [32:0] value_second;
  logic               value_valid;
  logic [2:0]         value_code;
  logic               subtract_first;
  logic               subtract_second;

  assign subtract_first  = (tag_code[4] == 3'd3) || (tag_code[4] == 3'd4);
  assign subtract_second = (tag_code[4] == 3'd0) || (tag_code[4] == 3'd1);

  always_ff @(posedge clk) begin
    value_first  <= subtract_first ? 33'(lane_product[0]) - 33'(lane_product[1]) : 33'(lane_product[0]) + 33'(lane_product[1]);
    value_second <= subtract_second ? 33'(lane_product[2]) - 33'(lane_product[3]) : 33'(lane_product[2]) + 33'(lane_product[3]);
    value_code   <= tag_code[4];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value_valid <= 1'b0;
    end else begin
      value_valid <= tag_valid[4];
    end
  end

  // energies kept for the transmit denominators
  logic signed [32:0] energy_low;
  logic signed [32:0] energy_high;

  always_ff @(posedge clk) begin
    if (value_valid && (value_code == 3'd2)) begin
      energy_low  <= value_first;
      energy_high <= value_second;
    end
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
  logic signed [39:0] receive_real [2];
  logic signed [39:0] receive_imag [2];
  logic signed [39:0] receive_denominator [2];
  logic signed [39:0] transmit_real [4][2];
  logic signed [39:0] transmit_imag [4][2];
  logic signed [39:0] transmit_denominator [4][2];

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
        source_first  = clear_receive ? 40'sd0 : receive_real[1];
        source_second = clear_receive ? 40'sd0 : receive_imag[1];
      end
      3'd1: begin
        source_first  = clear_receive ? 40'sd0 : receive_real[0];
        source_second = clear_receive ? 40'sd0 : receive_imag[0];
      end
      3'd2: begin
        source_first  = clear_receive ? 40'sd0 : receive_denominator[1];
        source_second = clear_receive ? 40'sd0 : receive_denominator[0];
      end
      3'd3: begin
        source_first  = clear_transmit ? 40'sd0 : transmit_real[step_stream][1];
        source_second = clear_transmit ? 40'sd0 : transmit_imag[step_stream][1];
      end
      3'd4: begin
        source_first  = clear_transmit ? 40'sd0 : transmit_real[step_stream][0];
        source_second = clear_transmit ? 40'sd0 : transmit_imag[step_stream][0];
      end
      default: begin
        source_first   = clear_transmit ? 40'sd0 : transmit_denominator[step_stream][0];
        source_second  = clear_transmit ? 40'sd0 : transmit_denominator[step_stream][1];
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
    if (accumulate_valid) begin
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
  end

  logic signed [39:0] sum_first;
  logic signed [39:0] sum_second;

  assign sum_first  = add_source_first + 40'(add_operand_first);
  assign sum_second = add_subtract_second ? add_source_second - 40'(add_operand_second) : add_source_second + 40'(add_operand_second);

  always_ff @(posedge clk) begin
    if (add_valid) begin
      case (add_code)
        3'd0: begin
          receive_real[1] <= sum_first;
          receive_imag[1] <= sum_second;
        end
        3'd1: begin
          receive_real[0] <= sum_first;
          receive_imag[0] <= sum_second;
        end
        3'd2: begin
          receive_denominator[1] <= sum_first;
          receive_denominator[0] <= sum_second;
        end
        3'd3: begin
          transmit_real[add_stream][1] <= sum_first;
          transmit_imag[add_stream][1] <= sum_second;
        end
        3'd4: begin
          transmit_real[add_stream][0] <= sum_first;
          transmit_imag[add_stream][0] <= sum_second;
        end
        default: begin
          transmit_denominator[add_stream][0] <= sum_first;
          transmit_denominator[add_stream][1] <= sum_second;
        end
      endcase
    end
  end

  // Completed sums wait in their accumulators until pushed, one a cycle.
  // Receive sums must leave within three cycles, transmit sums within an antenna step.
  logic [1:0] receive_pending;
  logic [1:0] transmit_pending;
  logic [4:0] receive_antenna;
  logic [3:0] receive_pair;
  logic [1:0] transmit_stream;
  logic [3:0] transmit_pair;
  logic       final_seen;
  logic [1:0] push_select;
  logic       push_any;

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

  always_comb begin
    case (push_select)
      2'd0: begin
        push_transmit    = 1'b0;
        push_index       = receive_antenna;
        push_group       = 5'd31 - {1'b0, receive_pair};
        push_real        = receive_real[1];
        push_imag        = receive_imag[1];
        push_denominator = receive_denominator[1];
      end
      2'd1: begin
        push_transmit    = 1'b0;
        push_index       = receive_antenna;
        push_group       = {1'b0, receive_pair};
        push_real        = receive_real[0];
        push_imag        = receive_imag[0];
        push_denominator = receive_denominator[0];
      end
      2'd2: begin
        push_transmit    = 1'b1;
        push_index       = {3'd0, transmit_stream};
        push_group       = 5'd31 - {1'b0, transmit_pair};
        push_real        = transmit_real[transmit_stream][1];
        push_imag        = transmit_imag[transmit_stream][1];
        push_denominator = transmit_denominator[transmit_stream][1];
      end
      default: begin
        push_transmit    = 1'b1;
        push_index       = {3'd0, transmit_stream};
        push_group       = {1'b0, transmit_pair};
        push_real        = transmit_real[transmit_stream][0];
        push_imag        = transmit_imag[transmit_stream][0];
        push_denominator = transmit_denominator[transmit_stream][0];
      end
    endcase
  end

  assign push_valid   = push_any;
  assign combine_done = final_seen && !push_any;

  // a pending sum must never be overwritten
  always_ff @(posedge clk) begin
    if (rst_n && add_valid) begin
      assert (!((add_code <= 3'd2) && (|receive_pending)))
        else $error("receive sum overwritten before it was pushed");
      assert (!((add_code >= 3'd3) && (|transmit_pending) && (add_stream == transmit_stream)))
        else $error("transmit sum overwritten before it was pushed");
    end
  end

endmodule
