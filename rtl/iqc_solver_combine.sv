module iqc_solver_combine (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     frame_start,
  input  logic [7:0][15:0]         theta_set,
  input  logic                     theta_ready,
  input  logic                     receive_taken,
  output logic                     antenna_anchor,
  output logic [3:0][1:0][31:0]    stream_energy,
  output logic [3:0][1:0][1:0][32:0] stream_transmit,
  output logic [3:0][1:0][32:0]    stream_coupling,
  output logic [32:0]              coupling_magnitude,
  output logic [1:0][1:0][39:0]    receive_numerator,
  output logic [1:0][39:0]         receive_denominator
);

  // theta0..3 solve group g (h = theta0 + j theta1, w = theta2 + j theta3),
  // theta4..7 solve group g' = 31 - g
  logic signed [15:0] theta [8];

  for (genvar index = 0; index < 8; index++) begin : g_theta
    assign theta[index] = theta_set[index];
  end

  // Operation order: 0 P, 1 P', 2 E and E', 3 T, 4 T', 5 K = h g'.
  // Only the first three are summed here, the rest wait for the reduction.
  logic [5:0] select_op;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_op[5:1] <= '0;
    end else begin
      select_op[5:1] <= select_op[4:0];
    end
  end

  assign select_op[0] = theta_ready;

  logic       select_valid;
  logic [2:0] select_code;

  assign select_valid = |select_op;

  always_comb begin
    select_code = '0;
    for (int op = 0; op < 6; op++) begin
      if (select_op[op]) begin
        select_code = 3'(op);
      end
    end
  end

  // Lane operands as theta indices. The rows run from operation 5 down to 0
  // and each row from lane 3 down to 0, as packed literals do.
  localparam logic [5:0][3:0][2:0] MULTIPLICAND_INDEX = '{
    '{3'd1, 3'd0, 3'd1, 3'd0},
    '{3'd7, 3'd6, 3'd7, 3'd6},
    '{3'd3, 3'd2, 3'd3, 3'd2},
    '{3'd5, 3'd4, 3'd1, 3'd0},
    '{3'd7, 3'd6, 3'd7, 3'd6},
    '{3'd3, 3'd2, 3'd3, 3'd2}
  };

  localparam logic [5:0][3:0][2:0] MULTIPLIER_INDEX = '{
    '{3'd4, 3'd5, 3'd5, 3'd4},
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

  assign subtract_first  = (tag_code[3] == 3'd3) || (tag_code[3] == 3'd4) || (tag_code[3] == 3'd5);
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

  // stream counter, in frame order
  logic [1:0] step_stream;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      step_stream <= '0;
    end else if (value_valid && (value_code == 3'd5)) begin
      step_stream <= step_stream + 2'd1;
    end
  end

  // Receive sums. Side 0 is group g (P' and E'), side 1 is group g' (P and E).
  typedef struct packed {
    logic signed [1:0][39:0] real_sum;
    logic signed [1:0][39:0] imag_sum;
    logic signed [1:0][39:0] denominator;
  } sums_t;

  sums_t receive;

  logic signed [39:0] source_first;
  logic signed [39:0] source_second;
  logic               clear_receive;

  assign clear_receive = (step_stream == 2'd0);

  always_comb begin
    source_first  = '0;
    source_second = '0;
    case (value_code)
      3'd0: begin
        source_first  = receive.real_sum[1];
        source_second = receive.imag_sum[1];
      end
      3'd1: begin
        source_first  = receive.real_sum[0];
        source_second = receive.imag_sum[0];
      end
      default: begin
        source_first  = receive.denominator[1];
        source_second = receive.denominator[0];
      end
    endcase
    if (clear_receive) begin
      source_first  = '0;
      source_second = '0;
    end
  end

  // The accumulate is split over two cycles. Each accumulator is touched once
  // per stream step, which is at least six cycles, so there is no hazard.
  logic               add_valid;
  logic [1:0]         add_code;
  logic               add_receive_done;
  logic signed [39:0] add_source_first;
  logic signed [39:0] add_source_second;
  logic signed [32:0] add_operand_first;
  logic signed [32:0] add_operand_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= value_valid && (value_code <= 3'd2);
    end
  end

  always_ff @(posedge clk) begin
    add_code           <= value_code[1:0];
    add_receive_done   <= (value_code == 3'd2) && (step_stream == 2'd3);
    add_source_first   <= source_first;
    add_source_second  <= source_second;
    add_operand_first  <= value_first;
    add_operand_second <= value_second;
  end

  logic signed [39:0] sum_first;
  logic signed [39:0] sum_second;

  assign sum_first  = add_source_first + 40'(add_operand_first);
  assign sum_second = add_source_second + 40'(add_operand_second);

  // one clock gate for each pair of fields written together
  logic [2:0] receive_clk;

  for (genvar code = 0; code < 3; code++) begin : g_receive_gate
    iqc_clock_gate u_gate (
      .clk         (clk),
      .enable      (add_valid && (add_code == 2'(code))),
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

  for (genvar side = 0; side < 2; side++) begin : g_receive_side
    assign receive_numerator[side]   = {receive.imag_sum[side], receive.real_sum[side]};
    assign receive_denominator[side] = receive.denominator[side];
  end

  // Each stream's own terms wait here for the reduction: |h|^2 and |g|^2, the
  // transmit products of both groups and the coupling h g.
  for (genvar stream = 0; stream < 4; stream++) begin : g_capture
    logic [3:0] capture_clk;

    for (genvar code = 0; code < 4; code++) begin : g_gate
      iqc_clock_gate u_gate (
        .clk         (clk),
        .enable      (value_valid && (value_code == 3'(code + 2)) && (step_stream == 2'(stream))),
        .test_enable (scan_en),
        .clk_gated   (capture_clk[code])
      );
    end

    always_ff @(posedge capture_clk[0]) begin
      stream_energy[stream][0] <= value_first[31:0];
      stream_energy[stream][1] <= value_second[31:0];
    end

    // T and T' come out as (re, -im)
    always_ff @(posedge capture_clk[1]) begin
      stream_transmit[stream][1] <= {33'(-value_second), value_first};
    end

    always_ff @(posedge capture_clk[2]) begin
      stream_transmit[stream][0] <= {33'(-value_second), value_first};
    end

    always_ff @(posedge capture_clk[3]) begin
      stream_coupling[stream] <= {value_second, value_first};
    end
  end

  // the largest coupling part of the antenna, as an OR of magnitudes
  logic [32:0] magnitude_first;
  logic [32:0] magnitude_second;
  logic        magnitude_clk;

  assign magnitude_first  = value_first[32] ? 33'(-value_first) : value_first;
  assign magnitude_second = value_second[32] ? 33'(-value_second) : value_second;

  iqc_clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      (value_valid && (value_code == 3'd5)),
    .test_enable (scan_en),
    .clk_gated   (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    coupling_magnitude <= ((step_stream == 2'd0) ? 33'd0 : coupling_magnitude) | magnitude_first | magnitude_second;
  end

  // the theta set of an antenna's last stream anchors the reduction's schedule
  logic [1:0] anchor_stream;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      anchor_stream <= '0;
    end else if (theta_ready) begin
      anchor_stream <= anchor_stream + 2'd1;
    end
  end

  assign antenna_anchor = theta_ready && (anchor_stream == 2'd3);

  // the receive sums must be taken before the next antenna's first add
  logic receive_pending;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      receive_pending <= 1'b0;
    end else begin
      if (receive_taken) begin
        receive_pending <= 1'b0;
      end
      if (add_valid && add_receive_done) begin
        receive_pending <= 1'b1;
      end
    end
  end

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
    !(add_valid && receive_pending))
    else $error("receive sum overwritten before it was pushed");

endmodule
