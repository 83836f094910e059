module iqc_solver #(
  parameter int SOLVER_MULTIPLIERS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         reg_request,
  input  logic         reg_write,
  input  logic [7:0]   reg_address,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_error,
  input  logic [3:0]   partition_done,
  input  logic [3:0]   partition_enabled,
  output logic         corr_read_request,
  output logic [1:0]   corr_read_partition,
  output logic [7:0]   corr_read_address,
  input  logic [255:0] corr_read_data,
  input  logic         corr_read_valid,
  output logic         coef_write_request,
  output logic [1:0]   coef_write_partition,
  output logic [7:0]   coef_write_address,
  output logic [63:0]  coef_write_data,
  output logic         frame_end,
  output logic         frame_start,
  output logic         tx_write,
  output logic [6:0]   tx_write_address,
  output logic [63:0]  tx_write_data,
  input  logic         tx_stream_busy
);

  if (SOLVER_MULTIPLIERS < 2 || SOLVER_MULTIPLIERS > 6) begin : g_multipliers_out_of_range
    $error("SOLVER_MULTIPLIERS is %0d, the legal range is 2 to 6", SOLVER_MULTIPLIERS);
  end

  // The reduction takes 32 cycles an antenna, so a stream step never drops
  // below 8 cycles, also at 5 and 6 multipliers.
  localparam int ARRAY_CYCLES   = (32 + SOLVER_MULTIPLIERS - 1) / SOLVER_MULTIPLIERS;
  localparam int STEP_CYCLES    = (ARRAY_CYCLES < 8) ? 8 : ARRAY_CYCLES;
  localparam int ANTENNA_CYCLES = 4 * STEP_CYCLES;

  // Crossbar words arrive six cycles after the request register, so the
  // pair for the next antenna is requested eight cycles before its first step.
  localparam int READ_LEAD       = 8;
  localparam int READ_POSITION   = ANTENNA_CYCLES - READ_LEAD;
  localparam int READ_A_STREAM   = READ_POSITION / STEP_CYCLES;
  localparam int READ_A_CYCLE    = READ_POSITION % STEP_CYCLES;
  localparam int READ_B_STREAM   = (READ_POSITION + 1) / STEP_CYCLES;
  localparam int READ_B_CYCLE    = (READ_POSITION + 1) % STEP_CYCLES;

  // Two dividers take the two divisions of each antenna step, so a push never waits long.
  localparam int DIVIDERS    = 2;
  localparam int QUEUE_DEPTH = 2;

  // The partitions' corr_done takes a few cycles to fall after corr_release,
  // so a new frame is not considered until this many cycles after frame end.
  localparam int SETTLE_CYCLES = 8;

  // top registers
  logic         solver_enable;
  logic [6:0]   matrix_address;
  logic [255:0] matrix_data;
  logic         matrix_write;
  logic         frame_running;

  iqc_top_registers u_registers (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .reg_request    (reg_request),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error),
    .solver_enable  (solver_enable),
    .matrix_address (matrix_address),
    .matrix_data    (matrix_data),
    .matrix_write   (matrix_write),
    .frame_running  (frame_running),
    .stream_running (tx_stream_busy),
    .frame_end      (frame_end)
  );

  // frame control
  typedef enum logic [2:0] {
    IDLE,
    RUN,
    PAUSE,
    DRAIN,
    SETTLE
  } state_t;

  state_t     state;
  logic       start_condition;
  logic       sequence_last;
  logic       sequence_pause;
  logic       pass_ready;
  logic       reduce_busy;
  logic       reciprocal_idle;
  logic [3:0] settle_count;

  assign start_condition = solver_enable
                        && (&(partition_done | ~partition_enabled))
                        && (|partition_enabled);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      frame_start  <= 1'b0;
      frame_end    <= 1'b0;
      settle_count <= '0;
    end else begin
      frame_start <= 1'b0;
      frame_end   <= 1'b0;
      case (state)
        IDLE: begin
          if (start_condition) begin
            state       <= RUN;
            frame_start <= 1'b1;
          end
        end
        RUN: begin
          if (sequence_last) begin
            state <= DRAIN;
          end else if (sequence_pause) begin
            state <= PAUSE;
          end
        end
        PAUSE: begin
          if (pass_ready) begin
            state <= RUN;
          end
        end
        DRAIN: begin
          if (!reduce_busy && reciprocal_idle && !tx_stream_busy) begin
            state        <= SETTLE;
            frame_end    <= 1'b1;
            settle_count <= 4'(SETTLE_CYCLES - 1);
          end
        end
        default: begin
          settle_count <= settle_count - 4'd1;
          if (settle_count == '0) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign frame_running = (state != IDLE);

  // datapath clock, also running in reset so that its synchronous resets act
  logic datapath_clk;

  iqc_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (frame_running || !rst_n),
    .test_enable (scan_en),
    .clk_gated   (datapath_clk)
  );

  // Step sequencer. Each group pair takes two passes over the antennas, with
  // the pair's solves between them. A lead-in antenna step without work
  // fetches the first crossbar and matrix words of a pass.
  logic       sequence_running;
  logic       lead_in;
  logic       sequence_pass;
  logic [3:0] sequence_pair;
  logic [4:0] sequence_antenna;
  logic [1:0] sequence_stream;
  logic [3:0] sequence_cycle;
  logic       step_end;
  logic       antenna_end;

  assign step_end      = (sequence_cycle == 4'(STEP_CYCLES - 1));
  assign antenna_end   = step_end && (sequence_stream == 2'd3);
  assign sequence_last  = sequence_running && !lead_in && antenna_end
                       && (sequence_antenna == 5'd31) && (sequence_pair == 4'd15) && sequence_pass;
  assign sequence_pause = sequence_running && !lead_in && antenna_end
                       && (sequence_antenna == 5'd31) && !sequence_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_running <= 1'b0;
      lead_in          <= 1'b0;
      sequence_pass    <= 1'b0;
      sequence_pair    <= '0;
      sequence_antenna <= '0;
      sequence_stream  <= '0;
      sequence_cycle   <= '0;
    end else if ((state == IDLE) || (state == PAUSE)) begin
      if ((state == IDLE) ? start_condition : pass_ready) begin
        sequence_running <= 1'b1;
        lead_in          <= 1'b1;
        sequence_antenna <= '0;
        sequence_stream  <= 2'(READ_A_STREAM);
        sequence_cycle   <= 4'(READ_A_CYCLE);
      end
      if (state == IDLE) begin
        sequence_pass <= 1'b0;
        sequence_pair <= '0;
      end
    end else if (sequence_running) begin
      if (sequence_last || sequence_pause) begin
        sequence_running <= 1'b0;
      end
      sequence_cycle <= step_end ? 4'd0 : sequence_cycle + 4'd1;
      if (step_end) begin
        sequence_stream <= sequence_stream + 2'd1;
      end
      if (antenna_end) begin
        lead_in <= 1'b0;
        if (!lead_in) begin
          sequence_antenna <= sequence_antenna + 5'd1;
          if (sequence_antenna == 5'd31) begin
            sequence_pass <= !sequence_pass;
            if (sequence_pass) begin
              sequence_pair <= sequence_pair + 4'd1;
            end
          end
        end
      end
    end
  end

  // next antenna step, for the crossbar reads
  logic [3:0] next_antenna_pair;
  logic [4:0] next_antenna;
  logic       next_antenna_exists;

  always_comb begin
    next_antenna_pair   = sequence_pair;
    next_antenna        = sequence_antenna + 5'd1;
    next_antenna_exists = 1'b1;
    if (lead_in) begin
      next_antenna = '0;
    end else if (sequence_antenna == 5'd31) begin
      next_antenna_pair   = sequence_pair + 4'd1;
      next_antenna_exists = sequence_pass && (sequence_pair != 4'd15);
    end
  end

  // next stream step, for the matrix reads
  logic [3:0] next_step_pair;
  logic [1:0] next_step_stream;
  logic       next_step_exists;

  always_comb begin
    next_step_stream = sequence_stream + 2'd1;
    next_step_pair   = sequence_pair;
    next_step_exists = 1'b1;
    if ((sequence_stream == 2'd3) && !lead_in) begin
      next_step_pair   = next_antenna_pair;
      next_step_exists = next_antenna_exists;
    end
  end

  // Crossbar requests: group g' first, then g. The g' word is kept here and
  // the g word stays on the crossbar's read data until the next antenna's
  // first word replaces it in the last cycle of the step, which needs g' only.
  logic read_a;
  logic read_b;

  assign read_a = sequence_running && next_antenna_exists
               && (sequence_stream == 2'(READ_A_STREAM)) && (sequence_cycle == 4'(READ_A_CYCLE));
  assign read_b = sequence_running && next_antenna_exists
               && (sequence_stream == 2'(READ_B_STREAM)) && (sequence_cycle == 4'(READ_B_CYCLE));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_read_request <= 1'b0;
    end else begin
      corr_read_request <= read_a || read_b;
    end
  end

  always_ff @(posedge clk) begin
    if (read_a || read_b) begin
      corr_read_partition <= next_antenna[4:3];
      corr_read_address   <= {next_antenna[2:0], read_a ? 5'd31 - {1'b0, next_antenna_pair} : {1'b0, next_antenna_pair}};
    end
  end

  logic         capture_second;
  logic [255:0] corr_high;
  logic         corr_high_clk;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      capture_second <= 1'b0;
    end else if (corr_read_valid) begin
      capture_second <= !capture_second;
    end
  end

  iqc_clock_gate u_corr_high_gate (
    .clk         (datapath_clk),
    .enable      (corr_read_valid && !capture_second),
    .test_enable (scan_en),
    .clk_gated   (corr_high_clk)
  );

  always_ff @(posedge corr_high_clk) begin
    corr_high <= corr_read_data;
  end

  // Matrix memories: streams 0-1 and 2-3, address {stream[0], group}.
  // Reads take the last two cycles of a step and a ring write any other cycle.
  // The node takes far longer than two cycles between accesses, so the data
  // registers are still those of the write when it is performed.
  logic         matrix_read_a;
  logic         matrix_read_b;
  logic         write_pending;
  logic         write_go;
  logic [6:0]   write_target;
  logic [6:0]   pending_address;
  logic [1:0]   matrix_ce;
  logic         matrix_we;
  logic [5:0]   matrix_sram_address;
  logic [255:0] matrix_rdata [2];
  logic         capture_matrix_a;
  logic         capture_matrix_b;
  logic         capture_matrix_source;
  logic         read_matrix_a;
  logic         read_matrix_b;
  logic         read_matrix_source;
  logic [255:0] matrix_low;
  logic [255:0] matrix_high;

  logic matrix_step;

  assign matrix_step   = sequence_running && next_step_exists && (!lead_in || (sequence_stream == 2'd3));
  assign matrix_read_a = matrix_step && (sequence_cycle == 4'(STEP_CYCLES - 3));
  assign matrix_read_b = matrix_step && (sequence_cycle == 4'(STEP_CYCLES - 2));
  assign write_go      = (matrix_write || write_pending) && !matrix_read_a && !matrix_read_b;
  assign write_target  = write_pending ? pending_address : matrix_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending    <= 1'b0;
      matrix_ce        <= '0;
      matrix_we        <= 1'b0;
      read_matrix_a    <= 1'b0;
      read_matrix_b    <= 1'b0;
      capture_matrix_a <= 1'b0;
      capture_matrix_b <= 1'b0;
    end else begin
      write_pending <= (matrix_write || write_pending) && !write_go;
      matrix_ce        <= '0;
      matrix_we        <= write_go;
      read_matrix_a    <= matrix_read_a;
      read_matrix_b    <= matrix_read_b;
      capture_matrix_a <= read_matrix_a;
      capture_matrix_b <= read_matrix_b;
      if (matrix_read_a || matrix_read_b) begin
        matrix_ce[next_step_stream[1]] <= 1'b1;
      end else if (write_go) begin
        matrix_ce[write_target[6]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (matrix_read_a) begin
      matrix_sram_address <= {next_step_stream[0], 1'b0, next_step_pair};
    end else if (matrix_read_b) begin
      matrix_sram_address <= {next_step_stream[0], 5'd31 - {1'b0, next_step_pair}};
    end else if (write_go) begin
      matrix_sram_address <= write_target[5:0];
    end
    if (matrix_write) begin
      pending_address <= matrix_address;
    end
    read_matrix_source    <= next_step_stream[1];
    capture_matrix_source <= read_matrix_source;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_matrix
    iqc_sram_64x256 u_matrix (
      .clk     (clk),
      .ce      (matrix_ce[bank]),
      .we      (matrix_we),
      .address (matrix_sram_address),
      .wdata   (matrix_data),
      .rdata   (matrix_rdata[bank])
    );
  end

  logic [255:0] matrix_word;
  logic         matrix_low_clk;
  logic         matrix_high_clk;

  assign matrix_word = matrix_rdata[capture_matrix_source];

  iqc_clock_gate u_matrix_low_gate (
    .clk         (datapath_clk),
    .enable      (capture_matrix_a),
    .test_enable (scan_en),
    .clk_gated   (matrix_low_clk)
  );

  iqc_clock_gate u_matrix_high_gate (
    .clk         (datapath_clk),
    .enable      (capture_matrix_b),
    .test_enable (scan_en),
    .clk_gated   (matrix_high_clk)
  );

  always_ff @(posedge matrix_low_clk) begin
    matrix_low <= matrix_word;
  end

  always_ff @(posedge matrix_high_clk) begin
    matrix_high <= matrix_word;
  end

  // multiplier array and combining stage
  logic [7:0][15:0] theta_set;
  logic             theta_ready;

  iqc_solver_array #(
    .MULTIPLIERS (SOLVER_MULTIPLIERS)
  ) u_array (
    .clk           (datapath_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .select_valid  (sequence_running && !lead_in),
    .select_cycle  (sequence_cycle),
    .select_stream (sequence_stream),
    .matrix_low    (matrix_low),
    .matrix_high   (matrix_high),
    .corr_low      (corr_read_data),
    .corr_high     (corr_high),
    .theta_set     (theta_set),
    .theta_ready   (theta_ready)
  );

  // combining stage: the release 1.0 sums and each stream's own terms
  logic                       antenna_anchor;
  logic [3:0][1:0][31:0]      stream_energy;
  logic [3:0][1:0][1:0][32:0] stream_transmit;
  logic [3:0][1:0][32:0]      stream_coupling;
  logic [32:0]                coupling_magnitude;
  logic [1:0][1:0][39:0]      receive_numerator;
  logic [1:0][39:0]           receive_denominator;
  logic                       receive_taken;

  iqc_solver_combine u_combine (
    .clk                  (datapath_clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .frame_start          (frame_start),
    .theta_set            (theta_set),
    .theta_ready          (theta_ready),
    .receive_taken        (receive_taken),
    .antenna_anchor       (antenna_anchor),
    .stream_energy        (stream_energy),
    .stream_transmit      (stream_transmit),
    .stream_coupling      (stream_coupling),
    .coupling_magnitude   (coupling_magnitude),
    .receive_numerator    (receive_numerator),
    .receive_denominator  (receive_denominator)
  );

  // joint reduction, the pair's solves and the divider pushes
  logic        push_valid;
  logic [1:0]  push_kind;
  logic [4:0]  push_index;
  logic [4:0]  push_group;
  logic [39:0] push_real;
  logic [39:0] push_imag;
  logic [39:0] push_denominator;
  logic        ratio_valid;
  logic        direct_write;
  logic [6:0]  direct_address;
  logic [63:0] direct_data;
  logic        solve_running;

  // reciprocal unit and word writes
  logic        write_valid;
  logic [1:0]  write_kind;
  logic [4:0]  write_index;
  logic [4:0]  write_group;
  logic [63:0] write_word;

  localparam logic [1:0] KIND_RECEIVE  = 2'd0;
  localparam logic [1:0] KIND_TRANSMIT = 2'd1;
  localparam logic [1:0] KIND_RATIO    = 2'd2;

  assign ratio_valid = write_valid && (write_kind == KIND_RATIO);

  iqc_solver_reduce u_reduce (
    .clk                  (datapath_clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .frame_start          (frame_start),
    .antenna_anchor       (antenna_anchor),
    .stream_energy        (stream_energy),
    .stream_transmit      (stream_transmit),
    .stream_coupling      (stream_coupling),
    .coupling_magnitude   (coupling_magnitude),
    .receive_numerator    (receive_numerator),
    .receive_denominator  (receive_denominator),
    .receive_taken        (receive_taken),
    .push_valid           (push_valid),
    .push_kind            (push_kind),
    .push_index           (push_index),
    .push_group           (push_group),
    .push_real            (push_real),
    .push_imag            (push_imag),
    .push_denominator     (push_denominator),
    .ratio_valid          (ratio_valid),
    .ratio_side           (write_group[0]),
    .ratio_real           (write_word[31:16]),
    .ratio_imag           (write_word[15:0]),
    .transmit_write       (direct_write),
    .transmit_address     (direct_address),
    .transmit_data        (direct_data),
    .pass_ready           (pass_ready),
    .solve_running        (solve_running),
    .busy                 (reduce_busy)
  );

  iqc_reciprocal #(
    .DIVIDERS    (DIVIDERS),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_reciprocal (
    .clk              (datapath_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .push_valid       (push_valid),
    .push_kind        (push_kind),
    .push_index       (push_index),
    .push_group       (push_group),
    .push_real        (push_real),
    .push_imag        (push_imag),
    .push_denominator (push_denominator),
    .write_valid      (write_valid),
    .write_kind       (write_kind),
    .write_index      (write_index),
    .write_group      (write_group),
    .write_word       (write_word),
    .idle             (reciprocal_idle)
  );

  // receive words to partition r / 8 at (r mod 8) x 32 + g, transmit words to s x 32 + g
  assign coef_write_request   = write_valid && (write_kind == KIND_RECEIVE);
  assign coef_write_partition = write_index[4:3];
  assign coef_write_address   = {write_index[2:0], write_group};
  assign coef_write_data      = write_word;
  assign tx_write             = (write_valid && (write_kind == KIND_TRANSMIT)) || direct_write;
  assign tx_write_address     = direct_write ? direct_address : {write_index[1:0], write_group};
  assign tx_write_data        = direct_write ? direct_data : write_word;

  // assertions
  // The flag is low from power-up and set at the first edge in reset, so that a random
  // start state is never judged. Only assertions read it, and synthesis drops it.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    sequence_running == (state == RUN))
    else $error("step sequencer out of step with the frame state");

  // pass order of the group pairs
  logic       pair_solved;
  logic [4:0] second_passes;
  logic       second_pass_end;
  logic [3:0] written_pair;

  assign second_pass_end = sequence_running && !lead_in && sequence_pass
                        && antenna_end && (sequence_antenna == 5'd31);

  always @(posedge clk) begin
    if (!rst_n || (state == IDLE)) begin
      pair_solved   <= 1'b0;
      second_passes <= '0;
    end else begin
      if (pass_ready) begin
        pair_solved <= 1'b1;
      end
      if ((state == PAUSE) && pass_ready) begin
        second_passes <= second_passes + 5'd1;
      end
      if (second_pass_end) begin
        pair_solved <= 1'b0;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(sequence_running && sequence_pass && (!pair_solved || solve_running)))
    else $error("pass 2 of a pair before its solves");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(sequence_running && !sequence_pass && (pair_solved || ({1'b0, sequence_pair} != second_passes))))
    else $error("pass 1 of a pair before pass 2 of the last");

  // receive words come from the corrected numerators of pass 2
  assign written_pair = write_group[4] ? 4'(5'd31 - write_group) : write_group[3:0];

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(coef_write_request && ({1'b0, written_pair} >= second_passes)))
    else $error("receive word written before its pass 2");

  // the ring node assembles a matrix word in far more than the two read cycles
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(matrix_write && write_pending))
    else $error("matrix write while the last one waits");

endmodule
