module iqc_group (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,
  input  logic [31:0]  tone_in_data,
  input  logic [2:0]   tone_in_antenna,
  input  logic [11:0]  tone_in_tone,
  input  logic         tone_in_pilot,
  input  logic         tone_in_last,
  input  logic         tone_in_valid,
  output logic         tone_in_ready,
  output logic [31:0]  tone_out_data,
  output logic [2:0]   tone_out_antenna,
  output logic [11:0]  tone_out_tone,
  output logic         tone_out_pilot,
  output logic         tone_out_last,
  output logic         tone_out_valid,
  input  logic         tone_out_ready,
  input  logic         corr_read,
  input  logic [7:0]   corr_address,
  output logic [255:0] corr_data,
  output logic         corr_done,
  output logic         corr_enabled,
  input  logic         corr_release,
  input  logic         coef_write,
  input  logic [7:0]   coef_address,
  input  logic [63:0]  coef_data,
  input  logic         coef_commit,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_start,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_start,
  output logic         ring_out_valid
);

  // scan chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic ring_domain_rst_n;

  iqc_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  iqc_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .test_mode   (test_mode),
    .rst_n       (ring_domain_rst_n)
  );

  // pair stream
  logic        ts_valid;
  logic        ts_first;
  logic        ts_symbol_start;
  logic [2:0]  ts_antenna;
  logic [11:0] ts_tone;
  logic        ts_pilot;
  logic        ts_last;
  logic [31:0] ts_x;
  logic [31:0] ts_mx;
  logic [7:0]  ts_pilot_sign;
  logic        fifo_pop;
  logic        corr_room;
  logic        write_room;
  logic        pair_error;

  iqc_ingest u_ingest (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .tone_in_data    (tone_in_data),
    .tone_in_antenna (tone_in_antenna),
    .tone_in_tone    (tone_in_tone),
    .tone_in_pilot   (tone_in_pilot),
    .tone_in_last    (tone_in_last),
    .tone_in_valid   (tone_in_valid),
    .tone_in_ready   (tone_in_ready),
    .fifo_pop        (fifo_pop),
    .corr_room       (corr_room & write_room),
    .ts_valid        (ts_valid),
    .ts_first        (ts_first),
    .ts_symbol_start (ts_symbol_start),
    .ts_antenna      (ts_antenna),
    .ts_tone         (ts_tone),
    .ts_pilot        (ts_pilot),
    .ts_last         (ts_last),
    .ts_x            (ts_x),
    .ts_mx           (ts_mx),
    .ts_pilot_sign   (ts_pilot_sign),
    .pair_error      (pair_error)
  );

  // correlation
  logic [7:0] antenna_enable;
  logic [7:0] complete;
  logic       symbol_skipped;

  iqc_correlator u_correlator (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .ts_valid        (ts_valid),
    .ts_first        (ts_first),
    .ts_symbol_start (ts_symbol_start),
    .ts_antenna      (ts_antenna),
    .ts_tone         (ts_tone),
    .ts_pilot        (ts_pilot),
    .ts_last         (ts_last),
    .ts_x            (ts_x),
    .ts_mx           (ts_mx),
    .ts_pilot_sign   (ts_pilot_sign),
    .antenna_enable  (antenna_enable),
    .corr_read       (corr_read),
    .corr_address    (corr_address),
    .corr_data       (corr_data),
    .corr_done       (corr_done),
    .corr_enabled    (corr_enabled),
    .corr_release    (corr_release),
    .complete        (complete),
    .corr_room       (corr_room),
    .symbol_skipped  (symbol_skipped)
  );

  // compensation
  logic        coef_read_valid;
  logic        coef_read_first;
  logic        coef_read_symbol_start;
  logic [7:0]  coef_read_address;
  logic [63:0] coef_read_word;
  logic        compensated_valid;
  logic [31:0] compensated_data;
  logic [2:0]  compensated_antenna;
  logic [11:0] compensated_tone;
  logic        compensated_pilot;
  logic        compensated_last;

  iqc_compensator u_compensator (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .ts_valid               (ts_valid),
    .ts_first               (ts_first),
    .ts_symbol_start        (ts_symbol_start),
    .ts_antenna             (ts_antenna),
    .ts_tone                (ts_tone),
    .ts_pilot               (ts_pilot),
    .ts_last                (ts_last),
    .ts_x                   (ts_x),
    .ts_mx                  (ts_mx),
    .coef_read_valid        (coef_read_valid),
    .coef_read_first        (coef_read_first),
    .coef_read_symbol_start (coef_read_symbol_start),
    .coef_read_address      (coef_read_address),
    .coef_read_word         (coef_read_word),
    .out_valid              (compensated_valid),
    .out_data               (compensated_data),
    .out_antenna            (compensated_antenna),
    .out_tone               (compensated_tone),
    .out_pilot              (compensated_pilot),
    .out_last               (compensated_last)
  );

  // coefficient banks
  logic        coef_ring_write;
  logic [7:0]  coef_ring_address;
  logic [63:0] coef_ring_data;
  logic        coef_ring_commit;
  logic [7:0]  passthrough;
  logic [7:0]  active_bank;

  iqc_coef_bank u_coef_bank (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .read_valid        (coef_read_valid),
    .read_first        (coef_read_first),
    .read_symbol_start (coef_read_symbol_start),
    .read_address      (coef_read_address),
    .read_word         (coef_read_word),
    .coef_write        (coef_write),
    .coef_address      (coef_address),
    .coef_data         (coef_data),
    .coef_commit       (coef_commit),
    .ring_write        (coef_ring_write),
    .ring_address      (coef_ring_address),
    .ring_data         (coef_ring_data),
    .ring_commit       (coef_ring_commit),
    .write_room        (write_room),
    .passthrough       (passthrough),
    .active_bank       (active_bank)
  );

  // output link
  iqc_egress u_egress (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .in_valid         (compensated_valid),
    .in_data          (compensated_data),
    .in_antenna       (compensated_antenna),
    .in_tone          (compensated_tone),
    .in_pilot         (compensated_pilot),
    .in_last          (compensated_last),
    .fifo_pop         (fifo_pop),
    .tone_out_data    (tone_out_data),
    .tone_out_antenna (tone_out_antenna),
    .tone_out_tone    (tone_out_tone),
    .tone_out_pilot   (tone_out_pilot),
    .tone_out_last    (tone_out_last),
    .tone_out_valid   (tone_out_valid),
    .tone_out_ready   (tone_out_ready)
  );

  // ring node and registers
  logic        reg_request;
  logic        reg_write;
  logic [7:0]  reg_address;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;

  iqc_ring_node #(
    .NODE_ID (32'h49514301)
  ) u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_domain_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_start  (ring_in_start),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_start (ring_out_start),
    .ring_out_valid (ring_out_valid),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .reg_request    (reg_request),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error)
  );

  iqc_group_registers u_registers (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .reg_request       (reg_request),
    .reg_write         (reg_write),
    .reg_address       (reg_address),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .reg_error         (reg_error),
    .pair_error        (pair_error),
    .symbol_skipped    (symbol_skipped),
    .corr_done         (corr_done),
    .corr_enabled      (corr_enabled),
    .complete          (complete),
    .passthrough       (passthrough),
    .active_bank       (active_bank),
    .antenna_enable    (antenna_enable),
    .coef_ring_write   (coef_ring_write),
    .coef_ring_address (coef_ring_address),
    .coef_ring_data    (coef_ring_data),
    .coef_ring_commit  (coef_ring_commit)
  );

endmodule
