module iqc_crossbar (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                read_request,
  input  logic [1:0]          read_partition,
  input  logic [7:0]          read_address,
  output logic [255:0]        read_data,
  output logic                read_valid,
  input  logic                write_request,
  input  logic [1:0]          write_partition,
  input  logic [7:0]          write_address,
  input  logic [63:0]         write_data,
  input  logic                frame_end,
  output logic [3:0]          partition_done,
  output logic [3:0]          partition_enabled,
  output logic [3:0]          corr_read,
  output logic [3:0][7:0]     corr_address,
  input  logic [3:0][255:0]   corr_data,
  input  logic [3:0]          corr_done,
  input  logic [3:0]          corr_enabled,
  output logic [3:0]          corr_release,
  output logic [3:0]          coef_write,
  output logic [3:0][7:0]     coef_address,
  output logic [3:0][63:0]    coef_data,
  output logic [3:0]          coef_commit
);

  // A partition samples corr_read one edge after this register and holds
  // corr_data from its third edge after that, so the word is taken here
  // five edges after corr_read rises.
  localparam int CAPTURE_DELAY = 5;

  logic [3:0]                   read_selected;
  logic [3:0]                   write_selected;
  logic [CAPTURE_DELAY-1:0][3:0] read_pending;
  logic [3:0]                   read_returned;
  logic [3:0][255:0]            corr_word;

  for (genvar partition = 0; partition < 4; partition++) begin : g_partition
    assign read_selected[partition]  = read_request && (read_partition == 2'(partition));
    assign write_selected[partition] = write_request && (write_partition == 2'(partition));

    // towards the partition
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        corr_read[partition]    <= 1'b0;
        coef_write[partition]   <= 1'b0;
        corr_release[partition] <= 1'b0;
        coef_commit[partition]  <= 1'b0;
      end else begin
        corr_read[partition]    <= read_selected[partition];
        coef_write[partition]   <= write_selected[partition];
        corr_release[partition] <= frame_end;
        coef_commit[partition]  <= frame_end;
      end
    end

    logic coef_clk;
    logic word_clk;

    always_ff @(posedge clk) begin
      if (read_selected[partition]) begin
        corr_address[partition] <= read_address;
      end
    end

    iqc_clock_gate u_coef_gate (
      .clk         (clk),
      .enable      (write_selected[partition]),
      .test_enable (scan_en),
      .clk_gated   (coef_clk)
    );

    always_ff @(posedge coef_clk) begin
      coef_address[partition] <= write_address;
      coef_data[partition]    <= write_data;
    end

    // from the partition
    iqc_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (read_pending[CAPTURE_DELAY-2][partition]),
      .test_enable (scan_en),
      .clk_gated   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      corr_word[partition] <= corr_data[partition];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending      <= '0;
      partition_done    <= '0;
      partition_enabled <= '0;
    end else begin
      read_pending      <= {read_pending[CAPTURE_DELAY-2:0], corr_read};
      partition_done    <= corr_done;
      partition_enabled <= corr_enabled;
    end
  end

  // One partition returns at a time. read_data keeps the word of the last
  // return until the next one, because the solver reads its second word of
  // an antenna step from here.
  logic [3:0] read_source;

  assign read_returned = read_pending[CAPTURE_DELAY-1];
  assign read_valid    = |read_returned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_source <= '0;
    end else if (|read_pending[CAPTURE_DELAY-2]) begin
      read_source <= read_pending[CAPTURE_DELAY-2];
    end
  end

  always_comb begin
    read_data = '0;
    for (int partition = 0; partition < 4; partition++) begin
      if (read_source[partition]) begin
        read_data = read_data | corr_word[partition];
      end
    end
  end

endmodule
