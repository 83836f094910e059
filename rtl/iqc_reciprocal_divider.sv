module iqc_reciprocal_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [36:0] real_magnitude,
  input  logic [36:0] imag_magnitude,
  input  logic [36:0] denominator,
  input  logic        real_negative,
  input  logic        imag_negative,
  input  logic        denominator_zero,
  input  logic [11:0] start_target,
  output logic        busy,
  output logic        done,
  output logic [15:0] real_result,
  output logic [15:0] imag_result,
  output logic [11:0] target
);

  logic [3:0] steps_left;
  logic       first_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steps_left <= '0;
      done       <= 1'b0;
    end else begin
      done <= (steps_left == 4'd1);
      if (start) begin
        steps_left <= 4'd15;
      end else if (steps_left != 4'd0) begin
        steps_left <= steps_left - 4'd1;
      end
    end
  end

  assign busy = (steps_left != 4'd0);

  always_ff @(posedge clk) begin
    first_step <= start;
  end

  // operands held for the whole division
  logic        hold_clk;
  logic [36:0] divisor;
  logic        negative_real;
  logic        negative_imag;
  logic        divisor_zero;

  iqc_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .clk_gated   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    divisor       <= denominator;
    negative_real <= real_negative;
    negative_imag <= imag_negative;
    divisor_zero  <= denominator_zero;
    target        <= start_target;
  end

  // compare-subtract, one quotient bit a cycle
  logic [37:0] remainder_real;
  logic [37:0] remainder_imag;
  logic [14:0] real_quotient;
  logic [14:0] imag_quotient;
  logic [36:0] difference_real;
  logic [36:0] difference_imag;
  logic        fits_real;
  logic        fits_imag;

  // The compare is split at bit 19 and both upper differences are formed at
  // once, so the borrow of the lower half only selects. One full-width
  // subtract missed the clock.
  function automatic logic [37:0] compare_subtract(input logic [37:0] remainder, input logic [36:0] subtrahend);
    logic [19:0] lower;
    logic [19:0] upper;
    logic [19:0] upper_borrowed;
    logic [19:0] chosen;
    lower          = {1'b0, remainder[18:0]} - {1'b0, subtrahend[18:0]};
    upper          = {1'b0, remainder[37:19]} - {2'b00, subtrahend[36:19]};
    upper_borrowed = {1'b0, remainder[37:19]} - {2'b00, subtrahend[36:19]} - 20'd1;
    chosen         = lower[19] ? upper_borrowed : upper;
    return {!chosen[19], chosen[17:0], lower[18:0]};
  endfunction

  assign {fits_real, difference_real} = compare_subtract(remainder_real, divisor);
  assign {fits_imag, difference_imag} = compare_subtract(remainder_imag, divisor);

  always_ff @(posedge clk) begin
    if (start) begin
      remainder_real <= {1'b0, real_magnitude};
      remainder_imag <= {1'b0, imag_magnitude};
    end else begin
      remainder_real <= {fits_real ? difference_real[36:0] : remainder_real[36:0], 1'b0};
      remainder_imag <= {fits_imag ? difference_imag[36:0] : remainder_imag[36:0], 1'b0};
    end
    real_quotient <= {real_quotient[13:0], fits_real};
    imag_quotient <= {imag_quotient[13:0], fits_imag};
  end

  // a numerator of twice the divisor or more saturates the quotient
  logic real_overflow;
  logic imag_overflow;
  logic overflow_clk;

  iqc_clock_gate u_overflow_gate (
    .clk         (clk),
    .enable      (first_step),
    .test_enable (scan_en),
    .clk_gated   (overflow_clk)
  );

  always_ff @(posedge overflow_clk) begin
    real_overflow <= remainder_real >= {divisor, 1'b0};
    imag_overflow <= remainder_imag >= {divisor, 1'b0};
  end

  // b = -sign(num) q, limited to 32767, and 0 for a zero denominator
  function automatic logic [15:0] signed_result(input logic zero, input logic overflow, input logic negative, input logic [14:0] quotient);
    logic [15:0] magnitude;
    if (zero) begin
      magnitude = '0;
    end else if (overflow) begin
      magnitude = 16'd32767;
    end else begin
      magnitude = {1'b0, quotient};
    end
    return negative ? magnitude : 16'(-magnitude);
  endfunction

  assign real_result = signed_result(divisor_zero, real_overflow, negative_real, real_quotient);
  assign imag_result = signed_result(divisor_zero, imag_overflow, negative_imag, imag_quotient);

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
    !(start && busy))
    else $error("division started on a busy divider");

endmodule
