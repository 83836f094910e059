`timescale 1ns/1ps

module iqc_scan_top_tb;

  logic       clk;
  logic       ring_clk;
  logic       rst_n;
  logic       ring_rst_n;
  logic       scan_en;
  logic       test_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  iqc_scan_check u_check (.*);

  // function inputs are held at zero with every ready high, other outputs are left open
  iqc_top dut (
    .clk               (clk),
    .ring_clk          (ring_clk),
    .rst_n             (rst_n),
    .ring_rst_n        (ring_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .tone_in0_data     (32'd0),
    .tone_in0_antenna  (3'd0),
    .tone_in0_tone     (12'd0),
    .tone_in0_pilot    (1'b0),
    .tone_in0_last     (1'b0),
    .tone_in0_valid    (1'b0),
    .tone_in0_ready    (),
    .tone_in1_data     (32'd0),
    .tone_in1_antenna  (3'd0),
    .tone_in1_tone     (12'd0),
    .tone_in1_pilot    (1'b0),
    .tone_in1_last     (1'b0),
    .tone_in1_valid    (1'b0),
    .tone_in1_ready    (),
    .tone_in2_data     (32'd0),
    .tone_in2_antenna  (3'd0),
    .tone_in2_tone     (12'd0),
    .tone_in2_pilot    (1'b0),
    .tone_in2_last     (1'b0),
    .tone_in2_valid    (1'b0),
    .tone_in2_ready    (),
    .tone_in3_data     (32'd0),
    .tone_in3_antenna  (3'd0),
    .tone_in3_tone     (12'd0),
    .tone_in3_pilot    (1'b0),
    .tone_in3_last     (1'b0),
    .tone_in3_valid    (1'b0),
    .tone_in3_ready    (),
    .tone_out0_data    (),
    .tone_out0_antenna (),
    .tone_out0_tone    (),
    .tone_out0_pilot   (),
    .tone_out0_last    (),
    .tone_out0_valid   (),
    .tone_out0_ready   (1'b1),
    .tone_out1_data    (),
    .tone_out1_antenna (),
    .tone_out1_tone    (),
    .tone_out1_pilot   (),
    .tone_out1_last    (),
    .tone_out1_valid   (),
    .tone_out1_ready   (1'b1),
    .tone_out2_data    (),
    .tone_out2_antenna (),
    .tone_out2_tone    (),
    .tone_out2_pilot   (),
    .tone_out2_last    (),
    .tone_out2_valid   (),
    .tone_out2_ready   (1'b1),
    .tone_out3_data    (),
    .tone_out3_antenna (),
    .tone_out3_tone    (),
    .tone_out3_pilot   (),
    .tone_out3_last    (),
    .tone_out3_valid   (),
    .tone_out3_ready   (1'b1),
    .tx_coef_data      (),
    .tx_coef_index     (),
    .tx_coef_valid     (),
    .tx_coef_ready     (1'b1),
    .ring_in_data      (8'd0),
    .ring_in_start     (1'b0),
    .ring_in_valid     (1'b0),
    .ring_out_data     (),
    .ring_out_start    (),
    .ring_out_valid    ()
  );

endmodule
