module iqc_solver_reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [33:0] value,
  output logic        done,
  output logic [17:0] rho,
  output logic [5:0]  length
);

  // rho = floor(2^(length + 16) / value), length = bit length of value. The
  // value is normalized to [2^33, 2^34), which makes rho = floor(2^50 / n).
  // It is read in the cycle after start, so it must hold there, as A and the
  // pivot do.
  logic        normalize;
  logic [4:0]  steps_left;
  logic        running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      normalize  <= 1'b0;
      steps_left <= '0;
      running    <= 1'b0;
      done       <= 1'b0;
    end else begin
      normalize <= start;
      done      <= running && (steps_left == 5'd1);
      if (normalize) begin
        running    <= 1'b1;
        steps_left <= 5'd18;
      end else if (running) begin
        steps_left <= steps_left - 5'd1;
        if (steps_left == 5'd1) begin
          running <= 1'b0;
        end
      end
    end
  end

  // bit length
  logic [5:0] value_length;

  always_comb begin
    value_length = '0;
    for (int position = 0; position < 34; position++) begin
      if (value[position]) begin
        value_length = 6'(position + 1);
      end
    end
  end

  // restoring division of 2^50, one quotient bit a cycle
  logic [33:0] divisor;
  logic [34:0] remainder;
  logic [35:0] doubled;
  logic [34:0] difference;
  logic        fits;

  assign doubled = {remainder, 1'b0};

  // The compare is split at bit 17 and both upper differences are formed at
  // once, so the borrow of the lower half only selects. One full-width
  // subtract missed the clock.
  logic [17:0] lower_difference;
  logic [19:0] upper_difference;
  logic [19:0] upper_borrowed;

  assign lower_difference = {1'b0, doubled[16:0]} - {1'b0, divisor[16:0]};
  assign upper_difference = {1'b0, doubled[35:17]} - {3'b000, divisor[33:17]};
  assign upper_borrowed   = {1'b0, doubled[35:17]} - {3'b000, divisor[33:17]} - 20'd1;
  assign fits             = lower_difference[17] ? !upper_borrowed[19] : !upper_difference[19];
  assign difference       = {lower_difference[17] ? upper_borrowed[17:0] : upper_difference[17:0], lower_difference[16:0]};

  always_ff @(posedge clk) begin
    if (normalize) begin
      divisor   <= value << (6'd34 - value_length);
      length    <= value_length;
      remainder <= 35'h1_0000_0000;
      rho       <= '0;
    end else if (running) begin
      remainder <= fits ? difference[34:0] : doubled[34:0];
      rho       <= {rho[16:0], fits};
    end
  end

endmodule
