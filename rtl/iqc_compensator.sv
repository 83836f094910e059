module iqc_compensator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ts_valid,
  input  logic        ts_first,
  input  logic        ts_symbol_start,
  input  logic [2:0]  ts_antenna,
  input  logic [11:0] ts_tone,
  input  logic        ts_pilot,
  input  logic        ts_last,
  input  logic [31:0] ts_x,
  input  logic [31:0] ts_mx,
  output logic        coef_read_valid,
  output logic        coef_read_first,
  output logic        coef_read_symbol_start,
  output logic [7:0]  coef_read_address,
  input  logic [63:0] coef_read_word,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [2:0]  out_antenna,
  output logic [11:0] out_tone,
  output logic        out_pilot,
  output logic        out_last
);

  // coefficient address, edge 2
  assign coef_read_valid = ts_valid;
  assign coef_read_first = ts_first;
  assign coef_read_symbol_start = ts_symbol_start;
  assign coef_read_address = {ts_antenna, ts_tone[11:7]};

  // stage 3, while the coefficient is read
  logic        stage3_valid;
  logic [31:0] stage3_x;
  logic [31:0] stage3_mx;
  logic [16:0] stage3_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= ts_valid;
    end
  end

  // each stage's data registers are clocked only when a tone enters the stage
  logic stage3_clock;

  iqc_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (ts_valid),
    .test_enable (scan_en),
    .clk_gated   (stage3_clock)
  );

  always_ff @(posedge stage3_clock) begin
    stage3_x <= ts_x;
    stage3_mx <= ts_mx;
    stage3_tag <= {ts_antenna, ts_tone, ts_pilot, ts_last};
  end

  // radix-4 Booth digits of the four samples, as {negative, two, one}
  logic [15:0] sample_word [4];
  logic [2:0]  digit [4][8];

  assign sample_word[0] = stage3_x[31:16];
  assign sample_word[1] = stage3_x[15:0];
  assign sample_word[2] = stage3_mx[31:16];
  assign sample_word[3] = stage3_mx[15:0];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < 8; i++) begin
        logic [2:0] bits;
        if (i == 0) begin
          bits = {sample_word[n][1:0], 1'b0};
        end else begin
          bits = sample_word[n][2 * i + 1 -: 3];
        end
        digit[n][i][2] = bits[2] & ~(bits[1] & bits[0]);
        digit[n][i][1] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
        digit[n][i][0] = bits[1] ^ bits[0];
      end
    end
  end

  // coefficients and their negatives, after the word select
  logic signed [16:0] positive [4];
  logic signed [16:0] negative [4];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      positive[n] = 17'($signed(coef_read_word[63 - 16 * n -: 16]));
      negative[n] = 17'sd0 - positive[n];
    end
  end

  // stage 4, operands
  logic               stage4_valid;
  logic signed [16:0] stage4_positive [4];
  logic signed [16:0] stage4_negative [4];
  logic [2:0]         stage4_digit [4][8];
  logic [16:0]        stage4_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  logic stage4_clock;

  iqc_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .clk_gated   (stage4_clock)
  );

  always_ff @(posedge stage4_clock) begin
    stage4_positive <= positive;
    stage4_negative <= negative;
    stage4_digit <= digit;
    stage4_tag <= stage3_tag;
  end

  // products 0 to 3 form yI and 4 to 7 form yQ, coefficients in the order a I, a Q, b I, b Q
  // and samples in the order x I, x Q, mx I, mx Q
  localparam int COEFFICIENT_OF [8] = '{0, 1, 2, 3, 0, 1, 3, 2};
  localparam int SAMPLE_OF [8] = '{0, 1, 2, 3, 1, 0, 2, 3};

  logic signed [17:0] row [8][8];
  logic signed [23:0] low [8];
  logic signed [23:0] high [8];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      for (int i = 0; i < 8; i++) begin
        logic [2:0]         select;
        logic signed [16:0] value;
        select = stage4_digit[SAMPLE_OF[j]][i];
        value = select[2] ? stage4_negative[COEFFICIENT_OF[j]] : stage4_positive[COEFFICIENT_OF[j]];
        if (select[1]) begin
          row[j][i] = 18'(value) <<< 1;
        end else if (select[0]) begin
          row[j][i] = 18'(value);
        end else begin
          row[j][i] = '0;
        end
      end
      low[j] = 24'(row[j][0]) + (24'(row[j][1]) <<< 2) + (24'(row[j][2]) <<< 4) + (24'(row[j][3]) <<< 6);
      high[j] = 24'(row[j][4]) + (24'(row[j][5]) <<< 2) + (24'(row[j][6]) <<< 4) + (24'(row[j][7]) <<< 6);
    end
  end

  // stage 5, each product as two halves split at sample bit 8
  logic               stage5_valid;
  logic signed [23:0] stage5_high [8];
  logic signed [23:0] stage5_low [8];
  logic [16:0]        stage5_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
    end
  end

  logic stage5_clock;

  iqc_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (stage4_valid),
    .test_enable (scan_en),
    .clk_gated   (stage5_clock)
  );

  always_ff @(posedge stage5_clock) begin
    stage5_high <= high;
    stage5_low <= low;
    stage5_tag <= stage4_tag;
  end

  // stage 6, the a and b halves of each output
  logic signed [31:0] product [8];
  logic               stage6_valid;
  logic signed [32:0] stage6_a_i;
  logic signed [32:0] stage6_b_i;
  logic signed [32:0] stage6_a_q;
  logic signed [32:0] stage6_b_q;
  logic [16:0]        stage6_tag;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      product[j] = 32'(stage5_high[j] <<< 8) + 32'(stage5_low[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage6_valid <= 1'b0;
    end else begin
      stage6_valid <= stage5_valid;
    end
  end

  logic stage6_clock;

  iqc_clock_gate u_stage6_gate (
    .clk         (clk),
    .enable      (stage5_valid),
    .test_enable (scan_en),
    .clk_gated   (stage6_clock)
  );

  always_ff @(posedge stage6_clock) begin
    stage6_a_i <= 33'(product[0]) - 33'(product[1]);
    stage6_b_i <= 33'(product[2]) + 33'(product[3]);
    stage6_a_q <= 33'(product[4]) + 33'(product[5]);
    stage6_b_q <= 33'(product[6]) - 33'(product[7]);
    stage6_tag <= stage5_tag;
  end

  // stage 7, sum, round and saturate
  logic signed [19:0] scaled_i;
  logic signed [19:0] scaled_q;
  logic [15:0]        y_i;
  logic [15:0]        y_q;

  assign scaled_i = 20'((34'(stage6_a_i) + 34'(stage6_b_i) + 34'sd8192) >>> 14);
  assign scaled_q = 20'((34'(stage6_a_q) + 34'(stage6_b_q) + 34'sd8192) >>> 14);

  assign y_i = (scaled_i > 20'sd32767) ? 16'h7fff : (scaled_i < -20'sd32768) ? 16'h8000 : scaled_i[15:0];
  assign y_q = (scaled_q > 20'sd32767) ? 16'h7fff : (scaled_q < -20'sd32768) ? 16'h8000 : scaled_q[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage6_valid;
    end
  end

  logic stage7_clock;

  iqc_clock_gate u_stage7_gate (
    .clk         (clk),
    .enable      (stage6_valid),
    .test_enable (scan_en),
    .clk_gated   (stage7_clock)
  );

  always_ff @(posedge stage7_clock) begin
    out_data <= {y_i, y_q};
    {out_antenna, out_tone, out_pilot, out_last} <= stage6_tag;
  end

endmodule
