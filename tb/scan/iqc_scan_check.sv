`timescale 1ns/1ps

module iqc_scan_check #(
  parameter int CHAINS = 9,
  parameter int RING_CHAIN = 8,
  parameter int PATTERN_BITS = 256,
  parameter int OVERRUN = 64
) (
  output logic              clk,
  output logic              ring_clk,
  output logic              rst_n,
  output logic              ring_rst_n,
  output logic              scan_en,
  output logic              test_mode,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real SHIFT_PERIOD = 10.0;

  // shift mode
  initial begin
    scan_en = 1'b1;
    test_mode = 1'b1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  end

  // ring_clk is offset by a quarter period so that the two domains never share an edge
  initial begin
    clk = 1'b0;
    forever begin
      #(SHIFT_PERIOD / 2.0) clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(SHIFT_PERIOD / 4.0);
    forever begin
      #(SHIFT_PERIOD / 2.0) ring_clk = ~ring_clk;
    end
  end

  // expected lengths from the chain list
  int length [CHAINS];
  bit lengths_given;

  initial begin
    lengths_given = 1;
    foreach (length[chain]) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("scan: no length for chain %0d", chain);
        lengths_given = 0;
      end
    end
    if (!lengths_given) begin
      $fatal(1, "scan: FAIL, the chain list is incomplete");
    end
  end

  bit [CHAINS-1:0] done;
  int              errors [CHAINS];
  int              found [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    logic shift_clock;
    logic pattern [PATTERN_BITS];
    logic seen [$];
    logic [31:0] lfsr;

    assign shift_clock = (chain == RING_CHAIN) ? ring_clk : clk;

    initial begin
      done[chain] = 0;
      errors[chain] = 0;
      found[chain] = -1;
      scan_in[chain] = 1'b0;

      // random pattern, a different one on every chain
      lfsr = 32'h1d872b41 ^ (32'(chain) * 32'h9e3779b9);
      foreach (pattern[bit_index]) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[bit_index] = lfsr[0];
      end

      wait (lengths_given);
      scan_in[chain] = pattern[0];

      // Bit b enters at edge b + 1 and reaches scan_out after edge b + length. Every scan
      // flop drives its successor from QN, so an odd length inverts the pattern.
      for (int shift_edge = 1; shift_edge <= length[chain] + PATTERN_BITS + OVERRUN; shift_edge++) begin
        @(posedge shift_clock);
        @(negedge shift_clock);
        seen.push_back(scan_out[chain]);
        if (shift_edge >= length[chain] && shift_edge < length[chain] + PATTERN_BITS) begin
          if (scan_out[chain] !== (pattern[shift_edge - length[chain]] ^ length[chain][0])) begin
            errors[chain]++;
          end
        end
        scan_in[chain] = (shift_edge < PATTERN_BITS) ? pattern[shift_edge] : 1'b0;
      end

      // where the pattern actually came out, for the report
      for (int delay = 1; delay + PATTERN_BITS <= seen.size() + 1 && found[chain] < 0; delay++) begin
        int matched;
        matched = 1;
        for (int bit_index = 0; bit_index < PATTERN_BITS && matched; bit_index++) begin
          if (seen[delay - 1 + bit_index] !== (pattern[bit_index] ^ delay[0])) begin
            matched = 0;
          end
        end
        if (matched) begin
          found[chain] = delay;
        end
      end
      done[chain] = 1;
    end
  end

  // report
  initial begin
    int failed;
    wait (&done);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("scan: chain %0d on %s, %0d flops, pattern out after %0d shifts", chain,
                 (chain == RING_CHAIN) ? "ring_clk" : "clk", length[chain], length[chain]);
      end else begin
        failed++;
        if (found[chain] > 0) begin
          $display("scan: chain %0d expected %0d flops, pattern out after %0d shifts", chain,
                   length[chain], found[chain]);
        end else begin
          $display("scan: chain %0d expected %0d flops, pattern never came out", chain, length[chain]);
        end
      end
    end
    if (failed > 0) begin
      $error("scan: FAIL, %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("scan: PASS, %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
