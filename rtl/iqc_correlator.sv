module iqc_correlator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ts_valid,
  input  logic         ts_first,
  input  logic         ts_symbol_start,
  input  logic [2:0]   ts_antenna,
  input  logic [11:0]  ts_tone,
  input  logic         ts_pilot,
  input  logic         ts_last,
  input  logic [31:0]  ts_x,
  input  logic [31:0]  ts_mx,
  input  logic [7:0]   ts_pilot_sign,
  input  logic [7:0]   antenna_enable,
  input  logic         corr_read,
  input  logic [7:0]   corr_address,
  output logic [255:0] corr_data,
  output logic         corr_done,
  output logic         corr_enabled,
  input  logic         corr_release,
  output logic [7:0]   complete,
  output logic         corr_room,
  output logic         symbol_skipped
);

  localparam int DEPTH = 8;

  // Ingest can still deliver three accepted tones behind the pair stream (its tag
  // stage, its link register and the tone at the pins), and ready lets one more pair
  // in. Each tone closes at most one sum, so five slots stay reserved for them.
  localparam int RESERVED = 5;

  logic         release_pin;
  logic [7:0]   collecting;
  logic [3:0]   queue_count;
  logic         writeback_idle;
  logic [1:0]   sum_valid;
  logic [7:0]   sum_address [2];
  logic [255:0] sum_scaled [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_pin <= 1'b0;
    end else begin
      release_pin <= corr_release;
    end
  end

  // symbol decision on the pair stream
  logic [7:0] ts_address;
  logic       ts_position;
  logic       start_accepted;
  logic       in_symbol;
  logic       self_pair;
  logic       ts_accumulate;
  logic       ends_symbol;
  logic       skipped;
  logic       symbol_dropped;

  assign ts_address = {ts_antenna, ts_tone[11:7]};
  assign ts_position = ~ts_first;
  assign start_accepted = ts_pilot & antenna_enable[ts_antenna] & ~corr_done & ~complete[ts_antenna];
  assign in_symbol = ts_valid & (ts_symbol_start ? start_accepted : collecting[ts_antenna]);
  assign ends_symbol = in_symbol & ~ts_first & ts_last;
  assign skipped = ts_valid & ts_symbol_start & ts_pilot & antenna_enable[ts_antenna] & (corr_done | complete[ts_antenna]);

  // a release ends the symbol under way, and one of an enabled antenna counts as skipped
  assign symbol_dropped = release_pin & ((|(collecting & antenna_enable)) | (ts_valid & ts_symbol_start & start_accepted));

  // the second tone of (0, 0) or (-2048, -2048) repeats the first
  assign self_pair = ~ts_first & (ts_tone[10:0] == 11'd0);
  assign ts_accumulate = in_symbol & ~self_pair;

  always_ff @(posedge clk) begin
    if (!rst_n || release_pin) begin
      collecting <= '0;
    end else if (ts_valid & ts_symbol_start & start_accepted) begin
      collecting[ts_antenna] <= 1'b1;
    end else if (ends_symbol) begin
      collecting[ts_antenna] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || release_pin) begin
      complete <= '0;
    end else if (ends_symbol) begin
      complete[ts_antenna] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_skipped <= 1'b0;
    end else begin
      symbol_skipped <= skipped | symbol_dropped;
    end
  end

  // address of each open sum once the front stage has landed
  logic [1:0] track_valid;
  logic [7:0] track_address [2];
  logic       ts_same;
  logic       ts_close;
  logic [1:0] flush_decide;
  logic [1:0] flush;

  assign ts_same = track_valid[ts_position] & (track_address[ts_position] == ts_address);
  assign ts_close = ts_accumulate & track_valid[ts_position] & ~ts_same;

  always_ff @(posedge clk) begin
    if (!rst_n || release_pin) begin
      track_valid <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (ts_accumulate & (ts_position == 1'(p))) begin
          track_valid[p] <= 1'b1;
        end else if (flush_decide[p]) begin
          track_valid[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ts_accumulate) begin
      track_address[ts_position] <= ts_address;
    end
  end

  // front stage: shared sums of each tone and the per-stream selection
  logic        front_clock;
  logic        front_accumulate;
  logic        front_position;
  logic        front_open;
  logic        front_close;
  logic [7:0]  front_address;
  logic [16:0] front_x_sum;
  logic [16:0] front_x_difference;
  logic [16:0] front_mx_sum;
  logic [16:0] front_mx_difference;
  logic [3:0]  front_swap;
  logic [3:0]  front_negate_i;
  logic [3:0]  front_negate_q;

  iqc_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (ts_accumulate),
    .test_enable (scan_en),
    .clk_gated   (front_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || release_pin) begin
      front_accumulate <= 1'b0;
    end else begin
      front_accumulate <= ts_accumulate;
    end
  end

  always_ff @(posedge front_clock) begin
    front_position <= ts_position;
    front_open <= ~ts_same;
    front_close <= ts_close;
    front_address <= ts_address;
    front_x_sum <= {ts_x[31], ts_x[31:16]} + {ts_x[15], ts_x[15:0]};
    front_x_difference <= {ts_x[31], ts_x[31:16]} - {ts_x[15], ts_x[15:0]};
    front_mx_sum <= {ts_mx[31], ts_mx[31:16]} + {ts_mx[15], ts_mx[15:0]};
    front_mx_difference <= {ts_mx[31], ts_mx[31:16]} - {ts_mx[15], ts_mx[15:0]};
    for (int s = 0; s < 4; s++) begin
      front_swap[s] <= ts_pilot_sign[2*s] ^ ts_pilot_sign[2*s+1];
      front_negate_i[s] <= ts_pilot_sign[2*s];
      front_negate_q[s] <= ~ts_pilot_sign[2*s+1];
    end
  end

  // products with the pilots, field 16m + 2s + 1 for I and 16m + 2s for Q
  // With the pilots at plus or minus one, every product is plus or minus one of the
  // four sums above. A negative one is passed inverted with a carry of one.
  logic [271:0] addend;
  logic [15:0]  negate;

  for (genvar s = 0; s < 4; s++) begin : g_product
    assign addend[17*(2*s+1) +: 17] = (front_swap[s] ? front_x_difference : front_x_sum) ^ {17{front_negate_i[s]}};
    assign addend[17*(2*s) +: 17] = (front_swap[s] ? front_x_sum : front_x_difference) ^ {17{front_negate_q[s]}};
    assign addend[17*(8+2*s+1) +: 17] = (front_swap[s] ? front_mx_sum : front_mx_difference) ^ {17{front_negate_i[s]}};
    assign addend[17*(8+2*s) +: 17] = (front_swap[s] ? front_mx_difference : front_mx_sum) ^ {17{front_negate_q[s]}};
    assign negate[2*s+1] = front_negate_i[s];
    assign negate[2*s] = front_negate_q[s];
    assign negate[8+2*s+1] = front_negate_i[s];
    assign negate[8+2*s] = front_negate_q[s];
  end

  // open sums of first and second tones
  logic [1:0] sum_enable;

  for (genvar p = 0; p < 2; p++) begin : g_sum
    assign sum_enable[p] = front_accumulate & (front_position == 1'(p));

    iqc_correlator_sum u_sum (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (sum_enable[p]),
      .open       (front_open),
      .address_in (front_address),
      .addend     (addend),
      .negate     (negate),
      .scaled     (sum_scaled[p]),
      .address    (sum_address[p])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n || release_pin) begin
      sum_valid <= '0;
    end else begin
      sum_valid <= (sum_valid | sum_enable) & ~flush;
    end
  end

  // closing
  // A sum closes when a tone for another address arrives. A sum whose antenna has ended
  // its symbol is flushed instead, decided in a cycle with no tone entering or leaving the
  // front stage and pushed on the next edge, so the push never meets a tone's close. The
  // decision also keeps the reserved slots free after the push.
  logic         tone_close;
  logic         flush_room;
  logic         push;
  logic         push_position;
  logic [255:0] push_data;

  assign tone_close = front_accumulate & front_close;
  assign flush_room = ~front_accumulate & ~ts_accumulate & (flush == 2'b00) & (queue_count <= 4'(DEPTH - RESERVED - 1));
  assign flush_decide[0] = flush_room & sum_valid[0] & ~collecting[sum_address[0][7:5]];
  assign flush_decide[1] = flush_room & ~flush_decide[0] & sum_valid[1] & ~collecting[sum_address[1][7:5]];

  always_ff @(posedge clk) begin
    if (!rst_n || release_pin) begin
      flush <= '0;
    end else begin
      flush <= flush_decide;
    end
  end

  assign push = tone_close | flush[0] | flush[1];
  assign push_position = tone_close ? front_position : flush[1];

  assign push_data = push_position ? sum_scaled[1] : sum_scaled[0];

  iqc_correlator_writeback #(
    .DEPTH (DEPTH)
  ) u_writeback (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .push             (push),
    .push_address     (sum_address[push_position]),
    .push_data        (push_data),
    .held             (corr_done),
    .release_memories (release_pin),
    .corr_read        (corr_read),
    .corr_address     (corr_address),
    .corr_data        (corr_data),
    .queue_count      (queue_count),
    .idle             (writeback_idle)
  );

  // room for the next pair
  logic [3:0] pending;

  assign pending = queue_count + 4'(push) + 4'(ts_close);
  assign corr_room = pending <= 4'(DEPTH - RESERVED);

  // collection done
  logic any_enabled;
  logic all_complete;
  logic drained;

  assign any_enabled = |antenna_enable;
  assign all_complete = (antenna_enable & ~complete) == 8'd0;
  // an antenna that is still collecting holds an open sum, which is never flushed
  assign drained = ~front_accumulate & (sum_valid == 2'b00) & (flush == 2'b00) & writeback_idle;

  always_ff @(posedge clk) begin
    if (!rst_n || release_pin) begin
      corr_done <= 1'b0;
    end else if (any_enabled & all_complete & drained) begin
      corr_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_enabled <= 1'b0;
    end else begin
      corr_enabled <= any_enabled;
    end
  end

  // assertions
  // The flag is low from power-up and set at the first edge in reset, so that a random
  // start state is never judged. Only the assertion reads it, and synthesis drops it.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    push |-> sum_valid[push_position])
    else $error("pushed sum is not open");

endmodule
