`timescale 1ns/1ps

module iqc_xcheck_tb;

  localparam real CLK_PERIOD = 0.8138;
  localparam real RING_PERIOD = 6.5104;
  localparam int RESET_RING_CYCLES = 4;
  localparam int CHECK_CYCLES = 400;
  localparam int CONTROLS = 11;

  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;
  logic [31:0] tone_in0_data;
  logic [2:0]  tone_in0_antenna;
  logic [11:0] tone_in0_tone;
  logic        tone_in0_pilot;
  logic        tone_in0_last;
  logic        tone_in0_valid;
  logic        tone_in0_ready;
  logic [31:0] tone_in1_data;
  logic [2:0]  tone_in1_antenna;
  logic [11:0] tone_in1_tone;
  logic        tone_in1_pilot;
  logic        tone_in1_last;
  logic        tone_in1_valid;
  logic        tone_in1_ready;
  logic [31:0] tone_in2_data;
  logic [2:0]  tone_in2_antenna;
  logic [11:0] tone_in2_tone;
  logic        tone_in2_pilot;
  logic        tone_in2_last;
  logic        tone_in2_valid;
  logic        tone_in2_ready;
  logic [31:0] tone_in3_data;
  logic [2:0]  tone_in3_antenna;
  logic [11:0] tone_in3_tone;
  logic        tone_in3_pilot;
  logic        tone_in3_last;
  logic        tone_in3_valid;
  logic        tone_in3_ready;
  logic [31:0] tone_out0_data;
  logic [2:0]  tone_out0_antenna;
  logic [11:0] tone_out0_tone;
  logic        tone_out0_pilot;
  logic        tone_out0_last;
  logic        tone_out0_valid;
  logic        tone_out0_ready;
  logic [31:0] tone_out1_data;
  logic [2:0]  tone_out1_antenna;
  logic [11:0] tone_out1_tone;
  logic        tone_out1_pilot;
  logic        tone_out1_last;
  logic        tone_out1_valid;
  logic        tone_out1_ready;
  logic [31:0] tone_out2_data;
  logic [2:0]  tone_out2_antenna;
  logic [11:0] tone_out2_tone;
  logic        tone_out2_pilot;
  logic        tone_out2_last;
  logic        tone_out2_valid;
  logic        tone_out2_ready;
  logic [31:0] tone_out3_data;
  logic [2:0]  tone_out3_antenna;
  logic [11:0] tone_out3_tone;
  logic        tone_out3_pilot;
  logic        tone_out3_last;
  logic        tone_out3_valid;
  logic        tone_out3_ready;
  logic [63:0] tx_coef_data;
  logic [6:0]  tx_coef_index;
  logic        tx_coef_valid;
  logic        tx_coef_ready;
  logic [7:0]  ring_in_data;
  logic        ring_in_start;
  logic        ring_in_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_start;
  logic        ring_out_valid;

  iqc_top dut (.*);

  // Clocks stay unknown until the reset pins fall. An edge before that would only fire the
  // design's own assertions, whose disable condition is then unknown.
  localparam real RESET_START = 5.0;

  initial begin
    #RESET_START;
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD / 2.0) clk = ~clk;
    end
  end

  initial begin
    #(RESET_START + 0.3);
    ring_clk = 1'b0;
    forever begin
      #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    end
  end

  // control outputs under check
  logic  control [CONTROLS];
  string control_name [CONTROLS];

  assign control[0] = tone_in0_ready;
  assign control[1] = tone_in1_ready;
  assign control[2] = tone_in2_ready;
  assign control[3] = tone_in3_ready;
  assign control[4] = tone_out0_valid;
  assign control[5] = tone_out1_valid;
  assign control[6] = tone_out2_valid;
  assign control[7] = tone_out3_valid;
  assign control[8] = tx_coef_valid;
  assign control[9] = ring_out_valid;
  assign control[10] = ring_out_start;

  initial begin
    control_name = '{"tone_in0_ready", "tone_in1_ready", "tone_in2_ready", "tone_in3_ready",
                     "tone_out0_valid", "tone_out1_valid", "tone_out2_valid", "tone_out3_valid",
                     "tx_coef_valid", "ring_out_valid", "ring_out_start"};
  end

  // reset from an unknown start
  // test_mode masks both stages of every reset synchronizer, so the mode pins are set
  // together with the reset. Data and handshake inputs stay unknown until it ends.
  bit checking;

  initial begin
    checking = 0;
    #RESET_START;
    scan_en = 1'b0;
    test_mode = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;

    #(RESET_RING_CYCLES * RING_PERIOD);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_in = '0;
    tone_in0_data = '0;
    tone_in0_antenna = '0;
    tone_in0_tone = '0;
    tone_in0_pilot = 1'b0;
    tone_in0_last = 1'b0;
    tone_in0_valid = 1'b0;
    tone_in1_data = '0;
    tone_in1_antenna = '0;
    tone_in1_tone = '0;
    tone_in1_pilot = 1'b0;
    tone_in1_last = 1'b0;
    tone_in1_valid = 1'b0;
    tone_in2_data = '0;
    tone_in2_antenna = '0;
    tone_in2_tone = '0;
    tone_in2_pilot = 1'b0;
    tone_in2_last = 1'b0;
    tone_in2_valid = 1'b0;
    tone_in3_data = '0;
    tone_in3_antenna = '0;
    tone_in3_tone = '0;
    tone_in3_pilot = 1'b0;
    tone_in3_last = 1'b0;
    tone_in3_valid = 1'b0;
    tone_out0_ready = 1'b1;
    tone_out1_ready = 1'b1;
    tone_out2_ready = 1'b1;
    tone_out3_ready = 1'b1;
    tx_coef_ready = 1'b1;
    ring_in_data = '0;
    ring_in_start = 1'b0;
    ring_in_valid = 1'b0;
    checking = 1;
  end

  // check from the reset pins' release, while both domains are still in reset
  int  unknown_count [CONTROLS];
  real first_unknown [CONTROLS];
  int  cycle;

  initial begin
    foreach (unknown_count[i]) begin
      unknown_count[i] = 0;
    end
    wait (checking);
    for (cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      foreach (control[i]) begin
        if ($isunknown(control[i])) begin
          if (unknown_count[i] == 0) begin
            first_unknown[i] = $realtime;
          end
          unknown_count[i]++;
        end
      end
    end
    report();
    $finish;
  end

  task automatic report();
    int failed;
    failed = 0;
    foreach (control[i]) begin
      if (unknown_count[i] > 0) begin
        $display("xcheck: %s unknown in %0d of %0d cycles, first at %.3f ns",
                 control_name[i], unknown_count[i], CHECK_CYCLES, first_unknown[i]);
        failed++;
      end
    end
    if (failed > 0) begin
      $error("xcheck: FAIL, %0d of %0d control outputs unknown after reset", failed, CONTROLS);
    end else begin
      $display("xcheck: PASS, %0d control outputs known for %0d clk cycles after reset",
               CONTROLS, CHECK_CYCLES);
    end
  endtask

endmodule
