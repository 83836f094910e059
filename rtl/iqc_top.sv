module iqc_top (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out,
  input  logic [31:0] tone_in0_data,
  input  logic [2:0]  tone_in0_antenna,
  input  logic [11:0] tone_in0_tone,
  input  logic        tone_in0_pilot,
  input  logic        tone_in0_last,
  input  logic        tone_in0_valid,
  output logic        tone_in0_ready,
  input  logic [31:0] tone_in1_data,
  input  logic [2:0]  tone_in1_antenna,
  input  logic [11:0] tone_in1_tone,
  input  logic        tone_in1_pilot,
  input  logic        tone_in1_last,
  input  logic        tone_in1_valid,
  output logic        tone_in1_ready,
  input  logic [31:0] tone_in2_data,
  input  logic [2:0]  tone_in2_antenna,
  input  logic [11:0] tone_in2_tone,
  input  logic        tone_in2_pilot,
  input  logic        tone_in2_last,
  input  logic        tone_in2_valid,
  output logic        tone_in2_ready,
  input  logic [31:0] tone_in3_data,
  input  logic [2:0]  tone_in3_antenna,
  input  logic [11:0] tone_in3_tone,
  input  logic        tone_in3_pilot,
  input  logic        tone_in3_last,
  input  logic        tone_in3_valid,
  output logic        tone_in3_ready,
  output logic [31:0] tone_out0_data,
  output logic [2:0]  tone_out0_antenna,
  output logic [11:0] tone_out0_tone,
  output logic        tone_out0_pilot,
  output logic        tone_out0_last,
  output logic        tone_out0_valid,
  input  logic        tone_out0_ready,
  output logic [31:0] tone_out1_data,
  output logic [2:0]  tone_out1_antenna,
  output logic [11:0] tone_out1_tone,
  output logic        tone_out1_pilot,
  output logic        tone_out1_last,
  output logic        tone_out1_valid,
  input  logic        tone_out1_ready,
  output logic [31:0] tone_out2_data,
  output logic [2:0]  tone_out2_antenna,
  output logic [11:0] tone_out2_tone,
  output logic        tone_out2_pilot,
  output logic        tone_out2_last,
  output logic        tone_out2_valid,
  input  logic        tone_out2_ready,
  output logic [31:0] tone_out3_data,
  output logic [2:0]  tone_out3_antenna,
  output logic [11:0] tone_out3_tone,
  output logic        tone_out3_pilot,
  output logic        tone_out3_last,
  output logic        tone_out3_valid,
  input  logic        tone_out3_ready,
  output logic [63:0] tx_coef_data,
  output logic [6:0]  tx_coef_index,
  output logic        tx_coef_valid,
  input  logic        tx_coef_ready,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_start,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_start,
  output logic        ring_out_valid
);

  logic core_rst_n;
  logic ring_domain_rst_n;

  // resets of the top's own logic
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

  // partition links
  logic [3:0]        corr_read;
  logic [3:0][7:0]   corr_address;
  logic [3:0][255:0] corr_data;
  logic [3:0]        corr_done;
  logic [3:0]        corr_enabled;
  logic [3:0]        corr_release;
  logic [3:0]        coef_write;
  logic [3:0][7:0]   coef_address;
  logic [3:0][63:0]  coef_data;
  logic [3:0]        coef_commit;
  logic [4:0][8:0]   scan_link;

  // ring links, in floorplan order with the top node between rows 1 and 2
  logic [5:0][7:0] ring_link_data;
  logic [5:0]      ring_link_start;
  logic [5:0]      ring_link_valid;

  assign ring_link_data[0] = ring_in_data;
  assign ring_link_start[0] = ring_in_start;
  assign ring_link_valid[0] = ring_in_valid;
  assign ring_out_data = ring_link_data[5];
  assign ring_out_start = ring_link_start[5];
  assign ring_out_valid = ring_link_valid[5];

  // scan chains pass the four partitions in row order. The band's own segment
  // is stitched between u_group1 and u_group2 after placement.
  assign scan_link[0] = scan_in;
  assign scan_out = scan_link[4];

  iqc_group u_group0 (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_link[0]),
    .scan_out         (scan_link[1]),
    .tone_in_data     (tone_in0_data),
    .tone_in_antenna  (tone_in0_antenna),
    .tone_in_tone     (tone_in0_tone),
    .tone_in_pilot    (tone_in0_pilot),
    .tone_in_last     (tone_in0_last),
    .tone_in_valid    (tone_in0_valid),
    .tone_in_ready    (tone_in0_ready),
    .tone_out_data    (tone_out0_data),
    .tone_out_antenna (tone_out0_antenna),
    .tone_out_tone    (tone_out0_tone),
    .tone_out_pilot   (tone_out0_pilot),
    .tone_out_last    (tone_out0_last),
    .tone_out_valid   (tone_out0_valid),
    .tone_out_ready   (tone_out0_ready),
    .corr_read        (corr_read[0]),
    .corr_address     (corr_address[0]),
    .corr_data        (corr_data[0]),
    .corr_done        (corr_done[0]),
    .corr_enabled     (corr_enabled[0]),
    .corr_release     (corr_release[0]),
    .coef_write       (coef_write[0]),
    .coef_address     (coef_address[0]),
    .coef_data        (coef_data[0]),
    .coef_commit      (coef_commit[0]),
    .ring_in_data     (ring_link_data[0]),
    .ring_in_start    (ring_link_start[0]),
    .ring_in_valid    (ring_link_valid[0]),
    .ring_out_data    (ring_link_data[1]),
    .ring_out_start   (ring_link_start[1]),
    .ring_out_valid   (ring_link_valid[1])
  );

  iqc_group u_group1 (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_link[1]),
    .scan_out         (scan_link[2]),
    .tone_in_data     (tone_in1_data),
    .tone_in_antenna  (tone_in1_antenna),
    .tone_in_tone     (tone_in1_tone),
    .tone_in_pilot    (tone_in1_pilot),
    .tone_in_last     (tone_in1_last),
    .tone_in_valid    (tone_in1_valid),
    .tone_in_ready    (tone_in1_ready),
    .tone_out_data    (tone_out1_data),
    .tone_out_antenna (tone_out1_antenna),
    .tone_out_tone    (tone_out1_tone),
    .tone_out_pilot   (tone_out1_pilot),
    .tone_out_last    (tone_out1_last),
    .tone_out_valid   (tone_out1_valid),
    .tone_out_ready   (tone_out1_ready),
    .corr_read        (corr_read[1]),
    .corr_address     (corr_address[1]),
    .corr_data        (corr_data[1]),
    .corr_done        (corr_done[1]),
    .corr_enabled     (corr_enabled[1]),
    .corr_release     (corr_release[1]),
    .coef_write       (coef_write[1]),
    .coef_address     (coef_address[1]),
    .coef_data        (coef_data[1]),
    .coef_commit      (coef_commit[1]),
    .ring_in_data     (ring_link_data[1]),
    .ring_in_start    (ring_link_start[1]),
    .ring_in_valid    (ring_link_valid[1]),
    .ring_out_data    (ring_link_data[2]),
    .ring_out_start   (ring_link_start[2]),
    .ring_out_valid   (ring_link_valid[2])
  );

  // top node and register bus
  logic        reg_request;
  logic        reg_write;
  logic [7:0]  reg_address;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;

  iqc_ring_node #(
    .NODE_ID (32'h49514302)
  ) u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_domain_rst_n),
    .ring_in_data   (ring_link_data[2]),
    .ring_in_start  (ring_link_start[2]),
    .ring_in_valid  (ring_link_valid[2]),
    .ring_out_data  (ring_link_data[3]),
    .ring_out_start (ring_link_start[3]),
    .ring_out_valid (ring_link_valid[3]),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .reg_request    (reg_request),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error)
  );

  iqc_group u_group2 (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_link[2]),
    .scan_out         (scan_link[3]),
    .tone_in_data     (tone_in2_data),
    .tone_in_antenna  (tone_in2_antenna),
    .tone_in_tone     (tone_in2_tone),
    .tone_in_pilot    (tone_in2_pilot),
    .tone_in_last     (tone_in2_last),
    .tone_in_valid    (tone_in2_valid),
    .tone_in_ready    (tone_in2_ready),
    .tone_out_data    (tone_out2_data),
    .tone_out_antenna (tone_out2_antenna),
    .tone_out_tone    (tone_out2_tone),
    .tone_out_pilot   (tone_out2_pilot),
    .tone_out_last    (tone_out2_last),
    .tone_out_valid   (tone_out2_valid),
    .tone_out_ready   (tone_out2_ready),
    .corr_read        (corr_read[2]),
    .corr_address     (corr_address[2]),
    .corr_data        (corr_data[2]),
    .corr_done        (corr_done[2]),
    .corr_enabled     (corr_enabled[2]),
    .corr_release     (corr_release[2]),
    .coef_write       (coef_write[2]),
    .coef_address     (coef_address[2]),
    .coef_data        (coef_data[2]),
    .coef_commit      (coef_commit[2]),
    .ring_in_data     (ring_link_data[3]),
    .ring_in_start    (ring_link_start[3]),
    .ring_in_valid    (ring_link_valid[3]),
    .ring_out_data    (ring_link_data[4]),
    .ring_out_start   (ring_link_start[4]),
    .ring_out_valid   (ring_link_valid[4])
  );

  iqc_group u_group3 (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_link[3]),
    .scan_out         (scan_link[4]),
    .tone_in_data     (tone_in3_data),
    .tone_in_antenna  (tone_in3_antenna),
    .tone_in_tone     (tone_in3_tone),
    .tone_in_pilot    (tone_in3_pilot),
    .tone_in_last     (tone_in3_last),
    .tone_in_valid    (tone_in3_valid),
    .tone_in_ready    (tone_in3_ready),
    .tone_out_data    (tone_out3_data),
    .tone_out_antenna (tone_out3_antenna),
    .tone_out_tone    (tone_out3_tone),
    .tone_out_pilot   (tone_out3_pilot),
    .tone_out_last    (tone_out3_last),
    .tone_out_valid   (tone_out3_valid),
    .tone_out_ready   (tone_out3_ready),
    .corr_read        (corr_read[3]),
    .corr_address     (corr_address[3]),
    .corr_data        (corr_data[3]),
    .corr_done        (corr_done[3]),
    .corr_enabled     (corr_enabled[3]),
    .corr_release     (corr_release[3]),
    .coef_write       (coef_write[3]),
    .coef_address     (coef_address[3]),
    .coef_data        (coef_data[3]),
    .coef_commit      (coef_commit[3]),
    .ring_in_data     (ring_link_data[4]),
    .ring_in_start    (ring_link_start[4]),
    .ring_in_valid    (ring_link_valid[4]),
    .ring_out_data    (ring_link_data[5]),
    .ring_out_start   (ring_link_start[5]),
    .ring_out_valid   (ring_link_valid[5])
  );

  // solver and its ports to the partitions
  logic [3:0]   partition_done;
  logic [3:0]   partition_enabled;
  logic         corr_read_request;
  logic [1:0]   corr_read_partition;
  logic [7:0]   corr_read_address;
  logic [255:0] corr_read_data;
  logic         corr_read_valid;
  logic         coef_write_request;
  logic [1:0]   coef_write_partition;
  logic [7:0]   coef_write_address;
  logic [63:0]  coef_write_data;
  logic         frame_end;
  logic         frame_start;
  logic         tx_write;
  logic [6:0]   tx_write_address;
  logic [63:0]  tx_write_data;
  logic         tx_stream_busy;

  iqc_solver u_solver (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .reg_request          (reg_request),
    .reg_write            (reg_write),
    .reg_address          (reg_address),
    .reg_wdata            (reg_wdata),
    .reg_rdata            (reg_rdata),
    .reg_error            (reg_error),
    .partition_done       (partition_done),
    .partition_enabled    (partition_enabled),
    .corr_read_request    (corr_read_request),
    .corr_read_partition  (corr_read_partition),
    .corr_read_address    (corr_read_address),
    .corr_read_data       (corr_read_data),
    .corr_read_valid      (corr_read_valid),
    .coef_write_request   (coef_write_request),
    .coef_write_partition (coef_write_partition),
    .coef_write_address   (coef_write_address),
    .coef_write_data      (coef_write_data),
    .frame_end            (frame_end),
    .frame_start          (frame_start),
    .tx_write             (tx_write),
    .tx_write_address     (tx_write_address),
    .tx_write_data        (tx_write_data),
    .tx_stream_busy       (tx_stream_busy)
  );

  iqc_crossbar u_crossbar (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .read_request      (corr_read_request),
    .read_partition    (corr_read_partition),
    .read_address      (corr_read_address),
    .read_data         (corr_read_data),
    .read_valid        (corr_read_valid),
    .write_request     (coef_write_request),
    .write_partition   (coef_write_partition),
    .write_address     (coef_write_address),
    .write_data        (coef_write_data),
    .frame_end         (frame_end),
    .frame_start       (frame_start),
    .partition_done    (partition_done),
    .partition_enabled (partition_enabled),
    .corr_read         (corr_read),
    .corr_address      (corr_address),
    .corr_data         (corr_data),
    .corr_done         (corr_done),
    .corr_enabled      (corr_enabled),
    .corr_release      (corr_release),
    .coef_write        (coef_write),
    .coef_address      (coef_address),
    .coef_data         (coef_data),
    .coef_commit       (coef_commit)
  );

  iqc_tx_coef u_tx_coef (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .write         (tx_write),
    .write_address (tx_write_address),
    .write_data    (tx_write_data),
    .frame_end     (frame_end),
    .stream_busy   (tx_stream_busy),
    .tx_coef_data  (tx_coef_data),
    .tx_coef_index (tx_coef_index),
    .tx_coef_valid (tx_coef_valid),
    .tx_coef_ready (tx_coef_ready)
  );
endmodule
