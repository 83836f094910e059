module iqc_solver_hermitian (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      start,
  input  logic                      group_select,
  input  logic                      included_enough,
  input  logic [3:0][39:0]          diagonal,
  input  logic [3:0][39:0]          energy,
  output logic                      rotate,
  input  logic signed [39:0]        head_low,
  input  logic signed [39:0]        head_high,
  output logic                      issue,
  output logic [3:0][23:0]          operand_a,
  output logic [3:0][24:0]          operand_b,
  output logic [1:0]                low_mode,
  output logic [1:0]                high_mode,
  output logic [5:0]                low_shift,
  output logic [5:0]                high_shift,
  output logic [8:0]                tag,
  input  logic                      result_valid,
  input  logic signed [51:0]        low_value,
  input  logic signed [51:0]        high_value,
  input  logic [8:0]                result_tag,
  output logic                      reciprocal_start,
  output logic [33:0]               reciprocal_value,
  input  logic                      reciprocal_done,
  input  logic [17:0]               reciprocal_rho,
  input  logic [5:0]                reciprocal_length,
  output logic                      done,
  output logic [1:0]                fallback,
  output logic [1:0][3:0][1:0][19:0] nu
);

  localparam logic [1:0] MODE_ADD      = 2'd0;
  localparam logic [1:0] MODE_SUBTRACT = 2'd1;
  localparam logic [1:0] MODE_FIRST    = 2'd2;

  localparam logic [2:0] OP_FACTOR   = 3'd0;
  localparam logic [2:0] OP_DIAGONAL = 3'd1;
  localparam logic [2:0] OP_LOWER    = 3'd2;
  localparam logic [2:0] OP_RIGHT    = 3'd3;
  localparam logic [2:0] OP_TERM     = 3'd4;
  localparam logic [2:0] OP_NU       = 3'd5;

  typedef enum logic [3:0] {
    IDLE,
    PAIRS,
    LARGEST,
    SCALE,
    LOAD,
    LIMIT,
    CHECK,
    PIVOT,
    FACTOR,
    UPDATE,
    TERM,
    NU,
    DRAIN,
    FINISH
  } state_t;

  state_t state;
  state_t after_drain;

  // working system, lower triangle: (1,0) (2,0) (3,0) (2,1) (3,1) (3,2)
  logic signed [23:0] diagonal_entry [4];
  logic signed [23:0] lower_real [6];
  logic signed [23:0] lower_imag [6];
  logic signed [31:0] right_real [4];
  logic signed [31:0] right_imag [4];
  logic signed [51:0] piece_low;
  logic signed [51:0] piece_high;
  logic signed [23:0] factor_real [4];
  logic signed [23:0] factor_imag [4];
  logic [17:0]        pivot_rho [4];
  logic [5:0]         pivot_length [4];

  function automatic logic [2:0] lower_index(input logic [1:0] row, input logic [1:0] column);
    logic [2:0] index;
    index = 3'd0;
    case ({row, column})
      4'b01_00: index = 3'd0;
      4'b10_00: index = 3'd1;
      4'b11_00: index = 3'd2;
      4'b10_01: index = 3'd3;
      4'b11_01: index = 3'd4;
      default:  index = 3'd5;
    endcase
    return index;
  endfunction

  function automatic logic signed [23:0] saturate24(input logic signed [52:0] value);
    if (value > 53'sd8388607) begin
      return 24'sd8388607;
    end else if (value < -53'sd8388608) begin
      return -24'sd8388608;
    end
    return value[23:0];
  endfunction

  function automatic logic signed [31:0] saturate32(input logic signed [52:0] value);
    if (value > 53'sd2147483647) begin
      return 32'sd2147483647;
    end else if (value < -53'sd2147483648) begin
      return -32'sd2147483648;
    end
    return value[31:0];
  endfunction

  function automatic logic signed [19:0] saturate20(input logic signed [51:0] value);
    if (value > 52'sd524287) begin
      return 20'sd524287;
    end else if (value < -52'sd524288) begin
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
  function automatic logic signed [20:0] clamp21(input logic signed [31:0] value);
    if (value > 32'sd1048575) begin
      return 21'sd1048575;
    end else if (value < -32'sd1048576) begin
      return -21'sd1048576;
    end
    return value[20:0];
  endfunction

  // scale of the system: the largest diagonal keeps 18 bits
  logic signed [39:0] pair_largest [2];
  logic signed [39:0] largest;
  logic [4:0]         scale;
  logic [5:0]         largest_length;

  always_comb begin
    largest_length = '0;
    for (int position = 0; position < 40; position++) begin
      if (largest[position]) begin
        largest_length = 6'(position + 1);
      end
    end
  end

  // step counters
  logic [1:0]  step;
  logic [3:0]  position;
  logic [2:0]  in_flight;
  logic        issue_last;

  // loaded entry
  logic signed [39:0] scaled_low;
  logic signed [39:0] scaled_high;

  assign scaled_low  = head_low >>> scale;
  assign scaled_high = head_high >>> scale;

  // pivot limit of the stream, from its release 1.0 energy
  logic signed [39:0] limit;
  logic               pivot_fails;

  assign pivot_fails = (diagonal_entry[step] <= 24'sd0) || (40'(diagonal_entry[step]) < limit);

  // operation of this cycle
  typedef struct packed {
    logic [2:0] kind;
    logic [1:0] row;
    logic [1:0] column;
    logic       second;
    logic       high_piece;
  } operation_t;

  operation_t operation;

  always_comb begin
    operation = '0;
    case (state)
      FACTOR: begin
        operation.kind = OP_FACTOR;
        operation.row  = 2'(step + 2'(position) + 2'd1);
      end
      UPDATE: begin
        case ({step, position})
          {2'd0, 4'd0}: operation = '{OP_DIAGONAL, 2'd1, 2'd1, 1'b1, 1'b0};
          {2'd0, 4'd1}: operation = '{OP_DIAGONAL, 2'd3, 2'd3, 1'b0, 1'b0};
          {2'd0, 4'd2}: operation = '{OP_LOWER, 2'd2, 2'd1, 1'b0, 1'b0};
          {2'd0, 4'd3}: operation = '{OP_LOWER, 2'd3, 2'd1, 1'b0, 1'b0};
          {2'd0, 4'd4}: operation = '{OP_LOWER, 2'd3, 2'd2, 1'b0, 1'b0};
          {2'd0, 4'd5}: operation = '{OP_RIGHT, 2'd1, 2'd0, 1'b0, 1'b1};
          {2'd0, 4'd6}: operation = '{OP_RIGHT, 2'd1, 2'd0, 1'b0, 1'b0};
          {2'd0, 4'd7}: operation = '{OP_RIGHT, 2'd2, 2'd0, 1'b0, 1'b1};
          {2'd0, 4'd8}: operation = '{OP_RIGHT, 2'd2, 2'd0, 1'b0, 1'b0};
          {2'd0, 4'd9}: operation = '{OP_RIGHT, 2'd3, 2'd0, 1'b0, 1'b1};
          {2'd0, 4'd10}: operation = '{OP_RIGHT, 2'd3, 2'd0, 1'b0, 1'b0};
          {2'd1, 4'd0}: operation = '{OP_DIAGONAL, 2'd2, 2'd2, 1'b1, 1'b0};
          {2'd1, 4'd1}: operation = '{OP_LOWER, 2'd3, 2'd2, 1'b0, 1'b0};
          {2'd1, 4'd2}: operation = '{OP_RIGHT, 2'd2, 2'd0, 1'b0, 1'b1};
          {2'd1, 4'd3}: operation = '{OP_RIGHT, 2'd2, 2'd0, 1'b0, 1'b0};
          {2'd1, 4'd4}: operation = '{OP_RIGHT, 2'd3, 2'd0, 1'b0, 1'b1};
          {2'd1, 4'd5}: operation = '{OP_RIGHT, 2'd3, 2'd0, 1'b0, 1'b0};
          {2'd2, 4'd0}: operation = '{OP_DIAGONAL, 2'd3, 2'd3, 1'b0, 1'b0};
          {2'd2, 4'd1}: operation = '{OP_RIGHT, 2'd3, 2'd0, 1'b0, 1'b1};
          default: operation = '{OP_RIGHT, 2'd3, 2'd0, 1'b0, 1'b0};
        endcase
      end
      TERM: begin
        operation.kind   = OP_TERM;
        operation.row    = 2'(step + 2'(position) + 2'd1);
        operation.column = step;
      end
      default: begin
        operation.kind = OP_NU;
        operation.row  = step;
      end
    endcase
  end

  always_comb begin
    case ({state == UPDATE, step})
      {1'b1, 2'd0}: issue_last = (position == 4'd10);
      {1'b1, 2'd1}: issue_last = (position == 4'd5);
      {1'b1, 2'd2}: issue_last = (position == 4'd2);
      default:      issue_last = (2'(position) == 2'(2'd2 - step));
    endcase
  end

  // operands
  logic [2:0]         column_entry;
  logic [2:0]         second_entry;
  logic [2:0]         source_entry;
  logic signed [31:0] source_real;
  logic signed [31:0] source_imag;
  logic signed [23:0] piece_real;
  logic signed [23:0] piece_imag;
  logic [1:0]         second_row;

  assign second_row   = operation.row + 2'd1;
  assign column_entry = lower_index(operation.row, step);
  assign second_entry = lower_index(second_row, step);
  assign source_entry = lower_index(operation.column, step);
  assign source_real  = right_real[step];
  assign source_imag  = right_imag[step];
  assign piece_real   = operation.high_piece ? 24'($signed(source_real[31:16])) : {8'd0, source_real[15:0]};
  assign piece_imag   = operation.high_piece ? 24'($signed(source_imag[31:16])) : {8'd0, source_imag[15:0]};

  logic signed [20:0] total_real;
  logic signed [20:0] total_imag;

  assign total_real = clamp21(right_real[step]);
  assign total_imag = clamp21(right_imag[step]);

  always_comb begin
    operand_a  = '0;
    operand_b  = '0;
    low_mode   = MODE_ADD;
    high_mode  = MODE_SUBTRACT;
    low_shift  = 6'd18;
    high_shift = 6'd18;
    case (operation.kind)
      OP_FACTOR: begin
        operand_a  = {24'd0, lower_imag[column_entry], 24'd0, lower_real[column_entry]};
        operand_b  = {25'd0, 25'(pivot_rho[step]), 25'd0, 25'(pivot_rho[step])};
        low_mode   = MODE_FIRST;
        high_mode  = MODE_FIRST;
        low_shift  = 6'd2 + pivot_length[step];
        high_shift = 6'd2 + pivot_length[step];
      end
      OP_DIAGONAL: begin
        operand_a = {lower_imag[second_entry], lower_real[second_entry], lower_imag[column_entry], lower_real[column_entry]};
        operand_b = {25'(factor_imag[second_row]), 25'(factor_real[second_row]),
                     25'(factor_imag[operation.row]), 25'(factor_real[operation.row])};
        high_mode = MODE_ADD;
      end
      OP_LOWER: begin
        operand_a = {lower_imag[source_entry], lower_real[source_entry], lower_imag[source_entry], lower_real[source_entry]};
        operand_b = {25'(factor_real[operation.row]), 25'(factor_imag[operation.row]),
                     25'(factor_imag[operation.row]), 25'(factor_real[operation.row])};
      end
      OP_RIGHT: begin
        operand_a = {piece_real, piece_imag, piece_imag, piece_real};
        operand_b = {25'(factor_imag[operation.row]), 25'(factor_real[operation.row]),
                     25'(factor_imag[operation.row]), 25'(factor_real[operation.row])};
        low_mode  = MODE_SUBTRACT;
        high_mode = MODE_ADD;
        if (operation.high_piece) begin
          low_shift  = 6'd2;
          high_shift = 6'd2;
        end
      end
      OP_TERM: begin
        operand_a  = {lower_imag[column_entry], lower_real[column_entry], lower_imag[column_entry], lower_real[column_entry]};
        operand_b  = {25'($signed(nu[group_select][operation.row][0])), 25'($signed(nu[group_select][operation.row][1])),
                      25'($signed(nu[group_select][operation.row][1])), 25'($signed(nu[group_select][operation.row][0]))};
        low_shift  = 6'd20;
        high_shift = 6'd20;
      end
      default: begin
        operand_a  = {24'd0, 24'(pivot_rho[step]), 24'd0, 24'(pivot_rho[step])};
        operand_b  = {25'd0, 25'(total_imag), 25'd0, 25'(total_real)};
        low_mode   = MODE_FIRST;
        high_mode  = MODE_FIRST;
        low_shift  = pivot_length[step];
        high_shift = pivot_length[step];
      end
    endcase
  end

  assign issue = (state == FACTOR) || (state == UPDATE) || (state == TERM) || (state == NU);
  assign tag   = {operation.kind, operation.row, operation.column, operation.second, operation.high_piece};

  // sequence
  logic failed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      after_drain <= IDLE;
      done        <= 1'b0;
      failed      <= 1'b0;
      position    <= '0;
      step        <= '0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          failed <= 1'b0;
          if (start) begin
            state <= PAIRS;
          end
        end
        PAIRS: begin
          state <= LARGEST;
        end
        LARGEST: begin
          state <= SCALE;
        end
        SCALE: begin
          position <= '0;
          step     <= '0;
          if (!included_enough || (largest <= 40'sd0)) begin
            failed <= 1'b1;
            state  <= FINISH;
          end else begin
            state <= LOAD;
          end
        end
        LOAD: begin
          position <= position + 4'd1;
          if (position == 4'd11) begin
            state <= LIMIT;
          end
        end
        LIMIT: begin
          state <= CHECK;
        end
        CHECK: begin
          if (pivot_fails) begin
            failed <= 1'b1;
            state  <= FINISH;
          end else begin
            state <= PIVOT;
          end
        end
        PIVOT: begin
          position <= '0;
          if (reciprocal_done) begin
            state <= (step == 2'd3) ? NU : FACTOR;
          end
        end
        FACTOR, UPDATE, TERM: begin
          position <= position + 4'd1;
          if (issue_last) begin
            position    <= '0;
            state       <= DRAIN;
            after_drain <= (state == FACTOR) ? UPDATE : (state == UPDATE) ? LIMIT : NU;
          end
        end
        NU: begin
          state       <= DRAIN;
          after_drain <= (step == 2'd0) ? FINISH : TERM;
        end
        DRAIN: begin
          if (in_flight == '0) begin
            state <= after_drain;
            if (after_drain == LIMIT) begin
              step <= step + 2'd1;
            end
            if (after_drain == TERM) begin
              step <= step - 2'd1;
            end
          end
        end
        default: begin
          done  <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == FINISH) begin
      fallback[group_select] <= failed;
    end
  end

  assign rotate           = (state == LOAD);
  assign reciprocal_start = (state == CHECK) && !pivot_fails;
  assign reciprocal_value = 34'(diagonal_entry[step]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 3'(issue) - 3'(result_valid);
    end
  end

  logic [1:0] result_row;

  assign result_row = (result_tag[8:6] == OP_TERM) ? result_tag[3:2] : result_tag[5:4];

  always_ff @(posedge clk) begin
    if (state == PAIRS) begin
      pair_largest[0] <= ($signed(diagonal[0]) > $signed(diagonal[1])) ? diagonal[0] : diagonal[1];
      pair_largest[1] <= ($signed(diagonal[2]) > $signed(diagonal[3])) ? diagonal[2] : diagonal[3];
    end
    if (state == LARGEST) begin
      largest <= (pair_largest[0] > pair_largest[1]) ? pair_largest[0] : pair_largest[1];
    end
    if (state == SCALE) begin
      scale <= (largest_length > 6'd18) ? 5'(largest_length - 6'd18) : 5'd0;
    end
    if (state == LIMIT) begin
      limit <= $signed(energy[step]) >>> (6'(scale) + 6'd5);
    end
    if ((state == PIVOT) && reciprocal_done) begin
      pivot_rho[step]    <= reciprocal_rho;
      pivot_length[step] <= reciprocal_length;
    end
  end

  // loading: diagonals 0-1, right 0, right 1, diagonals 2-3, right 2, right 3, then the lower entries
  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      case (position)
        4'd0: begin
          diagonal_entry[0] <= floor_diagonal(scaled_low);
          diagonal_entry[1] <= floor_diagonal(scaled_high);
        end
        4'd3: begin
          diagonal_entry[2] <= floor_diagonal(scaled_low);
          diagonal_entry[3] <= floor_diagonal(scaled_high);
        end
        4'd1, 4'd2, 4'd4, 4'd5: begin
          right_real[position[2] ? position[1:0] - 2'd2 : position[1:0] - 2'd1] <= 32'(saturate22(scaled_low));
          right_imag[position[2] ? position[1:0] - 2'd2 : position[1:0] - 2'd1] <= 32'(saturate22(scaled_high));
        end
        default: begin
          lower_real[3'(position - 4'd6)] <= scaled_low[23:0];
          lower_imag[3'(position - 4'd6)] <= scaled_high[23:0];
        end
      endcase
    end

    if (result_valid) begin
      case (result_tag[8:6])
        OP_FACTOR: begin
          factor_real[result_tag[5:4]] <= saturate24(53'(low_value));
          factor_imag[result_tag[5:4]] <= saturate24(53'(high_value));
        end
        OP_DIAGONAL: begin
          diagonal_entry[result_tag[5:4]] <= saturate24(53'(diagonal_entry[result_tag[5:4]]) - 53'(low_value));
          if (result_tag[1]) begin
            diagonal_entry[2'(result_tag[5:4] + 2'd1)] <= saturate24(53'(diagonal_entry[2'(result_tag[5:4] + 2'd1)]) - 53'(high_value));
          end
        end
        OP_LOWER: begin
          lower_real[lower_index(result_tag[5:4], result_tag[3:2])] <= saturate24(53'(lower_real[lower_index(result_tag[5:4], result_tag[3:2])]) - 53'(low_value));
          lower_imag[lower_index(result_tag[5:4], result_tag[3:2])] <= saturate24(53'(lower_imag[lower_index(result_tag[5:4], result_tag[3:2])]) - 53'(high_value));
        end
        OP_RIGHT: begin
          // the high piece's product waits for the low piece's, so the update saturates once
          if (result_tag[0]) begin
            piece_low  <= low_value;
            piece_high <= high_value;
          end else begin
            right_real[result_row] <= saturate32(53'(right_real[result_row]) - 53'(piece_low) - 53'(low_value));
            right_imag[result_row] <= saturate32(53'(right_imag[result_row]) - 53'(piece_high) - 53'(high_value));
          end
        end
        OP_TERM: begin
          right_real[result_row] <= saturate32(53'(right_real[result_row]) - 53'(low_value));
          right_imag[result_row] <= saturate32(53'(right_imag[result_row]) - 53'(high_value));
        end
        default: begin
          nu[group_select][result_tag[5:4]][0] <= saturate20(low_value);
          nu[group_select][result_tag[5:4]][1] <= saturate20(high_value);
        end
      endcase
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

  // Causes of a fallback, found apart from the sequence. A first diagonal of zero or
  // below counts as a failed pivot, since the solve then stops before loading.
  logic               fallback_cause;
  logic signed [39:0] pivot_limit;

  assign pivot_limit = $signed(energy[step]) >>> (6'(scale) + 6'd5);

  always @(posedge clk) begin
    if (start) begin
      fallback_cause <= !included_enough || ($signed(diagonal[0]) <= 40'sd0);
    end else if ((state == CHECK) && ((diagonal_entry[step] <= 24'sd0) || (40'(diagonal_entry[step]) < pivot_limit))) begin
      fallback_cause <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(done && fallback[group_select] && !fallback_cause))
    else $error("group fell back without a cause");

endmodule
