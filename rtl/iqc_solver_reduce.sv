module iqc_solver_reduce (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       frame_start,
  input  logic                       antenna_anchor,
  input  logic [3:0][1:0][31:0]      stream_energy,
  input  logic [3:0][1:0][1:0][32:0] stream_transmit,
  input  logic [3:0][1:0][32:0]      stream_coupling,
  input  logic [32:0]                coupling_magnitude,
  input  logic [1:0][1:0][39:0]      receive_numerator,
  input  logic [1:0][39:0]           receive_denominator,
  output logic                       receive_taken,
  output logic                       push_valid,
  output logic [1:0]                 push_kind,
  output logic [4:0]                 push_index,
  output logic [4:0]                 push_group,
  output logic [39:0]                push_real,
  output logic [39:0]                push_imag,
  output logic [39:0]                push_denominator,
  input  logic                       ratio_valid,
  input  logic                       ratio_side,
  input  logic [15:0]                ratio_real,
  input  logic [15:0]                ratio_imag,
  output logic                       transmit_write,
  output logic [6:0]                 transmit_address,
  output logic [63:0]                transmit_data,
  output logic                       pass_ready,
  output logic                       solve_running,
  output logic                       busy
);

  localparam logic [1:0] KIND_RECEIVE = 2'd0;
  localparam logic [1:0] KIND_RATIO   = 2'd2;

  localparam logic [1:0] MODE_ADD      = 2'd0;
  localparam logic [1:0] MODE_SUBTRACT = 2'd1;
  localparam logic [1:0] MODE_FIRST    = 2'd2;

  localparam logic [1:0] SOURCE_WINDOW     = 2'd0;
  localparam logic [1:0] SOURCE_CORRECTION = 2'd1;
  localparam logic [1:0] SOURCE_SOLVE      = 2'd2;

  localparam logic [1:0] WINDOW_DIAGONAL = 2'd0;
  localparam logic [1:0] WINDOW_RIGHT    = 2'd1;
  localparam logic [1:0] WINDOW_LOWER    = 2'd2;
  localparam logic [1:0] WINDOW_KAPPA    = 2'd3;

  // Antenna anchors. The combine stage marks the theta set of each antenna's
  // last stream, at cycle R. Its own terms are complete at R + 10 and its
  // receive sums at R + 8, and the next antenna overwrites them from R + 14.
  // Pass 1 ends with one more anchor without an antenna, 32 cycles after the
  // last, whose window subtracts the last antenna's reduction.
  logic [3:0] pair;
  logic       pass_two;
  logic [4:0] next_antenna;
  logic [5:0] phase;
  logic       anchor;
  logic       anchor_virtual;
  logic       virtual_due;
  logic [4:0] anchor_antenna;
  logic [3:0] anchor_pair;
  logic       anchor_pass_two;
  logic       anchor_is_virtual;

  assign anchor_virtual = virtual_due && (phase == 6'd32);
  assign anchor         = antenna_anchor || anchor_virtual;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      pair         <= '0;
      pass_two     <= 1'b0;
      next_antenna <= '0;
      phase        <= 6'd63;
      virtual_due  <= 1'b0;
    end else begin
      if (phase != 6'd63) begin
        phase <= phase + 6'd1;
      end
      if (anchor) begin
        phase <= 6'd1;
      end
      if (anchor_virtual) begin
        virtual_due <= 1'b0;
      end
      if (antenna_anchor) begin
        next_antenna <= next_antenna + 5'd1;
        if (next_antenna == 5'd31) begin
          pass_two    <= !pass_two;
          virtual_due <= !pass_two;
          if (pass_two) begin
            pair <= pair + 4'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (anchor) begin
      anchor_antenna    <= next_antenna;
      anchor_pair       <= pair;
      anchor_pass_two   <= pass_two && !anchor_virtual;
      anchor_is_virtual <= anchor_virtual;
    end
  end

  logic real_anchor;
  logic pass_one_anchor;
  logic pass_two_anchor;

  assign real_anchor     = !anchor_is_virtual;
  assign pass_one_anchor = real_anchor && !anchor_pass_two;
  assign pass_two_anchor = real_anchor && anchor_pass_two;

  // coupling shift and the couplings scaled to 18 bits
  logic [5:0]               magnitude_length;
  logic [3:0]               shift_next;
  logic [3:0]               shift_current;
  logic [3:0][1:0][17:0]    coupling_next;
  logic [3:0][1:0][17:0]    coupling_current;

  always_comb begin
    magnitude_length = '0;
    for (int position = 0; position < 33; position++) begin
      if (coupling_magnitude[position]) begin
        magnitude_length = 6'(position + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (real_anchor && (phase == 6'd10)) begin
      shift_next <= (magnitude_length > 6'd17) ? 4'(magnitude_length - 6'd17) : 4'd0;
    end
    if (real_anchor && (phase == 6'd11)) begin
      for (int stream = 0; stream < 4; stream++) begin
        for (int part = 0; part < 2; part++) begin
          coupling_next[stream][part] <= 18'($signed(stream_coupling[stream][part]) >>> shift_next);
        end
      end
    end
  end

  // receive sums of the antenna, and whether it enters the joint system:
  // an antenna with A = 0 or a ratio part of 16384 or more, so |Y| >= A, is left out
  logic signed [1:0][1:0][39:0] held_numerator;
  logic [1:0][39:0]             held_denominator;
  logic [1:0]                   included_now;

  always_ff @(posedge clk) begin
    if (real_anchor && (phase == 6'd10)) begin
      held_numerator   <= receive_numerator;
      held_denominator <= receive_denominator;
    end
  end

  assign receive_taken = real_anchor && (phase == 6'd10);

  for (genvar side = 0; side < 2; side++) begin : g_inclusion
    logic signed [40:0] denominator;
    logic [1:0]         part_fits;

    assign denominator = {1'b0, held_denominator[side]};

    for (genvar part = 0; part < 2; part++) begin : g_part
      logic signed [40:0] numerator;
      logic signed [40:0] above;
      logic signed [40:0] below;

      assign numerator       = 41'($signed(held_numerator[side][part]));
      assign above           = numerator - denominator;
      assign below           = numerator + denominator;
      assign part_fits[part] = above[40] && !below[40] && (below != '0);
    end

    assign included_now[side] = (held_denominator[side] != '0) && (&part_fits);
  end

  logic [1:0] included_previous;
  logic [1:0] included_current;
  logic [1:0][5:0] included_count;

  always_ff @(posedge clk) begin
    if (phase == 6'd11) begin
      if (pass_one_anchor) begin
        included_previous <= (anchor_antenna == 5'd0) ? 2'b00 : included_current;
        included_current  <= included_now;
      end else if (anchor_is_virtual) begin
        included_previous <= included_current;
        included_current  <= 2'b00;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_one_anchor && (phase == 6'd11)) begin
      for (int side = 0; side < 2; side++) begin
        included_count[side] <= ((anchor_antenna == 5'd0) ? 6'd0 : included_count[side]) + 6'(included_now[side]);
      end
    end
  end

  // reciprocals of A for both groups; the solve borrows the first
  logic [1:0]        reciprocal_start;
  logic [1:0][33:0]  reciprocal_value;
  logic [1:0]        reciprocal_done;
  logic [1:0][17:0]  reciprocal_rho;
  logic [1:0][5:0]   reciprocal_length;
  logic              solve_reciprocal_start;
  logic [33:0]       solve_reciprocal_value;

  for (genvar side = 0; side < 2; side++) begin : g_reciprocal
    if (side == 0) begin : g_shared
      assign reciprocal_start[side] = (pass_one_anchor && (phase == 6'd10)) || solve_reciprocal_start;
      assign reciprocal_value[side] = solve_running ? solve_reciprocal_value : receive_denominator[side][33:0];
    end else begin : g_own
      assign reciprocal_start[side] = pass_one_anchor && (phase == 6'd10);
      assign reciprocal_value[side] = receive_denominator[side][33:0];
    end

    iqc_solver_reciprocal u_reciprocal (
      .clk    (clk),
      .rst_n  (rst_n),
      .start  (reciprocal_start[side]),
      .value  (reciprocal_value[side]),
      .done   (reciprocal_done[side]),
      .rho    (reciprocal_rho[side]),
      .length (reciprocal_length[side])
    );
  end

  // ratios of the previous antenna, b = -ratio from the divider
  logic signed [1:0][1:0][15:0] ratio;

  always_ff @(posedge clk) begin
    if (ratio_valid) begin
      ratio[ratio_side][0] <= 16'(-$signed(ratio_real));
      ratio[ratio_side][1] <= 16'(-$signed(ratio_imag));
    end
  end

  // Window of antenna m, from R + 9: slots 0 to 23 subtract the reduction of
  // antenna m - 1 and add the energies and transmit products of antenna m,
  // slots 24 to 31 form the kappa of antenna m. Each slot reads its addend at
  // its result, four cycles on, before the next antenna overwrites it.
  logic       window_active;
  logic [4:0] slot;
  logic       window_first;
  logic       window_virtual;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      window_active <= 1'b0;
      slot          <= '0;
    end else begin
      if (window_active) begin
        slot <= slot + 5'd1;
        if (slot == 5'd31) begin
          window_active <= 1'b0;
        end
      end
      if (!anchor_pass_two && (phase == 6'd8)) begin
        window_active <= 1'b1;
        slot          <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!anchor_pass_two && (phase == 6'd8)) begin
      window_first   <= real_anchor && (anchor_antenna == 5'd0);
      window_virtual <= anchor_is_virtual;
    end
  end

  // kappa, shifts of the reduction and the current couplings change after slot 23
  logic signed [1:0][3:0][1:0][17:0] kappa;
  logic [1:0][5:0]                   reduction_shift;
  logic [5:0]                        right_shift;

  always_ff @(posedge clk) begin
    if (window_active && (slot == 5'd23) && !window_virtual) begin
      coupling_current <= coupling_next;
      shift_current    <= shift_next;
      right_shift      <= 6'd16 - 6'(shift_next);
      for (int side = 0; side < 2; side++) begin
        reduction_shift[side] <= 6'd1 + reciprocal_length[side] - {1'b0, shift_next, 1'b0};
      end
    end
  end

  typedef struct packed {
    logic [1:0] kind;
    logic       side;
    logic [1:0] row;
    logic [1:0] column;
  } window_op_t;

  window_op_t window_op;

  always_comb begin
    window_op      = '0;
    window_op.side = !slot[0];
    case (slot)
      5'd0, 5'd1: window_op.kind = WINDOW_DIAGONAL;
      5'd6, 5'd7: begin
        window_op.kind = WINDOW_DIAGONAL;
        window_op.row  = 2'd2;
      end
      5'd2, 5'd3, 5'd4, 5'd5, 5'd8, 5'd9, 5'd10, 5'd11: begin
        window_op.kind = WINDOW_RIGHT;
        window_op.row  = slot[3] ? {1'b1, slot[1]} : {1'b0, slot[2]};
      end
      5'd12, 5'd13: window_op = '{WINDOW_LOWER, !slot[0], 2'd1, 2'd0};
      5'd14, 5'd15: window_op = '{WINDOW_LOWER, !slot[0], 2'd2, 2'd0};
      5'd16, 5'd17: window_op = '{WINDOW_LOWER, !slot[0], 2'd3, 2'd0};
      5'd18, 5'd19: window_op = '{WINDOW_LOWER, !slot[0], 2'd2, 2'd1};
      5'd20, 5'd21: window_op = '{WINDOW_LOWER, !slot[0], 2'd3, 2'd1};
      5'd22, 5'd23: window_op = '{WINDOW_LOWER, !slot[0], 2'd3, 2'd2};
      default: begin
        window_op.kind = WINDOW_KAPPA;
        window_op.row  = 2'(slot[2:1]);
      end
    endcase
  end

  // operands of the window
  logic [3:0][23:0] window_a;
  logic [3:0][24:0] window_b;
  logic [1:0]       window_low_mode;
  logic [1:0]       window_high_mode;
  logic [5:0]       window_low_shift;
  logic [5:0]       window_high_shift;
  logic             window_issue;

  function automatic logic [23:0] wide_a(input logic [17:0] value);
    return 24'($signed(value));
  endfunction

  function automatic logic [24:0] wide_b(input logic [17:0] value);
    return 25'($signed(value));
  endfunction

  logic [1:0] second_row;

  assign second_row = window_op.row + 2'd1;

  always_comb begin
    window_a          = '0;
    window_b          = '0;
    window_low_mode   = MODE_ADD;
    window_high_mode  = MODE_SUBTRACT;
    window_low_shift  = reduction_shift[window_op.side];
    window_high_shift = reduction_shift[window_op.side];
    case (window_op.kind)
      WINDOW_DIAGONAL: begin
        window_a = {wide_a(coupling_current[second_row][1]), wide_a(coupling_current[second_row][0]),
                    wide_a(coupling_current[window_op.row][1]), wide_a(coupling_current[window_op.row][0])};
        window_b = {wide_b(kappa[window_op.side][second_row][1]), wide_b(kappa[window_op.side][second_row][0]),
                    wide_b(kappa[window_op.side][window_op.row][1]), wide_b(kappa[window_op.side][window_op.row][0])};
        window_high_mode = MODE_ADD;
      end
      WINDOW_RIGHT: begin
        window_a = {wide_a(coupling_current[window_op.row][1]), wide_a(coupling_current[window_op.row][0]),
                    wide_a(coupling_current[window_op.row][1]), wide_a(coupling_current[window_op.row][0])};
        window_b = {25'($signed(ratio[window_op.side][0])), 25'($signed(ratio[window_op.side][1])),
                    25'($signed(ratio[window_op.side][1])), 25'($signed(ratio[window_op.side][0]))};
        window_low_shift  = right_shift;
        window_high_shift = right_shift;
      end
      WINDOW_LOWER: begin
        window_a = {wide_a(coupling_current[window_op.row][1]), wide_a(coupling_current[window_op.row][0]),
                    wide_a(coupling_current[window_op.row][1]), wide_a(coupling_current[window_op.row][0])};
        window_b = {wide_b(kappa[window_op.side][window_op.column][0]), wide_b(kappa[window_op.side][window_op.column][1]),
                    wide_b(kappa[window_op.side][window_op.column][1]), wide_b(kappa[window_op.side][window_op.column][0])};
      end
      default: begin
        window_a = {24'd0, wide_a(coupling_current[window_op.row][1]), 24'd0, wide_a(coupling_current[window_op.row][0])};
        window_b = {25'd0, 25'(reciprocal_rho[window_op.side]), 25'd0, 25'(reciprocal_rho[window_op.side])};
        window_low_mode   = MODE_FIRST;
        window_high_mode  = MODE_FIRST;
        window_low_shift  = 6'd19;
        window_high_shift = 6'd19;
      end
    endcase
  end

  assign window_issue = window_active && !(window_virtual && (window_op.kind == WINDOW_KAPPA));

  // Corrections of pass 2, R + 13 to R + 20: K_s nu_s for g' then g
  logic       correction_issue;
  logic       correction_side;
  logic [1:0] correction_stream;
  logic [3:0][23:0] correction_a;
  logic [3:0][24:0] correction_b;
  logic signed [1:0][3:0][1:0][19:0] solution;

  assign correction_issue  = pass_two_anchor && (phase >= 6'd13) && (phase <= 6'd20);
  assign correction_side   = (phase <= 6'd16);
  assign correction_stream = 2'(phase - 6'd13);

  assign correction_a = {wide_a(coupling_next[correction_stream][1]), wide_a(coupling_next[correction_stream][0]),
                         wide_a(coupling_next[correction_stream][1]), wide_a(coupling_next[correction_stream][0])};
  assign correction_b = {25'($signed(solution[correction_side][correction_stream][0])),
                         25'($signed(solution[correction_side][correction_stream][1])),
                         25'($signed(solution[correction_side][correction_stream][1])),
                         25'($signed(solution[correction_side][correction_stream][0]))};

  // shared multipliers
  logic             solve_issue;
  logic [3:0][23:0] solve_a;
  logic [3:0][24:0] solve_b;
  logic [1:0]       solve_low_mode;
  logic [1:0]       solve_high_mode;
  logic [5:0]       solve_low_shift;
  logic [5:0]       solve_high_shift;
  logic [8:0]       solve_tag;

  logic             lane_issue;
  logic [3:0][23:0] lane_a;
  logic [3:0][24:0] lane_b;
  logic [1:0]       lane_low_mode;
  logic [1:0]       lane_high_mode;
  logic [5:0]       lane_low_shift;
  logic [5:0]       lane_high_shift;
  logic [11:0]      lane_tag;
  logic             result_valid;
  logic signed [51:0] result_low;
  logic signed [51:0] result_high;
  logic [11:0]      result_tag;

  always_comb begin
    lane_issue      = solve_issue;
    lane_a          = solve_a;
    lane_b          = solve_b;
    lane_low_mode   = solve_low_mode;
    lane_high_mode  = solve_high_mode;
    lane_low_shift  = solve_low_shift;
    lane_high_shift = solve_high_shift;
    lane_tag        = {SOURCE_SOLVE, 1'b0, solve_tag};
    if (window_active) begin
      lane_issue      = window_issue;
      lane_a          = window_a;
      lane_b          = window_b;
      lane_low_mode   = window_low_mode;
      lane_high_mode  = window_high_mode;
      lane_low_shift  = window_low_shift;
      lane_high_shift = window_high_shift;
      lane_tag        = {SOURCE_WINDOW, 2'b00, window_first, window_op};
    end else if (correction_issue) begin
      lane_issue      = 1'b1;
      lane_a          = correction_a;
      lane_b          = correction_b;
      lane_low_mode   = MODE_SUBTRACT;
      lane_high_mode  = MODE_ADD;
      lane_low_shift  = 6'd2;
      lane_high_shift = 6'd2;
      lane_tag        = {SOURCE_CORRECTION, 7'd0, correction_side, correction_stream};
    end
  end

  iqc_solver_lanes #(
    .TAG_BITS (12)
  ) u_lanes (
    .clk          (clk),
    .rst_n        (rst_n),
    .issue        (lane_issue),
    .operand_a    (lane_a),
    .operand_b    (lane_b),
    .low_mode     (lane_low_mode),
    .high_mode    (lane_high_mode),
    .low_shift    (lane_low_shift),
    .high_shift   (lane_high_shift),
    .tag_in       (lane_tag),
    .result_valid (result_valid),
    .low_value    (result_low),
    .high_value   (result_high),
    .tag_out      (result_tag)
  );

  // window results: kappa, or the addend of a ring step
  window_op_t result_op;
  logic       result_window;
  logic       result_first;

  assign result_op     = result_tag[6:0];
  assign result_window = result_valid && (result_tag[11:10] == SOURCE_WINDOW);
  assign result_first  = result_tag[7];

  always_ff @(posedge clk) begin
    if (result_window && (result_op.kind == WINDOW_KAPPA)) begin
      kappa[result_op.side][result_op.row][0] <= result_low[17:0];
      kappa[result_op.side][result_op.row][1] <= result_high[17:0];
    end
  end

  logic signed [39:0] addend_low;
  logic signed [39:0] addend_high;
  logic signed [39:0] own_low;
  logic signed [39:0] own_high;
  logic               take_own;
  logic               take_reduction;
  logic [1:0]         result_second_row;

  assign result_second_row = result_op.row + 2'd1;
  assign take_own          = included_current[result_op.side];
  assign take_reduction    = included_previous[result_op.side];

  always_comb begin
    own_low  = '0;
    own_high = '0;
    case (result_op.kind)
      WINDOW_DIAGONAL: begin
        own_low  = 40'(stream_energy[result_op.row][result_op.side]);
        own_high = 40'(stream_energy[result_second_row][result_op.side]);
      end
      WINDOW_RIGHT: begin
        own_low  = 40'($signed(stream_transmit[result_op.row][result_op.side][0]));
        own_high = 40'($signed(stream_transmit[result_op.row][result_op.side][1]));
      end
      default: begin
      end
    endcase
  end

  assign addend_low  = (take_own ? own_low : 40'sd0) - (take_reduction ? result_low[39:0] : 40'sd0);
  assign addend_high = (take_own ? own_high : 40'sd0) - (take_reduction ? result_high[39:0] : 40'sd0);

  // energy C(s) of the antennas in each system, for the pivot limits
  logic [1:0][3:0][36:0] included_energy;

  always_ff @(posedge clk) begin
    if (result_window && (result_op.kind == WINDOW_DIAGONAL)) begin
      included_energy[result_op.side][result_op.row] <=
        (result_first ? 37'd0 : included_energy[result_op.side][result_op.row]) + (take_own ? 37'(own_low) : 37'd0);
      included_energy[result_op.side][result_second_row] <=
        (result_first ? 37'd0 : included_energy[result_op.side][result_second_row]) + (take_own ? 37'(own_high) : 37'd0);
    end
  end

  logic               ring_valid;
  logic               ring_side;
  logic               ring_clear;
  logic signed [39:0] ring_addend_low;
  logic signed [39:0] ring_addend_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_valid <= 1'b0;
    end else begin
      ring_valid <= result_window && (result_op.kind != WINDOW_KAPPA);
    end
  end

  always_ff @(posedge clk) begin
    ring_side        <= result_op.side;
    ring_clear       <= result_first;
    ring_addend_low  <= addend_low;
    ring_addend_high <= addend_high;
  end

  // the two reduced systems, g in ring 0 and g' in ring 1
  logic               solve_side;
  logic               solve_rotate;
  logic [1:0]         ring_rotate;
  logic signed [1:0][39:0] ring_head_low;
  logic signed [1:0][39:0] ring_head_high;
  logic signed [1:0][39:0] ring_diagonal_low;
  logic signed [1:0][39:0] ring_diagonal_high;

  for (genvar side = 0; side < 2; side++) begin : g_system
    logic rotate;

    assign rotate            = (ring_valid && (ring_side == side)) || (solve_rotate && (solve_side == side));
    assign ring_rotate[side] = rotate;

    iqc_solver_system u_system (
      .clk                  (clk),
      .rst_n                (rst_n),
      .scan_en              (scan_en),
      .rotate               (rotate),
      .clear                (ring_valid && ring_clear),
      .addend_low           (ring_valid ? ring_addend_low : 40'sd0),
      .addend_high          (ring_valid ? ring_addend_high : 40'sd0),
      .head_low             (ring_head_low[side]),
      .head_high            (ring_head_high[side]),
      .second_diagonal_low  (ring_diagonal_low[side]),
      .second_diagonal_high (ring_diagonal_high[side])
    );
  end

  // solves of g' then g after the last window of pass 1
  typedef enum logic [2:0] {
    SOLVE_IDLE,
    SOLVE_START,
    SOLVE_WAIT,
    SOLVE_TRANSMIT,
    SOLVE_READY
  } solve_state_t;

  solve_state_t solve_state;
  logic         solve_start;
  logic         solve_done;
  logic [1:0]   fallback;
  logic [2:0]   transmit_step;
  logic [3:0]   solve_pair;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      solve_state <= SOLVE_IDLE;
      solve_side  <= 1'b1;
      pass_ready  <= 1'b0;
    end else begin
      pass_ready <= 1'b0;
      case (solve_state)
        SOLVE_IDLE: begin
          if (window_active && window_virtual && (slot == 5'd31)) begin
            solve_state <= SOLVE_START;
            solve_side  <= 1'b1;
          end
        end
        SOLVE_START: begin
          solve_state <= SOLVE_WAIT;
        end
        SOLVE_WAIT: begin
          if (solve_done) begin
            solve_side  <= 1'b0;
            solve_state <= solve_side ? SOLVE_START : SOLVE_TRANSMIT;
          end
        end
        SOLVE_TRANSMIT: begin
          if (transmit_step == 3'd7) begin
            solve_state <= SOLVE_READY;
          end
        end
        default: begin
          pass_ready  <= 1'b1;
          solve_state <= SOLVE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (solve_state == SOLVE_IDLE) begin
      transmit_step <= '0;
      solve_pair    <= anchor_pair;
    end else if (solve_state == SOLVE_TRANSMIT) begin
      transmit_step <= transmit_step + 3'd1;
    end
  end

  assign solve_start   = (solve_state == SOLVE_START);
  assign solve_running = (solve_state != SOLVE_IDLE);

  logic [1:0][3:0][1:0][19:0] nu;

  iqc_solver_hermitian u_hermitian (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (solve_start),
    .group_select      (solve_side),
    .included_enough   (included_count[solve_side] >= 6'd2),
    .diagonal          ({ring_diagonal_high[solve_side], ring_diagonal_low[solve_side],
                         ring_head_high[solve_side], ring_head_low[solve_side]}),
    .energy            ({40'(included_energy[solve_side][3]), 40'(included_energy[solve_side][2]),
                         40'(included_energy[solve_side][1]), 40'(included_energy[solve_side][0])}),
    .rotate            (solve_rotate),
    .head_low          (ring_head_low[solve_side]),
    .head_high         (ring_head_high[solve_side]),
    .issue             (solve_issue),
    .operand_a         (solve_a),
    .operand_b         (solve_b),
    .low_mode          (solve_low_mode),
    .high_mode         (solve_high_mode),
    .low_shift         (solve_low_shift),
    .high_shift        (solve_high_shift),
    .tag               (solve_tag),
    .result_valid      (result_valid && (result_tag[11:10] == SOURCE_SOLVE)),
    .low_value         (result_low),
    .high_value        (result_high),
    .result_tag        (result_tag[8:0]),
    .reciprocal_start  (solve_reciprocal_start),
    .reciprocal_value  (solve_reciprocal_value),
    .reciprocal_done   (reciprocal_done[0]),
    .reciprocal_rho    (reciprocal_rho[0]),
    .reciprocal_length (reciprocal_length[0]),
    .done              (solve_done),
    .fallback          (fallback),
    .nu                (nu)
  );

  assign solution = nu;

  // transmit words of the pair, g' streams 0 to 3 then g: a = 16384 and
  // b = -nu, or b = 0 for a group that falls back
  logic       transmit_side;
  logic [1:0] transmit_stream;
  logic [4:0] transmit_group;

  assign transmit_side   = !transmit_step[2];
  assign transmit_stream = transmit_step[1:0];
  assign transmit_group  = transmit_side ? 5'd31 - {1'b0, solve_pair} : {1'b0, solve_pair};

  function automatic logic [15:0] transmit_part(input logic signed [19:0] value);
    logic signed [16:0] rounded;
    rounded = 17'((21'(value) + 21'sd8) >>> 4);
    rounded = -rounded;
    if (rounded > 17'sd32767) begin
      return 16'h7FFF;
    end
    return rounded[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      transmit_write <= 1'b0;
    end else begin
      transmit_write <= (solve_state == SOLVE_TRANSMIT);
    end
  end

  always_ff @(posedge clk) begin
    transmit_address <= {transmit_stream, transmit_group};
    if (fallback[transmit_side]) begin
      transmit_data <= {16'd16384, 48'd0};
    end else begin
      transmit_data <= {16'd16384, 16'd0, transmit_part(nu[transmit_side][transmit_stream][0]),
                        transmit_part(nu[transmit_side][transmit_stream][1])};
    end
  end

  // corrected receive sums of pass 2
  logic [1:0]              correct;
  logic signed [1:0][1:0][41:0] correction_total;
  logic                    total_ready;
  logic                    total_side;

  always_ff @(posedge clk) begin
    if (pass_two_anchor && (phase == 6'd11)) begin
      for (int side = 0; side < 2; side++) begin
        correct[side] <= (held_denominator[side] != '0) && !fallback[side];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid && (result_tag[11:10] == SOURCE_CORRECTION)) begin
      if (result_tag[1:0] == 2'd0) begin
        correction_total[result_tag[2]][0] <= 42'(result_low);
        correction_total[result_tag[2]][1] <= 42'(result_high);
      end else begin
        correction_total[result_tag[2]][0] <= $signed(correction_total[result_tag[2]][0]) + 42'(result_low);
        correction_total[result_tag[2]][1] <= $signed(correction_total[result_tag[2]][1]) + 42'(result_high);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_ready <= 1'b0;
    end else begin
      total_ready <= result_valid && (result_tag[11:10] == SOURCE_CORRECTION) && (result_tag[1:0] == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    total_side <= result_tag[2];
  end

  // correction = total >> (18 - cs), numerator limited to 2^37 - 1
  logic               scaled_ready;
  logic               scaled_side;
  logic signed [1:0][41:0] scaled_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scaled_ready <= 1'b0;
    end else begin
      scaled_ready <= total_ready;
    end
  end

  always_ff @(posedge clk) begin
    scaled_side     <= total_side;
    scaled_total[0] <= $signed(correction_total[total_side][0]) >>> (5'd18 - 5'(shift_next));
    scaled_total[1] <= $signed(correction_total[total_side][1]) >>> (5'd18 - 5'(shift_next));
  end

  function automatic logic [39:0] limit_numerator(input logic signed [42:0] value);
    if (value > 43'sd137438953471) begin
      return 40'sd137438953471;
    end else if (value < -43'sd137438953471) begin
      return -40'sd137438953471;
    end
    return value[39:0];
  endfunction

  logic               numerator_ready;
  logic               numerator_side;
  logic [1:0][39:0]   numerator;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      numerator_ready <= 1'b0;
    end else begin
      numerator_ready <= scaled_ready;
    end
  end

  always_ff @(posedge clk) begin
    numerator_side <= scaled_side;
    for (int part = 0; part < 2; part++) begin
      if (correct[scaled_side]) begin
        numerator[part] <= limit_numerator(43'($signed(held_numerator[scaled_side][part])) - 43'($signed(scaled_total[part])));
      end else begin
        numerator[part] <= held_numerator[scaled_side][part];
      end
    end
  end

  // divider pushes: ratios in pass 1, receive words in pass 2
  logic push_ratio_first;
  logic push_ratio_second;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      push_ratio_first  <= 1'b0;
      push_ratio_second <= 1'b0;
    end else begin
      push_ratio_first  <= pass_one_anchor && (phase == 6'd10) && !anchor;
      push_ratio_second <= push_ratio_first;
    end
  end

  always_comb begin
    push_valid       = 1'b0;
    push_kind        = KIND_RATIO;
    push_index       = anchor_antenna;
    push_group       = '0;
    push_real        = '0;
    push_imag        = '0;
    push_denominator = '0;
    if (push_ratio_first || push_ratio_second) begin
      push_valid       = 1'b1;
      push_group       = {4'd0, push_ratio_first};
      push_real        = held_numerator[push_ratio_first][0];
      push_imag        = held_numerator[push_ratio_first][1];
      push_denominator = held_denominator[push_ratio_first];
    end else if (numerator_ready) begin
      push_valid       = 1'b1;
      push_kind        = KIND_RECEIVE;
      push_group       = numerator_side ? 5'd31 - {1'b0, anchor_pair} : {1'b0, anchor_pair};
      push_real        = numerator[0];
      push_imag        = numerator[1];
      push_denominator = held_denominator[numerator_side];
    end
  end

  assign busy = (phase < 6'd40) || window_active || solve_running || total_ready || scaled_ready || numerator_ready;

  // assertions
  // The flag is low from power-up and set at the first edge in reset, so that a random
  // start state is never judged. Only assertions read it, and synthesis drops it.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The window of antenna m reads the ratios of antenna m - 1, so by then every
  // earlier ratio of the pass must be back from the dividers and none of antenna m.
  logic [1:0][5:0] ratios_back;
  logic [5:0]      window_antenna;

  always @(posedge clk) begin
    if (pass_one_anchor && (phase == 6'd10) && (anchor_antenna == 5'd0)) begin
      ratios_back <= '0;
    end else if (ratio_valid) begin
      ratios_back[ratio_side] <= ratios_back[ratio_side] + 6'd1;
    end
    if (!anchor_pass_two && (phase == 6'd8)) begin
      window_antenna <= anchor_is_virtual ? 6'd32 : {1'b0, anchor_antenna};
    end
  end

  // Each ring entry enters a pair's pass 1 at zero or is cleared by its first
  // step, else the last pair's system is added to this one.
  logic ring_first;

  always @(posedge clk) begin
    ring_first <= result_first;
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(ring_valid && ring_first && !ring_clear
      && ((ring_head_low[ring_side] != '0) || (ring_head_high[ring_side] != '0))))
    else $error("reduced system not cleared at the start of a pair");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(window_issue && (window_op.kind == WINDOW_RIGHT) && !window_first
      && (ratios_back[window_op.side] != window_antenna)))
    else $error("receive ratio read before its division finished");

endmodule
