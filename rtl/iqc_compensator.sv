module iqc_compensator (
  input  logic        clk,
  input  logic        rst_n,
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

  always_ff @(posedge clk) begin
    if (ts_valid) begin
      stage3_x <= ts_x;
      stage3_mx <= ts_mx;
      stage3_tag <= {ts_antenna, ts_tone, ts_pilot, ts_last};
    end
  end

  // stage 4, operands
  logic        stage4_valid;
  logic [63:0] stage4_coefficient;
  logic [31:0] stage4_x;
  logic [31:0] stage4_mx;
  logic [16:0] stage4_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      stage4_coefficient <= coef_read_word;
      stage4_x <= stage3_x;
      stage4_mx <= stage3_mx;
      stage4_tag <= stage3_tag;
    end
  end

  // operand pairs: 0 to 3 form yI, 4 to 7 form yQ
  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic signed [15:0] b_i;
  logic signed [15:0] b_q;
  logic signed [15:0] x_i;
  logic signed [15:0] x_q;
  logic signed [15:0] mx_i;
  logic signed [15:0] mx_q;
  logic signed [15:0] coefficient [8];
  logic signed [15:0] sample [8];

  assign a_i = stage4_coefficient[63:48];
  assign a_q = stage4_coefficient[47:32];
  assign b_i = stage4_coefficient[31:16];
  assign b_q = stage4_coefficient[15:0];
  assign x_i = stage4_x[31:16];
  assign x_q = stage4_x[15:0];
  assign mx_i = stage4_mx[31:16];
  assign mx_q = stage4_mx[15:0];

  assign coefficient[0] = a_i;
  assign sample[0] = x_i;
  assign coefficient[1] = a_q;
  assign sample[1] = x_q;
  assign coefficient[2] = b_i;
  assign sample[2] = mx_i;
  assign coefficient[3] = b_q;
  assign sample[3] = mx_q;
  assign coefficient[4] = a_i;
  assign sample[4] = x_q;
  assign coefficient[5] = a_q;
  assign sample[5] = x_i;
  assign coefficient[6] = b_q;
  assign sample[6] = mx_i;
  assign coefficient[7] = b_i;
  assign sample[7] = mx_q;

  // stage 5, each product split on the sample's byte boundary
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

  always_ff @(posedge clk) begin
    if (stage4_valid) begin
      for (int j = 0; j < 8; j++) begin
        stage5_high[j] <= coefficient[j] * $signed(sample[j][15:8]);
        stage5_low[j] <= coefficient[j] * $signed({1'b0, sample[j][7:0]});
      end
      stage5_tag <= stage4_tag;
    end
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

  always_ff @(posedge clk) begin
    if (stage5_valid) begin
      stage6_a_i <= 33'(product[0]) - 33'(product[1]);
      stage6_b_i <= 33'(product[2]) + 33'(product[3]);
      stage6_a_q <= 33'(product[4]) + 33'(product[5]);
      stage6_b_q <= 33'(product[6]) - 33'(product[7]);
      stage6_tag <= stage5_tag;
    end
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

  always_ff @(posedge clk) begin
    if (stage6_valid) begin
      out_data <= {y_i, y_q};
      {out_antenna, out_tone, out_pilot, out_last} <= stage6_tag;
    end
  end

endmodule
