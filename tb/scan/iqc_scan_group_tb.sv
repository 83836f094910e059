`timescale 1ns/1ps

module iqc_scan_group_tb;

  logic       clk;
  logic       ring_clk;
  logic       rst_n;
  logic       ring_rst_n;
  logic       scan_en;
  logic       test_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  iqc_scan_check u_check (.*);

  // function inputs are held at zero, outputs other than the chains are left open
  iqc_group dut (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .tone_in_data     (32'd0),
    .tone_in_antenna  (3'd0),
    .tone_in_tone     (12'd0),
    .tone_in_pilot    (1'b0),
    .tone_in_last     (1'b0),
    .tone_in_valid    (1'b0),
    .tone_in_ready    (),
    .tone_out_data    (),
    .tone_out_antenna (),
    .tone_out_tone    (),
    .tone_out_pilot   (),
    .tone_out_last    (),
    .tone_out_valid   (),
    .tone_out_ready   (1'b1),
    .corr_read        (1'b0),
    .corr_address     (8'd0),
    .corr_data        (),
    .corr_done        (),
    .corr_enabled     (),
    .corr_release     (1'b0),
    .coef_write       (1'b0),
    .coef_address     (8'd0),
    .coef_data        (64'd0),
    .coef_commit      (1'b0),
    .ring_in_data     (8'd0),
    .ring_in_start    (1'b0),
    .ring_in_valid    (1'b0),
    .ring_out_data    (),
    .ring_out_start   (),
    .ring_out_valid   ()
  );

endmodule
