module iqc_solver_hermitian (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       start,
  input  logic                       group_select,
  input  logic                       included_enough,
  input  logic [3:0][36:0]           energy,
  input  logic signed [39:0]         head,
  output logic                       rotate,
  output logic signed [39:0]         write_value,
  output logic                       issue,
  output logic signed [1:0][1:0][19:0] operand_x,
  output logic signed [1:0][1:0][23:0] operand_y,
  output logic [1:0]                 operand_part,
  output logic [1:0]                 operand_subtract,
  output logic [5:0]                 first_shift,
  output logic [5:0]                 second_shift,
  output logic [8:0]                 tag,
  input  logic                       result_valid,
  input  logic signed [44:0]         first_value,
  input  logic signed [44:0]         second_value,
  input  logic [8:0]                 result_tag,
  output logic                       reciprocal_start,
  output logic [33:0]                reciprocal_value,
  input  logic                       reciprocal_done,
  input  logic [17:0]                reciprocal_rho,
  input  logic [5:0]                 reciprocal_length,
  output logic                       done,
  output logic [1:0]                 fallback,
  output logic [1:0][3:0][1:0][19:0] nu
);

  localparam logic [1:0] ENTRY_DIAGONAL = 2'd0;
  localparam logic [1:0] ENTRY_RIGHT    = 2'd1;
  localparam logic [1:0] ENTRY_LOWER    = 2'd2;

  localparam logic [1:0] OP_FACTOR = 2'd0;
  localparam logic [1:0] OP_UPDATE = 2'd1;
  localparam logic [1:0] OP_TERM   = 2'd2;
  localparam logic [1:0] OP_NU     = 2'd3;

  typedef enum logic [3:0] {
    IDLE,
    SCAN,
    SCALE,
    LOAD,
    PIVOT,
    FACTOR,
    UPDATE,
    BACK,
    NU,
    DRAIN,
    FINISH
  } state_t;

  state_t state;
  state_t after_drain;

  // ring order: d0 v0 d1 v1 d2 v2 d3 v3, then (3,2) (2,1) (3,1) (1,0) (2,0) (3,0), re before im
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

  function automatic logic signed [23:0] saturate24(input logic signed [45:0] value);
    if (value > 46'sd8388607) begin
      return 24'sd8388607;
    end else if (value < -46'sd8388608) begin
      return -24'sd8388608;
    end
    return value[23:0];
  endfunction

  function automatic logic signed [31:0] saturate32(input logic signed [45:0] value);
    if (value > 46'sd2147483647) begin
      return 32'sd2147483647;
    end else if (value < -46'sd2147483648) begin
      return -32'sd2147483648;
    end
    return value[31:0];
  endfunction

  function automatic logic signed [19:0] saturate20(input logic signed [44:0] value);
    if (value > 45'sd524287) begin
      return 20'sd524287;
    end else if (value < -45'sd524288) begin
      return -20'sd524288;
    end
    return value[19:0];
  endfunction

  function automatic logic signed [21:0] saturate22(input logic signed [39:0] value);
    if (value > 40'sd2097151) begin
      return 22'sd2097151;
    end else if (value < -40'sd2097152) begin
      return -22'sd2097152;
    end
    return value[21:0];
  endfunction

  // A loaded diagonal entry below -2^23 is held there: it only shrinks and is
  // read only as a pivot, which fails at zero or below in either case.
  function automatic logic signed [23:0] floor_diagonal(input logic signed [39:0] value);
    if (value < -40'sd8388608) begin
      return -24'sd8388608;
    end
    return value[23:0];
  endfunction

  // t beyond 2^20 saturates nu whatever the pivot, so the multiplier takes 21 bits
  function automatic logic signed [23:0] clamp21(input logic signed [31:0] value);
    if (value > 32'sd1048575) begin
      return 24'sd1048575;
    end else if (value < -32'sd1048576) begin
      return -24'sd1048576;
    end
    return 24'($signed(value[20:0]));
  endfunction

  // upper and lower pieces of a product operand, x = upper 2^16 + lower
  function automatic logic signed [19:0] upper_piece(input logic signed [31:0] value);
    return 20'(value >>> 16);
  endfunction

  function automatic logic signed [19:0] lower_piece(input logic signed [31:0] value);
    return {4'd0, value[15:0]};
  endfunction

  logic [1:0]  step;
  logic [4:0]  position;
  logic [2:0]  in_flight;
  logic        failed;
  entry_t      head_entry;
  entry_t      result_entry;
  logic [1:0]  capture_column;
  logic        update_result;
  logic        term_result;

  assign head_entry     = ring_entry(position);
  assign result_entry   = result_tag[6:0];
  assign capture_column = (state == LOAD) ? 2'd0 : 2'(step + 2'd1);
  assign update_result  = result_valid && (result_tag[8:7] == OP_UPDATE);
  assign term_result    = result_valid && (result_tag[8:7] == OP_TERM);

  // entry leaving the ring, and whether it is kept for the next pivot
  entry_t             write_entry;
  logic               capture;
  logic               capture_pivot;
  logic               capture_right;
  logic               capture_lower;
  logic               back_hold;

  assign write_entry   = (state == LOAD) ? head_entry : result_entry;
  assign capture       = (state == LOAD) || update_result;
  assign capture_pivot = capture && (write_entry.kind == ENTRY_DIAGONAL) && (write_entry.row == capture_column);
  assign capture_right = (capture && (write_entry.kind == ENTRY_RIGHT) && (write_entry.row == capture_column))
                      || (back_hold && (head_entry.row == 2'd1));
  assign capture_lower = capture && (write_entry.kind == ENTRY_LOWER) && (write_entry.column == capture_column);

  // Kept entries shift in from the top, so row i of the pivot column ends in
  // places 2i - 2 and 2i - 1 whatever the column, and so do the parts of the
  // factor of row i. The lower entries run by falling column in the ring, so
  // a column is kept only after the last operation that reads the one before.
  logic signed [23:0] pivot;
  logic [1:0]         pivot_column;
  logic signed [23:0] column_entry [6];
  logic signed [31:0] right_next [2];
  logic signed [31:0] right_entry [2];
  logic signed [23:0] factor_entry [6];
  logic [17:0]        pivot_rho [4];
  logic [5:0]         pivot_length [4];

  logic pivot_clk;
  logic column_clk;
  logic right_clk;
  logic right_copy_clk;
  logic factor_clk;
  logic reciprocal_clk;

  iqc_clock_gate u_pivot_gate (
    .clk         (clk),
    .enable      (capture_pivot),
    .test_enable (scan_en),
    .clk_gated   (pivot_clk)
  );

  iqc_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (capture_lower),
    .test_enable (scan_en),
    .clk_gated   (column_clk)
  );

  iqc_clock_gate u_right_gate (
    .clk         (clk),
    .enable      (capture_right),
    .test_enable (scan_en),
    .clk_gated   (right_clk)
  );

  iqc_clock_gate u_factor_gate (
    .clk         (clk),
    .enable      (result_valid && (result_tag[8:7] == OP_FACTOR)),
    .test_enable (scan_en),
    .clk_gated   (factor_clk)
  );

  iqc_clock_gate u_reciprocal_gate (
    .clk         (clk),
    .enable      ((state != IDLE) && reciprocal_done),
    .test_enable (scan_en),
    .clk_gated   (reciprocal_clk)
  );

  always_ff @(posedge pivot_clk) begin
    pivot        <= write_value[23:0];
    pivot_column <= capture_column;
  end

  always_ff @(posedge column_clk) begin
    for (int index = 0; index < 5; index++) begin
      column_entry[index] <= column_entry[index+1];
    end
    column_entry[5] <= write_value[23:0];
  end

  iqc_clock_gate u_right_copy_gate (
    .clk         (clk),
    .enable      (right_copy || (back_hold && (head_entry.row == 2'd0))),
    .test_enable (scan_en),
    .clk_gated   (right_copy_clk)
  );

  // The next right side passes while the elimination still reads this one,
  // so it is kept apart until the step ends. In the back-substitution the two
  // registers keep the right sides of rows 1 and 0, which pass before they are needed.
  always_ff @(posedge right_clk) begin
    right_next[0] <= right_next[1];
    right_next[1] <= write_value[31:0];
  end

  always_ff @(posedge right_copy_clk) begin
    if (right_copy) begin
      right_entry <= right_next;
    end else begin
      right_entry[0] <= right_entry[1];
      right_entry[1] <= write_value[31:0];
    end
  end

  always_ff @(posedge factor_clk) begin
    for (int index = 0; index < 4; index++) begin
      factor_entry[index] <= factor_entry[index+2];
    end
    factor_entry[4] <= saturate24(46'(first_value));
    factor_entry[5] <= saturate24(46'(second_value));
  end

  always_ff @(posedge reciprocal_clk) begin
    for (int index = 0; index < 3; index++) begin
      pivot_rho[index]    <= pivot_rho[index+1];
      pivot_length[index] <= pivot_length[index+1];
    end
    pivot_rho[3]    <= reciprocal_rho;
    pivot_length[3] <= reciprocal_length;
  end

  // scale of the system: the largest diagonal keeps 18 bits
  logic signed [39:0] largest;
  logic [4:0]         scale;
  logic [5:0]         limit_shift;
  logic [5:0]         largest_length;
  logic               largest_clk;

  always_comb begin
    largest_length = '0;
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      if (largest[bit_index]) begin
        largest_length = 6'(bit_index + 1);
      end
    end
  end

  iqc_clock_gate u_largest_gate (
    .clk         (clk),
    .enable      ((state == SCAN) && (head_entry.kind == ENTRY_DIAGONAL) && ((position == 5'd0) || (head > largest))),
    .test_enable (scan_en),
    .clk_gated   (largest_clk)
  );

  always_ff @(posedge largest_clk) begin
    largest <= head;
  end

  always_ff @(posedge clk) begin
    if (state == SCALE) begin
      scale       <= (largest_length > 6'd18) ? 5'(largest_length - 6'd18) : 5'd0;
      limit_shift <= (largest_length > 6'd18) ? largest_length - 6'd13 : 6'd5;
    end
  end

  // A pivot is checked against the limit of its stream the cycle after it
  // leaves the ring, and its reciprocal starts then, so that both run under
  // the rest of the rotation.
  logic signed [39:0] limit;
  logic               check;
  logic               pivot_fails;
  logic               pivot_failed;
  logic               pivot_ready;
  logic               consume;

  assign limit       = $signed({3'd0, energy[pivot_column]}) >>> limit_shift;
  assign pivot_fails = (pivot <= 24'sd0) || (40'(pivot) < limit);
  assign consume     = (state == PIVOT) && (pivot_failed || pivot_ready);

  always_ff @(posedge clk) begin
    if (!rst_n || (state == IDLE)) begin
      check        <= 1'b0;
      pivot_failed <= 1'b0;
      pivot_ready  <= 1'b0;
    end else begin
      check <= capture_pivot;
      if (check && pivot_fails) begin
        pivot_failed <= 1'b1;
      end
      if (reciprocal_done) begin
        pivot_ready <= 1'b1;
      end
      if (consume) begin
        pivot_failed <= 1'b0;
        pivot_ready  <= 1'b0;
      end
    end
  end

  // back-substitution sum t, loaded from the right side as it passes
  logic signed [31:0] total_real;
  logic signed [31:0] total_imag;
  logic signed [23:0] term_real;
  logic               total_load;
  logic               total_hold;
  logic               total_clk;
  logic               term_clk;
  logic               back_right;
  logic               back_lower;
  logic               right_copy;
  logic               resume;

  assign back_right = (state == BACK) && (head_entry.kind == ENTRY_RIGHT) && (head_entry.row == step);
  assign back_lower = (state == BACK) && (head_entry.kind == ENTRY_LOWER) && (head_entry.column == step);
  assign back_hold  = (state == BACK) && (head_entry.kind == ENTRY_RIGHT) && (head_entry.row < 2'd2);
  assign resume     = (state == DRAIN) && (in_flight == '0) && (after_drain == BACK);
  assign right_copy = consume && !pivot_failed && (step != 2'd3);
  assign total_hold = (consume && !pivot_failed && (step == 2'd3)) || (resume && (step != 2'd3));
  assign total_load = back_right;

  iqc_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (total_load || total_hold || term_result),
    .test_enable (scan_en),
    .clk_gated   (total_clk)
  );

  iqc_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (back_lower && !head_entry.part),
    .test_enable (scan_en),
    .clk_gated   (term_clk)
  );

  // t starts from the right side of its row: row 3 kept in the last step,
  // row 2 from the ring, rows 1 and 0 kept as they passed
  always_ff @(posedge total_clk) begin
    if (total_load) begin
      if (head_entry.part) begin
        total_imag <= head[31:0];
      end else begin
        total_real <= head[31:0];
      end
    end else if (total_hold) begin
      total_real <= (step == 2'd1) ? right_entry[0] : right_next[0];
      total_imag <= (step == 2'd1) ? right_entry[1] : right_next[1];
    end else begin
      total_real <= saturate32(46'(total_real) - 46'(first_value));
      total_imag <= saturate32(46'(total_imag) - 46'(second_value));
    end
  end

  always_ff @(posedge term_clk) begin
    term_real <= head[23:0];
  end

  // solutions of both groups
  logic signed [19:0] solution_real;
  logic signed [19:0] solution_imag;

  assign solution_real = saturate20(first_value);
  assign solution_imag = saturate20(second_value);

  for (genvar side = 0; side < 2; side++) begin : g_solution
    for (genvar stream = 0; stream < 4; stream++) begin : g_stream
      logic solution_clk;

      iqc_clock_gate u_gate (
        .clk         (clk),
        .enable      (result_valid && (result_tag[8:7] == OP_NU) && (group_select == side) && (step == stream)),
        .test_enable (scan_en),
        .clk_gated   (solution_clk)
      );

      always_ff @(posedge solution_clk) begin
        nu[side][stream][0] <= solution_real;
        nu[side][stream][1] <= solution_imag;
      end
    end
  end

  // shifts and tags, decoded in the issue cycle
  always_comb begin
    case (state)
      FACTOR: begin
        first_shift  = 6'd2 + pivot_length[3];
        second_shift = 6'd2 + pivot_length[3];
        tag          = {OP_FACTOR, 7'd0};
      end
      UPDATE: begin
        first_shift  = 6'd2;
        second_shift = 6'd18;
        tag          = {OP_UPDATE, head_entry};
      end
      BACK: begin
        first_shift  = 6'd20;
        second_shift = 6'd20;
        tag          = {OP_TERM, 7'd0};
      end
      default: begin
        first_shift  = pivot_length[step];
        second_shift = pivot_length[step];
        tag          = {OP_NU, 7'd0};
      end
    endcase
  end

  // Operand selects are decoded a cycle ahead, from the next state, position
  // and step, into one-hot registers for each lane pair, because the decode,
  // the multiplexers and the Booth recoding miss the clock in one cycle once
  // the pairs are placed apart. The group is held through a solve, so its
  // present value serves the next cycle.
  typedef struct packed {
    logic [2:0] factor_y;
    logic [2:0] column_y;
    logic       back_y;
    logic       total_y;
    logic       last_rho_x;
    logic [3:0] step_rho_x;
    logic       right_x;
    logic [2:0] factor_x;
    logic [7:0] nu_x;
    logic       part;
    logic       subtract;
  } select_t;

  function automatic select_t operand_select(input logic side, input state_t next_state,
                                             input logic [4:0] next_position, input logic [1:0] next_step,
                                             input logic group);
    select_t    select;
    entry_t     entry;
    logic       update;
    logic       active;
    logic       conjugate;
    logic [1:0] row;
    logic [1:0] column;
    entry     = ring_entry(next_position);
    update    = (next_state == UPDATE);
    active    = (entry.kind == ENTRY_LOWER) ? (entry.column > next_step) : (entry.row > next_step);
    row       = update ? entry.row : 2'(next_step + 2'(next_position) + 2'd1);
    column    = (update && (entry.kind == ENTRY_LOWER)) ? entry.column : row;
    conjugate = 1'b0;
    select    = '0;
    case (next_state)
      FACTOR: begin
        select.last_rho_x = 1'b1;
        for (int index = 0; index < 3; index++) begin
          select.column_y[index] = (column == 2'(index + 1));
        end
      end
      UPDATE: begin
        if (active && (entry.kind == ENTRY_RIGHT)) begin
          select.right_x = 1'b1;
          for (int index = 0; index < 3; index++) begin
            select.factor_y[index] = (row == 2'(index + 1));
          end
        end else if (active) begin
          conjugate = 1'b1;
          for (int index = 0; index < 3; index++) begin
            select.factor_x[index] = (row == 2'(index + 1));
            select.column_y[index] = (column == 2'(index + 1));
          end
        end
      end
      BACK: begin
        conjugate     = 1'b1;
        select.back_y = 1'b1;
        for (int index = 0; index < 8; index++) begin
          select.nu_x[index] = ({group, entry.row} == 3'(index));
        end
      end
      default: begin
        select.total_y = 1'b1;
        for (int index = 0; index < 4; index++) begin
          select.step_rho_x[index] = (next_step == 2'(index));
        end
      end
    endcase
    select.part     = update ? entry.part : side;
    select.subtract = (conjugate == select.part);
    return select;
  endfunction

  state_t     state_next;
  state_t     after_drain_next;
  logic [4:0] position_next;
  logic [1:0] step_next;
  logic       failed_next;
  logic       done_next;

  for (genvar side = 0; side < 2; side++) begin : g_operand
    select_t                 select;
    logic signed [1:0][19:0] x;
    logic signed [1:0][23:0] y;

    always_ff @(posedge clk) begin
      select <= operand_select(1'(side), state_next, position_next, step_next, group_select);
    end

    // x = upper 2^16 + lower: the first pair takes the upper pieces
    always_comb begin
      x = '0;
      y = '0;
      for (int index = 0; index < 3; index++) begin
        if (select.factor_y[index]) begin
          y = y | {factor_entry[2*index+1], factor_entry[2*index]};
        end
        if (select.column_y[index]) begin
          y = y | {column_entry[2*index+1], column_entry[2*index]};
        end
        if (select.factor_x[index]) begin
          if (side == 0) begin
            x = x | {upper_piece(32'($signed(factor_entry[2*index+1]))), upper_piece(32'($signed(factor_entry[2*index])))};
          end else begin
            x = x | {lower_piece(32'($signed(factor_entry[2*index+1]))), lower_piece(32'($signed(factor_entry[2*index])))};
          end
        end
      end
      if (select.back_y) begin
        y = y | {head[23:0], term_real};
      end
      if (select.total_y) begin
        y = y | {clamp21(total_imag), clamp21(total_real)};
      end
      if (select.last_rho_x) begin
        x = x | {20'd0, 20'(pivot_rho[3])};
      end
      for (int index = 0; index < 4; index++) begin
        if (select.step_rho_x[index]) begin
          x = x | {20'd0, 20'(pivot_rho[index])};
        end
      end
      if (select.right_x) begin
        if (side == 0) begin
          x = x | {upper_piece(right_entry[1]), upper_piece(right_entry[0])};
        end else begin
          x = x | {lower_piece(right_entry[1]), lower_piece(right_entry[0])};
        end
      end
      for (int index = 0; index < 8; index++) begin
        if (select.nu_x[index]) begin
          x = x | nu[index / 4][index % 4];
        end
      end
    end

    assign operand_x[side]        = x;
    assign operand_y[side]        = y;
    assign operand_part[side]     = select.part;
    assign operand_subtract[side] = select.subtract;
  end

  assign issue = (state == FACTOR) || (state == UPDATE) || (state == NU) || (back_lower && head_entry.part);

  // sequence
  always_comb begin
    state_next       = state;
    after_drain_next = after_drain;
    position_next    = position;
    step_next        = step;
    failed_next      = failed;
    done_next        = 1'b0;
    case (state)
      IDLE: begin
        failed_next   = 1'b0;
        position_next = '0;
        step_next     = '0;
        if (start) begin
          state_next = SCAN;
        end
      end
      SCAN, LOAD, UPDATE: begin
        position_next = (position == 5'd23) ? 5'd0 : position + 5'd1;
        if (position == 5'd23) begin
          case (state)
            SCAN: state_next = SCALE;
            LOAD: state_next = PIVOT;
            default: begin
              state_next       = DRAIN;
              after_drain_next = PIVOT;
            end
          endcase
        end
      end
      BACK: begin
        // the back-substitution of each row ends after the last lower entry of its column
        position_next = (position == 5'd23) ? 5'd0 : position + 5'd1;
        if (back_lower && head_entry.part && (head_entry.row == 2'd3)) begin
          state_next       = DRAIN;
          after_drain_next = NU;
        end
      end
      SCALE: begin
        if (!included_enough || (largest <= 40'sd0)) begin
          failed_next = 1'b1;
          state_next  = FINISH;
        end else begin
          state_next = LOAD;
        end
      end
      PIVOT: begin
        if (pivot_failed) begin
          failed_next = 1'b1;
          state_next  = FINISH;
        end else if (pivot_ready) begin
          state_next = (step == 2'd3) ? NU : FACTOR;
        end
      end
      FACTOR: begin
        position_next = position + 5'd1;
        if (2'(position) == 2'(2'd2 - step)) begin
          position_next    = '0;
          state_next       = DRAIN;
          after_drain_next = UPDATE;
        end
      end
      NU: begin
        state_next       = DRAIN;
        after_drain_next = (step == 2'd0) ? FINISH : BACK;
      end
      DRAIN: begin
        if (in_flight == '0) begin
          state_next = after_drain;
          if (after_drain == PIVOT) begin
            step_next = step + 2'd1;
          end
          if (after_drain == BACK) begin
            step_next = step - 2'd1;
          end
        end
      end
      default: begin
        done_next  = 1'b1;
        state_next = IDLE;
      end
    endcase
    if (!rst_n) begin
      state_next       = IDLE;
      after_drain_next = IDLE;
      position_next    = '0;
      step_next        = '0;
      failed_next      = 1'b0;
      done_next        = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    state       <= state_next;
    after_drain <= after_drain_next;
    position    <= position_next;
    step        <= step_next;
    failed      <= failed_next;
    done        <= done_next;
  end

  always_ff @(posedge clk) begin
    if (state == FINISH) begin
      fallback[group_select] <= failed;
    end
  end

  assign reciprocal_start = check && !pivot_fails;
  assign reciprocal_value = 34'(pivot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 3'(issue) - 3'(result_valid);
    end
  end

  // ring writes: unchanged in the scan and the back-substitution, scaled in
  // the load, and updated by the elimination
  logic signed [39:0]   scaled;
  logic signed [45:0]   updated;
  logic signed [39:0]   loaded;

  assign scaled  = head >>> scale;
  assign updated = 46'(head) - 46'(first_value) - 46'(second_value);

  always_comb begin
    case (head_entry.kind)
      ENTRY_DIAGONAL: loaded = 40'(floor_diagonal(scaled));
      ENTRY_RIGHT:    loaded = 40'(saturate22(scaled));
      default:        loaded = 40'($signed(scaled[23:0]));
    endcase
  end

  assign rotate = (state == SCAN) || (state == LOAD) || (state == BACK) || update_result;

  always_comb begin
    write_value = head;
    if (state == LOAD) begin
      write_value = loaded;
    end else if (update_result) begin
      write_value = (result_entry.kind == ENTRY_RIGHT) ? 40'(saturate32(updated)) : 40'(saturate24(updated));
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

  // Causes of a fallback, found apart from the sequence: too few antennas, a largest
  // diagonal of zero or below, or a pivot below its limit recomputed here.
  logic               fallback_cause;
  logic signed [39:0] pivot_limit;

  assign pivot_limit = $signed({3'd0, energy[pivot_column]}) >>> (6'(scale) + 6'd5);

  always @(posedge clk) begin
    if (start) begin
      fallback_cause <= !included_enough;
    end else if ((state == SCALE) && (largest <= 40'sd0)) begin
      fallback_cause <= 1'b1;
    end else if (check && ((pivot <= 24'sd0) || (40'(pivot) < pivot_limit))) begin
      fallback_cause <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(done && fallback[group_select] && !fallback_cause))
    else $error("group fell back without a cause");

endmodule
