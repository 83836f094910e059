module iqc_solver_hermitian (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       start,
  input  logic                       group_select,
  input  logic                       included_enough,
  input  logic [3:0][36:0]           energy,
  input  logic signed [39:0]         head,
  output logic                       rotate,
  output logic signed [39:0]         write_value,
  output logic                       issue,
  output logic signed [1:0][19:0]    first_x,
  output logic signed [1:0][19:0]    second_x,
  output logic signed [1:0][23:0]    shared_y,
  output logic                       first_part,
  output logic                       second_part,
  output logic                       conjugate,
  output logic [5:0]                 first_shift,
  output logic [5:0]                 second_shift,
  output logic [6:0]                 tag,
  input  logic                       result_valid,
  input  logic signed [46:0]         first_value,
  input  logic signed [46:0]         second_value,
  input  logic [6:0]                 result_tag,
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
    LIMIT,
    CHECK,
    PIVOT,
    FACTOR,
    UPDATE,
    BACK,
    TERM,
    NU,
    DRAIN,
    FINISH
  } state_t;

  state_t state;
  state_t after_drain;

  // ring order: d0 v0 d1 v1 d2 v2 d3 v3, then (1,0) (2,0) (3,0) (2,1) (3,1) (3,2), re before im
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
        4'd6:    {entry.row, entry.column} = {2'd1, 2'd0};
        4'd7:    {entry.row, entry.column} = {2'd2, 2'd0};
        4'd8:    {entry.row, entry.column} = {2'd3, 2'd0};
        4'd9:    {entry.row, entry.column} = {2'd2, 2'd1};
        4'd10:   {entry.row, entry.column} = {2'd3, 2'd1};
        default: {entry.row, entry.column} = {2'd3, 2'd2};
      endcase
    end
    return entry;
  endfunction

  function automatic logic [2:0] lower_index(input logic [1:0] row, input logic [1:0] column);
    logic [2:0] index;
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

  function automatic logic signed [23:0] saturate24(input logic signed [47:0] value);
    if (value > 48'sd8388607) begin
      return 24'sd8388607;
    end else if (value < -48'sd8388608) begin
      return -24'sd8388608;
    end
    return value[23:0];
  endfunction

  function automatic logic signed [31:0] saturate32(input logic signed [47:0] value);
    if (value > 48'sd2147483647) begin
      return 32'sd2147483647;
    end else if (value < -48'sd2147483648) begin
      return -32'sd2147483648;
    end
    return value[31:0];
  endfunction

  function automatic logic signed [19:0] saturate20(input logic signed [46:0] value);
    if (value > 47'sd524287) begin
      return 20'sd524287;
    end else if (value < -47'sd524288) begin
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

  // working system: column entries, right sides, factors and pivots
  logic signed [23:0] lower_real [6];
  logic signed [23:0] lower_imag [6];
  logic signed [31:0] right_real [4];
  logic signed [31:0] right_imag [4];
  logic signed [23:0] factor_real [4];
  logic signed [23:0] factor_imag [4];
  logic signed [23:0] pivot;
  logic [17:0]        pivot_rho [4];
  logic [5:0]         pivot_length [4];
  logic signed [31:0] total_real;
  logic signed [31:0] total_imag;

  logic [1:0]         step;
  logic [4:0]         position;
  logic [2:0]         in_flight;
  logic               failed;

  // scale of the system: the largest diagonal keeps 18 bits
  logic signed [39:0] largest;
  logic [4:0]         scale;
  logic [5:0]         largest_length;

  always_comb begin
    largest_length = '0;
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      if (largest[bit_index]) begin
        largest_length = 6'(bit_index + 1);
      end
    end
  end

  // pivot limit of the stream, from the energy of its included antennas
  logic signed [39:0] limit;
  logic               pivot_fails;

  assign pivot_fails = (pivot <= 24'sd0) || (40'(pivot) < limit);

  // entry at the ring head, and the operation issued this cycle
  entry_t head_entry;
  entry_t issue_entry;
  entry_t result_entry;

  assign head_entry   = ring_entry(position);
  assign issue_entry  = ring_entry(position);
  assign result_entry = ring_entry(result_tag[4:0]);

  logic [1:0] issue_row;

  assign issue_row = 2'(step + 2'(position) + 2'd1);

  // operands
  logic [2:0]         column_index;
  logic signed [1:0][23:0] column_value;
  logic signed [1:0][23:0] factor_value;
  logic signed [1:0][31:0] right_value;
  logic               update_active;

  always_comb begin
    column_index = lower_index(issue_row, step);
    if (state == UPDATE) begin
      column_index = lower_index((issue_entry.kind == ENTRY_LOWER) ? issue_entry.column : issue_entry.row, step);
    end
  end

  assign column_value = {lower_imag[column_index], lower_real[column_index]};
  assign factor_value = {factor_imag[issue_entry.row], factor_real[issue_entry.row]};
  assign right_value  = {right_imag[step], right_real[step]};

  always_comb begin
    case (issue_entry.kind)
      ENTRY_LOWER: update_active = (issue_entry.column > step);
      default:     update_active = (issue_entry.row > step);
    endcase
  end

  always_comb begin
    first_x      = '0;
    second_x     = '0;
    shared_y     = column_value;
    first_part   = 1'b0;
    second_part  = 1'b1;
    conjugate    = 1'b1;
    first_shift  = 6'd2 + pivot_length[step];
    second_shift = 6'd2 + pivot_length[step];
    tag          = {OP_FACTOR, 3'd0, issue_row};
    case (state)
      FACTOR: begin
        first_x   = {20'd0, 20'(pivot_rho[step])};
        second_x  = {20'd0, 20'(pivot_rho[step])};
        conjugate = 1'b0;
      end
      UPDATE: begin
        first_part   = issue_entry.part;
        second_part  = issue_entry.part;
        first_shift  = 6'd2;
        second_shift = 6'd18;
        tag          = {OP_UPDATE, position};
        if (issue_entry.kind == ENTRY_RIGHT) begin
          shared_y  = factor_value;
          conjugate = 1'b0;
          if (update_active) begin
            first_x  = {upper_piece(right_value[1]), upper_piece(right_value[0])};
            second_x = {lower_piece(right_value[1]), lower_piece(right_value[0])};
          end
        end else if (update_active) begin
          first_x  = {upper_piece(32'($signed(factor_value[1]))), upper_piece(32'($signed(factor_value[0])))};
          second_x = {lower_piece(32'(factor_value[1])), lower_piece(32'(factor_value[0]))};
        end
      end
      TERM: begin
        first_x      = nu[group_select][issue_row];
        second_x     = nu[group_select][issue_row];
        shared_y     = {lower_imag[lower_index(issue_row, step)], lower_real[lower_index(issue_row, step)]};
        first_shift  = 6'd20;
        second_shift = 6'd20;
        tag          = {OP_TERM, 3'd0, issue_row};
      end
      default: begin
        first_x      = {20'd0, 20'(pivot_rho[step])};
        second_x     = {20'd0, 20'(pivot_rho[step])};
        shared_y     = {clamp21(total_imag), clamp21(total_real)};
        conjugate    = 1'b0;
        first_shift  = pivot_length[step];
        second_shift = pivot_length[step];
        tag          = {OP_NU, 5'd0};
      end
    endcase
  end

  logic issue_last;

  assign issue      = (state == FACTOR) || (state == UPDATE) || (state == TERM) || (state == NU);
  assign issue_last = (state == UPDATE) ? (position == 5'd23) : (2'(position) == 2'(2'd2 - step));

  // sequence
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
          failed   <= 1'b0;
          position <= '0;
          step     <= '0;
          if (start) begin
            state <= SCAN;
          end
        end
        SCAN, LOAD: begin
          position <= (position == 5'd23) ? 5'd0 : position + 5'd1;
          if (position == 5'd23) begin
            state <= (state == SCAN) ? SCALE : LIMIT;
          end
        end
        SCALE: begin
          if (!included_enough || (largest <= 40'sd0)) begin
            failed <= 1'b1;
            state  <= FINISH;
          end else begin
            state <= LOAD;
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
            state <= (step == 2'd3) ? BACK : FACTOR;
          end
        end
        FACTOR, UPDATE, TERM: begin
          position <= position + 5'd1;
          if (issue_last) begin
            position    <= '0;
            state       <= DRAIN;
            after_drain <= (state == FACTOR) ? UPDATE : (state == UPDATE) ? LIMIT : NU;
          end
        end
        BACK: begin
          position <= '0;
          state    <= (step == 2'd3) ? NU : TERM;
        end
        NU: begin
          state       <= DRAIN;
          after_drain <= (step == 2'd0) ? FINISH : BACK;
        end
        DRAIN: begin
          if (in_flight == '0) begin
            state <= after_drain;
            if (after_drain == LIMIT) begin
              step <= step + 2'd1;
            end
            if (after_drain == BACK) begin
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

  assign reciprocal_start = (state == CHECK) && !pivot_fails;
  assign reciprocal_value = 34'(pivot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 3'(issue) - 3'(result_valid);
    end
  end

  // ring writes: unchanged in the scan, scaled in the load, updated by the elimination
  logic                 update_result;
  logic signed [39:0]   scaled;
  logic signed [47:0]   updated;
  logic signed [39:0]   loaded;

  assign update_result = result_valid && (result_tag[6:5] == OP_UPDATE);
  assign scaled        = head >>> scale;
  assign updated       = 48'(head) - 48'(first_value) - 48'(second_value);

  always_comb begin
    case (head_entry.kind)
      ENTRY_DIAGONAL: loaded = 40'(floor_diagonal(scaled));
      ENTRY_RIGHT:    loaded = 40'(saturate22(scaled));
      default:        loaded = 40'($signed(scaled[23:0]));
    endcase
  end

  entry_t write_entry;

  assign write_entry = (state == LOAD) ? head_entry : result_entry;
  assign rotate      = (state == SCAN) || (state == LOAD) || update_result;

  always_comb begin
    write_value = head;
    if (state == LOAD) begin
      write_value = loaded;
    end else if (update_result) begin
      write_value = (result_entry.kind == ENTRY_RIGHT) ? 40'(saturate32(updated)) : 40'(saturate24(updated));
    end
  end

  // Entries of the next pivot's column are kept as they leave the ring, as
  // are the right side and the pivot; the back-substitution reads them there.
  logic [1:0] capture_column;

  assign capture_column = (state == LOAD) ? 2'd0 : 2'(step + 2'd1);

  always_ff @(posedge clk) begin
    if ((state == SCAN) && (head_entry.kind == ENTRY_DIAGONAL)) begin
      if ((position == 5'd0) || (head > largest)) begin
        largest <= head;
      end
    end
    if (state == SCALE) begin
      scale <= (largest_length > 6'd18) ? 5'(largest_length - 6'd18) : 5'd0;
    end
    if (state == LIMIT) begin
      limit <= $signed({3'd0, energy[step]}) >>> (6'(scale) + 6'd5);
    end
    if ((state == PIVOT) && reciprocal_done) begin
      pivot_rho[step]    <= reciprocal_rho;
      pivot_length[step] <= reciprocal_length;
    end

    if ((state == LOAD) || update_result) begin
      case (write_entry.kind)
        ENTRY_DIAGONAL: begin
          if (write_entry.row == capture_column) begin
            pivot <= write_value[23:0];
          end
        end
        ENTRY_RIGHT: begin
          if (write_entry.row == capture_column) begin
            if (write_entry.part) begin
              right_imag[write_entry.row] <= write_value[31:0];
            end else begin
              right_real[write_entry.row] <= write_value[31:0];
            end
          end
        end
        default: begin
          if (write_entry.column == capture_column) begin
            if (write_entry.part) begin
              lower_imag[lower_index(write_entry.row, write_entry.column)] <= write_value[23:0];
            end else begin
              lower_real[lower_index(write_entry.row, write_entry.column)] <= write_value[23:0];
            end
          end
        end
      endcase
    end

    if (result_valid) begin
      case (result_tag[6:5])
        OP_FACTOR: begin
          factor_real[result_tag[1:0]] <= saturate24(48'(first_value));
          factor_imag[result_tag[1:0]] <= saturate24(48'(second_value));
        end
        OP_TERM: begin
          total_real <= saturate32(48'(total_real) - 48'(first_value));
          total_imag <= saturate32(48'(total_imag) - 48'(second_value));
        end
        OP_NU: begin
          nu[group_select][step][0] <= saturate20(first_value);
          nu[group_select][step][1] <= saturate20(second_value);
        end
        default: begin
        end
      endcase
    end
    if (state == BACK) begin
      total_real <= right_real[step];
      total_imag <= right_imag[step];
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

  assign pivot_limit = $signed({3'd0, energy[step]}) >>> (6'(scale) + 6'd5);

  always @(posedge clk) begin
    if (start) begin
      fallback_cause <= !included_enough;
    end else if ((state == SCALE) && (largest <= 40'sd0)) begin
      fallback_cause <= 1'b1;
    end else if ((state == CHECK) && ((pivot <= 24'sd0) || (40'(pivot) < pivot_limit))) begin
      fallback_cause <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(done && fallback[group_select] && !fallback_cause))
    else $error("group fell back without a cause");

endmodule
