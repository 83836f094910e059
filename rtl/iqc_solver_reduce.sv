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

  localparam logic [1:0] SOURCE_WINDOW     = 2'd0;
  localparam logic [1:0] SOURCE_CORRECTION = 2'd1;
  localparam logic [1:0] SOURCE_SOLVE      = 2'd2;

  localparam logic [1:0] ENTRY_DIAGONAL = 2'd0;
  localparam logic [1:0] ENTRY_RIGHT    = 2'd1;
  localparam logic [1:0] ENTRY_LOWER    = 2'd2;
  localparam logic [1:0] ENTRY_KAPPA    = 2'd3;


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
  end

  // One stream a cycle from R + 11, each before the next antenna overwrites it.
  logic [1:0]       coupling_stream;
  logic [1:0][17:0] coupling_scaled;

  assign coupling_stream = 2'(phase - 6'd11);

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      coupling_scaled[part] = 18'($signed(stream_coupling[coupling_stream][part]) >>> shift_next);
    end
  end

  for (genvar stream = 0; stream < 4; stream++) begin : g_coupling
    logic coupling_clk;

    iqc_clock_gate u_gate (
      .clk         (clk),
      .enable      (real_anchor && (phase == 6'(11 + stream))),
      .test_enable (scan_en),
      .clk_gated   (coupling_clk)
    );

    always_ff @(posedge coupling_clk) begin
      coupling_next[stream] <= coupling_scaled;
    end
  end

  // Whether the antenna enters the joint system, from its receive sums while
  // the combining stage still holds them (to R + 13): an antenna with A = 0 or
  // a ratio part of 16384 or more, so |Y| >= A, is left out.
  logic [1:0] included_now;

  assign receive_taken = real_anchor && (phase == 6'd10);

  for (genvar side = 0; side < 2; side++) begin : g_inclusion
    logic signed [40:0] denominator;
    logic [1:0]         part_fits;

    assign denominator = {1'b0, receive_denominator[side]};

    for (genvar part = 0; part < 2; part++) begin : g_part
      logic signed [40:0] numerator;
      logic signed [40:0] above;
      logic signed [40:0] below;

      assign numerator       = 41'($signed(receive_numerator[side][part]));
      assign above           = numerator - denominator;
      assign below           = numerator + denominator;
      assign part_fits[part] = above[40] && !below[40] && (below != '0);
    end

    assign included_now[side] = (receive_denominator[side] != '0) && (&part_fits);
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

  for (genvar side = 0; side < 2; side++) begin : g_ratio
    logic ratio_clk;

    iqc_clock_gate u_gate (
      .clk         (clk),
      .enable      (ratio_valid && (ratio_side == side)),
      .test_enable (scan_en),
      .clk_gated   (ratio_clk)
    );

    always_ff @(posedge ratio_clk) begin
      ratio[side][0] <= 16'(-$signed(ratio_real));
      ratio[side][1] <= 16'(-$signed(ratio_imag));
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

  logic       window_active_next;
  logic [4:0] slot_next;

  always_comb begin
    window_active_next = window_active && (slot != 5'd31);
    slot_next          = window_active ? slot + 5'd1 : slot;
    if (!anchor_pass_two && (phase == 6'd8)) begin
      window_active_next = 1'b1;
      slot_next          = '0;
    end
    if (!rst_n || frame_start) begin
      window_active_next = 1'b0;
      slot_next          = '0;
    end
  end

  always_ff @(posedge clk) begin
    window_active <= window_active_next;
    slot          <= slot_next;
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

  logic current_clk;

  iqc_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (window_active && (slot == 5'd23) && !window_virtual),
    .test_enable (scan_en),
    .clk_gated   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    coupling_current <= coupling_next;
    right_shift      <= 6'd16 - 6'(shift_next);
    for (int side = 0; side < 2; side++) begin
      reduction_shift[side] <= 6'd1 + reciprocal_length[side] - {1'b0, shift_next, 1'b0};
    end
  end

  // ring order of both systems: d0 v0 d1 v1 d2 v2 d3 v3, then (3,2) (2,1) (3,1)
  // (1,0) (2,0) (3,0), re before im. Stream s's own terms are read by slot 3s + 2,
  // before the next antenna overwrites them.
  typedef struct packed {
    logic [1:0] kind;
    logic [1:0] row;
    logic [1:0] column;
    logic       part;
  } entry_t;

  function automatic entry_t ring_entry(input logic [4:0] position);
    entry_t entry;
    entry = '0;
    if (position < 5'd12) begin
      case (position)
        5'd0, 5'd1, 5'd2:   entry.row = 2'd0;
        5'd3, 5'd4, 5'd5:   entry.row = 2'd1;
        5'd6, 5'd7, 5'd8:   entry.row = 2'd2;
        default:            entry.row = 2'd3;
      endcase
      case (position)
        5'd0, 5'd3, 5'd6, 5'd9: entry.kind = ENTRY_DIAGONAL;
        5'd2, 5'd5, 5'd8, 5'd11: begin
          entry.kind = ENTRY_RIGHT;
          entry.part = 1'b1;
        end
        default: entry.kind = ENTRY_RIGHT;
      endcase
      entry.column = entry.row;
    end else begin
      entry.kind = ENTRY_LOWER;
      entry.part = position[0];
      case (position[4:1])
        4'd6:    {entry.row, entry.column} = {2'd3, 2'd2};
        4'd7:    {entry.row, entry.column} = {2'd2, 2'd1};
        4'd8:    {entry.row, entry.column} = {2'd3, 2'd1};
        4'd9:    {entry.row, entry.column} = {2'd1, 2'd0};
        4'd10:   {entry.row, entry.column} = {2'd2, 2'd0};
        default: {entry.row, entry.column} = {2'd3, 2'd0};
      endcase
    end
    return entry;
  endfunction

  // window operations, the same entry for both groups
  entry_t window_entry;
  logic   window_issue;
  logic   window_kappa;

  assign window_entry = ring_entry(slot);
  assign window_kappa = slot[4] && slot[3];
  assign window_issue = window_active && !(window_virtual && window_kappa);

  // Pass 2 corrections, R + 13 to R + 20: the real parts of K~(s) nu(s) for
  // s = 0 to 3, then the imaginary parts, each summed in the lanes
  logic       correction_issue;
  logic [2:0] correction_step;

  assign correction_issue = pass_two_anchor && (phase >= 6'd13) && (phase <= 6'd20);
  assign correction_step  = 3'(phase - 6'd13);

  logic [1:0][3:0][1:0][19:0] solution;

  // operands: x on the Booth side of each lane pair
  logic                         solve_issue;
  logic signed [1:0][1:0][19:0] solve_x;
  logic signed [1:0][1:0][23:0] solve_y;
  logic [1:0]                   solve_part;
  logic [1:0]                   solve_subtract;
  logic [5:0]                   solve_first_shift;
  logic [5:0]                   solve_second_shift;
  logic [8:0]                   solve_tag;

  logic                          lane_issue;
  logic [1:0][1:0][19:0]         lane_x;
  logic [1:0][1:0][23:0]         lane_y;
  logic [1:0]                    lane_part;
  logic [1:0]                    lane_subtract;
  logic                          lane_accumulate;
  logic [1:0][5:0]               lane_shift;
  logic [10:0]                   lane_tag;

  function automatic logic [23:0] wide_y(input logic [17:0] value);
    return 24'($signed(value));
  endfunction

  function automatic logic [19:0] wide_x(input logic [17:0] value);
    return 20'($signed(value));
  endfunction

  always_comb begin
    lane_issue      = solve_issue;
    lane_accumulate = 1'b0;
    lane_shift      = {solve_second_shift, solve_first_shift};
    lane_tag        = {SOURCE_SOLVE, solve_tag};
    if (window_active) begin
      lane_issue = window_issue;
      lane_tag   = {SOURCE_WINDOW, 2'd0, window_entry};
      if (window_kappa) begin
        lane_tag = {SOURCE_WINDOW, 2'd0, ENTRY_KAPPA, slot[2:1], 2'd0, slot[0]};
      end
      for (int side = 0; side < 2; side++) begin
        if (window_kappa) begin
          lane_shift[side] = 6'd19;
        end else if (window_entry.kind == ENTRY_RIGHT) begin
          lane_shift[side] = right_shift;
        end else begin
          lane_shift[side] = reduction_shift[side];
        end
      end
    end else if (correction_issue) begin
      lane_issue      = 1'b1;
      lane_accumulate = (correction_step[1:0] != 2'd0);
      lane_tag        = {SOURCE_CORRECTION, 6'd0, correction_step};
      for (int side = 0; side < 2; side++) begin
        lane_shift[side] = 6'd20 - 6'(shift_next);
      end
    end
  end

  // Operand selects of the passes are decoded a cycle ahead from the next slot
  // and phase, one set for each lane pair, as the solve's are. Couplings 0 to 3
  // are the current antenna's and 4 to 7 the next one's.
  typedef struct packed {
    logic       rho_x;
    logic       ratio_x;
    logic [3:0] kappa_x;
    logic [3:0] solution_x;
    logic [7:0] coupling_y;
    logic       from_solve;
    logic       part;
    logic       subtract;
  } pass_select_t;

  entry_t     window_entry_next;
  logic       window_kappa_next;
  logic       correction_next;
  logic [2:0] correction_step_next;

  assign window_entry_next    = ring_entry(slot_next);
  assign window_kappa_next    = slot_next[4] && slot_next[3];
  assign correction_next      = rst_n && !frame_start && !anchor && pass_two_anchor && (phase >= 6'd12) && (phase <= 6'd19);
  assign correction_step_next = 3'(phase - 6'd12);

  pass_select_t pass_next;

  always_comb begin
    pass_next = '0;
    if (window_active_next) begin
      if (window_kappa_next) begin
        pass_next.rho_x    = 1'b1;
        pass_next.part     = slot_next[0];
        pass_next.subtract = !slot_next[0];
        for (int row = 0; row < 4; row++) begin
          pass_next.coupling_y[4+row] = (slot_next[2:1] == 2'(row));
        end
      end else begin
        pass_next.ratio_x  = (window_entry_next.kind == ENTRY_RIGHT);
        pass_next.part     = window_entry_next.part;
        pass_next.subtract = window_entry_next.part;
        for (int row = 0; row < 4; row++) begin
          pass_next.kappa_x[row]    = (window_entry_next.kind != ENTRY_RIGHT) && (window_entry_next.column == 2'(row));
          pass_next.coupling_y[row] = (window_entry_next.row == 2'(row));
        end
      end
    end else if (correction_next) begin
      pass_next.part     = correction_step_next[2];
      pass_next.subtract = !correction_step_next[2];
      for (int row = 0; row < 4; row++) begin
        pass_next.solution_x[row]   = (correction_step_next[1:0] == 2'(row));
        pass_next.coupling_y[4+row] = (correction_step_next[1:0] == 2'(row));
      end
    end else begin
      pass_next.from_solve = 1'b1;
    end
  end

  for (genvar side = 0; side < 2; side++) begin : g_operand
    pass_select_t            select;
    logic signed [1:0][19:0] x;
    logic signed [1:0][23:0] y;

    always_ff @(posedge clk) begin
      select <= pass_next;
    end

    always_comb begin
      x = '0;
      y = '0;
      if (select.rho_x) begin
        x = x | {20'd0, 20'(reciprocal_rho[side])};
      end
      if (select.ratio_x) begin
        x = x | {20'($signed(ratio[side][1])), 20'($signed(ratio[side][0]))};
      end
      for (int row = 0; row < 4; row++) begin
        if (select.kappa_x[row]) begin
          x = x | {wide_x(kappa[side][row][1]), wide_x(kappa[side][row][0])};
        end
        if (select.solution_x[row]) begin
          x = x | solution[side][row];
        end
        if (select.coupling_y[row]) begin
          y = y | {wide_y(coupling_current[row][1]), wide_y(coupling_current[row][0])};
        end
        if (select.coupling_y[4+row]) begin
          y = y | {wide_y(coupling_next[row][1]), wide_y(coupling_next[row][0])};
        end
      end
      if (select.from_solve) begin
        x = solve_x[side];
        y = solve_y[side];
      end
    end

    assign lane_x[side]        = x;
    assign lane_y[side]        = y;
    assign lane_part[side]     = select.from_solve ? solve_part[side] : select.part;
    assign lane_subtract[side] = select.from_solve ? solve_subtract[side] : select.subtract;
  end

  // lane pairs, one for each group in the passes and both for the solve
  logic                     result_valid;
  logic signed [1:0][44:0]  result_value;
  logic [10:0]              result_tag;

  // the lanes run in step, so the second pair carries no tag
  for (genvar side = 0; side < 2; side++) begin : g_lanes
    localparam int TAG_BITS = (side == 0) ? 11 : 1;

    logic signed [19:0]  x_real;
    logic signed [19:0]  x_imag;
    logic                valid;
    logic [TAG_BITS-1:0] tag;

    assign x_real = lane_x[side][0];
    assign x_imag = lane_x[side][1];

    // the imaginary part swaps the x parts; a conjugate product subtracts there
    iqc_solver_lanes #(
      .TAG_BITS (TAG_BITS)
    ) u_lanes (
      .clk          (clk),
      .rst_n        (rst_n),
      .issue        (lane_issue),
      .first_a      (lane_part[side] ? x_imag : x_real),
      .first_b      (lane_y[side][0]),
      .second_a     (lane_part[side] ? x_real : x_imag),
      .second_b     (lane_y[side][1]),
      .subtract     (lane_subtract[side]),
      .accumulate   (lane_accumulate),
      .shift        (lane_shift[side]),
      .tag_in       (TAG_BITS'(lane_tag)),
      .result_valid (valid),
      .value        (result_value[side]),
      .tag_out      (tag)
    );

    if (side == 0) begin : g_control
      assign result_valid = valid;
      assign result_tag   = tag;
    end
  end

  // window results: kappa, or a ring step of both systems
  logic   result_window;
  logic   result_ring;
  entry_t result_entry;

  assign result_window = result_valid && (result_tag[10:9] == SOURCE_WINDOW);
  assign result_entry  = result_tag[6:0];
  assign result_ring   = result_window && (result_entry.kind != ENTRY_KAPPA);

  for (genvar index = 0; index < 8; index++) begin : g_kappa
    logic kappa_clk;

    iqc_clock_gate u_gate (
      .clk         (clk),
      .enable      (result_window && (result_entry.kind == ENTRY_KAPPA) && ({result_entry.row, result_entry.part} == 3'(index))),
      .test_enable (scan_en),
      .clk_gated   (kappa_clk)
    );

    always_ff @(posedge kappa_clk) begin
      for (int side = 0; side < 2; side++) begin
        kappa[side][index / 2][index % 2] <= result_value[side][17:0];
      end
    end
  end

  logic signed [1:0][39:0] ring_head;
  logic                    ring_clear;
  logic signed [1:0][39:0] ring_sum;
  logic signed [1:0][40:0] ring_wide;
  logic signed [1:0][39:0] own_term;

  assign ring_clear = window_first;

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      case (result_entry.kind)
        ENTRY_DIAGONAL: own_term[side] = 40'(stream_energy[result_entry.row][side]);
        ENTRY_RIGHT:    own_term[side] = 40'($signed(stream_transmit[result_entry.row][side][result_entry.part]));
        default:        own_term[side] = '0;
      endcase
      ring_wide[side] = (ring_clear ? 41'sd0 : 41'($signed(ring_head[side])))
                      + (included_current[side] ? 41'($signed(own_term[side])) : 41'sd0)
                      - (included_previous[side] ? 41'($signed(result_value[side][39:0])) : 41'sd0);
      ring_sum[side]  = ring_wide[side][39:0];
    end
  end

  // energy C(s) of the antennas in each system, for the pivot limits
  logic [1:0][3:0][36:0] included_energy;

  logic [1:0][36:0] energy_sum;

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      energy_sum[side] = (window_first ? 37'd0 : included_energy[side][result_entry.row])
                       + (included_current[side] ? 37'(own_term[side]) : 37'd0);
    end
  end

  for (genvar stream = 0; stream < 4; stream++) begin : g_energy
    logic energy_clk;

    iqc_clock_gate u_gate (
      .clk         (clk),
      .enable      (result_ring && (result_entry.kind == ENTRY_DIAGONAL) && (result_entry.row == stream)),
      .test_enable (scan_en),
      .clk_gated   (energy_clk)
    );

    always_ff @(posedge energy_clk) begin
      for (int side = 0; side < 2; side++) begin
        included_energy[side][stream] <= energy_sum[side];
      end
    end
  end

  // Pass 2 keeps each antenna's receive sums in its group's idle ring: A, Y re
  // and Y im go in at R + 10 to R + 12, and each corrected numerator part goes
  // in as its correction comes out, reading the Y part two entries back.
  logic       store;
  logic       store_sums;
  logic [1:0] correct;
  logic [1:0] store_step;

  function automatic logic [39:0] limit_numerator(input logic signed [47:0] value);
    if (value > 48'sd137438953471) begin
      return 40'sd137438953471;
    end else if (value < -48'sd137438953471) begin
      return -40'sd137438953471;
    end
    return value[39:0];
  endfunction

  logic result_correction;

  assign result_correction = result_valid && (result_tag[10:9] == SOURCE_CORRECTION) && (result_tag[1:0] == 2'd3);
  assign store_step        = 2'(phase - 6'd10);
  assign store_sums        = pass_two_anchor && (phase >= 6'd10) && (phase <= 6'd12);
  assign store             = store_sums || result_correction;

  logic signed [1:0][39:0] second_last;
  logic signed [1:0][39:0] store_value;
  logic signed [1:0][1:0][39:0] stored_numerator;
  logic [1:0][39:0]        stored_denominator;

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      case (store_step)
        2'd0:    store_value[side] = receive_denominator[side];
        2'd1:    store_value[side] = receive_numerator[side][0];
        default: store_value[side] = receive_numerator[side][1];
      endcase
      if (result_correction) begin
        store_value[side] = second_last[side];
        if (correct[side]) begin
          store_value[side] = limit_numerator(48'($signed(second_last[side])) - 48'($signed(result_value[side])));
        end
      end
    end
  end

  // the two reduced systems, g in ring 0 and g' in ring 1
  logic                solve_side;
  logic                solve_rotate;
  logic signed [39:0]  solve_write;

  for (genvar side = 0; side < 2; side++) begin : g_system
    logic               rotate;
    logic signed [39:0] write_value;
    logic signed [39:0] last;
    logic signed [39:0] fifth_last;

    assign rotate = result_ring || store || (solve_rotate && (solve_side == side));

    always_comb begin
      write_value = solve_write;
      if (result_ring) begin
        write_value = ring_sum[side];
      end else if (store) begin
        write_value = store_value[side];
      end
    end

    iqc_solver_system u_system (
      .clk         (clk),
      .scan_en     (scan_en),
      .rotate      (rotate),
      .write_value (write_value),
      .head        (ring_head[side]),
      .last        (last),
      .second_last (second_last[side]),
      .fifth_last  (fifth_last)
    );

    assign stored_numerator[side]   = {last, second_last[side]};
    assign stored_denominator[side] = fifth_last;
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

  iqc_solver_hermitian u_hermitian (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .start             (solve_start),
    .group_select      (solve_side),
    .included_enough   (included_count[solve_side] >= 6'd2),
    .energy            (included_energy[solve_side]),
    .head              (ring_head[solve_side]),
    .rotate            (solve_rotate),
    .write_value       (solve_write),
    .issue             (solve_issue),
    .operand_x         (solve_x),
    .operand_y         (solve_y),
    .operand_part      (solve_part),
    .operand_subtract  (solve_subtract),
    .first_shift       (solve_first_shift),
    .second_shift      (solve_second_shift),
    .tag               (solve_tag),
    .result_valid      (result_valid && (result_tag[10:9] == SOURCE_SOLVE)),
    .first_value       (result_value[0]),
    .second_value      (result_value[1]),
    .result_tag        (result_tag[8:0]),
    .reciprocal_start  (solve_reciprocal_start),
    .reciprocal_value  (solve_reciprocal_value),
    .reciprocal_done   (reciprocal_done[0]),
    .reciprocal_rho    (reciprocal_rho[0]),
    .reciprocal_length (reciprocal_length[0]),
    .done              (solve_done),
    .fallback          (fallback),
    .nu                (solution)
  );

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
      transmit_data <= {16'd16384, 16'd0, transmit_part(solution[transmit_side][transmit_stream][0]),
                        transmit_part(solution[transmit_side][transmit_stream][1])};
    end
  end

  // groups whose numerators pass 2 corrects
  always_ff @(posedge clk) begin
    if (pass_two_anchor && (phase == 6'd11)) begin
      for (int side = 0; side < 2; side++) begin
        correct[side] <= (receive_denominator[side] != '0) && !fallback[side];
      end
    end
  end


  // divider pushes: ratios in pass 1, receive words in pass 2
  logic push_ratio_first;
  logic push_ratio_second;
  logic push_receive_first;
  logic push_receive_second;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      push_ratio_first    <= 1'b0;
      push_ratio_second   <= 1'b0;
      push_receive_first  <= 1'b0;
      push_receive_second <= 1'b0;
    end else begin
      push_ratio_first    <= pass_one_anchor && (phase == 6'd10) && !anchor;
      push_ratio_second   <= push_ratio_first;
      push_receive_first  <= pass_two_anchor && (phase == 6'd24) && !anchor;
      push_receive_second <= push_receive_first;
    end
  end

  logic push_side;

  assign push_side = push_ratio_first || push_receive_first;

  always_comb begin
    push_valid       = push_ratio_first || push_ratio_second || push_receive_first || push_receive_second;
    push_kind        = (push_ratio_first || push_ratio_second) ? KIND_RATIO : KIND_RECEIVE;
    push_index       = anchor_antenna;
    push_group       = {4'd0, push_side};
    push_real        = receive_numerator[push_side][0];
    push_imag        = receive_numerator[push_side][1];
    push_denominator = receive_denominator[push_side];
    if (push_receive_first || push_receive_second) begin
      push_group       = push_side ? 5'd31 - {1'b0, anchor_pair} : {1'b0, anchor_pair};
      push_real        = stored_numerator[push_side][0];
      push_imag        = stored_numerator[push_side][1];
      push_denominator = stored_denominator[push_side];
    end
  end

  assign busy = (phase < 6'd40) || window_active || solve_running;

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

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(window_issue && !window_kappa && (window_entry.kind == ENTRY_RIGHT) && !window_first
      && ((ratios_back[0] != window_antenna) || (ratios_back[1] != window_antenna))))
    else $error("receive ratio read before its division finished");

  // Each ring entry enters a pair's pass 1 at zero or is cleared by its first
  // step, else the last pair's system is added to this one.
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(result_ring && window_first && !ring_clear && ((ring_head[0] != '0) || (ring_head[1] != '0))))
    else $error("reduced system not cleared at the start of a pair");

  // Over 32 antennas every entry stays below 2^39 in magnitude, so the 40-bit
  // saturation of the model never acts and the adders have none.
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(result_ring && ((ring_wide[0] != 41'($signed(ring_sum[0]))) || (ring_wide[1] != 41'($signed(ring_sum[1]))))))
    else $error("reduced system entry beyond 40 bits");

endmodule
