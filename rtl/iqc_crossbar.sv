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
  input  logic                frame_start,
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

  // A frame end commits new words to every antenna, which switches bank at its next
  // symbol start, up to a symbol later. No partition is shown as held within one symbol
  // after a frame end, so that the next frame's writes never meet a pending switch.
  localparam int SYMBOL_CYCLES = 43868;

  logic [3:0]                   read_selected;
  logic [3:0]                   write_selected;
  logic [CAPTURE_DELAY-1:0][3:0] read_pending;
  logic [3:0]                   read_returned;
  logic [3:0][255:0]            corr_word;
  logic [3:0]                   frame_member;
  logic [3:0]                   done_before;
  logic [15:0]                  symbol_wait;
  logic                         symbol_waiting;
  logic                         done_hidden;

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
        corr_release[partition] <= frame_end && (frame_member[partition] || !partition_enabled[partition]);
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

  // taking part in a frame
  assign done_hidden = symbol_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending       <= '0;
      partition_done     <= '0;
      partition_enabled  <= '0;
      frame_member       <= '0;
      done_before        <= '0;
      symbol_wait        <= '0;
      symbol_waiting     <= 1'b0;
    end else begin
      read_pending      <= {read_pending[CAPTURE_DELAY-2:0], corr_read};
      partition_done    <= done_hidden ? 4'd0 : corr_done;
      partition_enabled <= corr_enabled;
      // frame_start follows the start cycle, so the copy of one cycle before is latched
      done_before <= partition_done;
      if (frame_start) begin
        frame_member <= done_before;
      end
      // the flag falls with the count's last step, so the compare stays off the done path
      if (frame_end) begin
        symbol_wait        <= 16'(SYMBOL_CYCLES - 1);
        symbol_waiting     <= 1'b1;
      end else if (symbol_waiting) begin
        symbol_wait <= symbol_wait - 16'd1;
        if (symbol_wait == 16'd1) begin
          symbol_waiting <= 1'b0;
        end
      end
    end
  end

  // One partition returns at a time. read_data keeps the word of the last
  // return until the next one, because the solver reads its second word of
  // an antenna step from here. A partition outside the frame returns zero.
  logic [3:0] read_source;

  assign read_returned = read_pending[CAPTURE_DELAY-1];
  assign read_valid    = |read_returned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_source <= '0;
    end else if (|read_pending[CAPTURE_DELAY-2]) begin
      read_source <= read_pending[CAPTURE_DELAY-2] & frame_member;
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


  // assertions
  // The flag is low from power-up and set at the first edge in reset, so that a random
  // start state is never judged. Only assertions read it, and synthesis drops it.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar partition = 0; partition < 4; partition++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      (frame_end && !frame_member[partition] && partition_enabled[partition]) |=> !corr_release[partition])
      else $error("release of an enabled partition outside the frame");
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (read_valid && ((read_returned & frame_member) == '0)) |-> (read_data == '0))
    else $error("word of a partition outside the frame");

  // no frame starts within a symbol of a frame end
  logic        frame_ended;
  logic [15:0] since_end;

  always @(posedge clk) begin
    if (!rst_n) begin
      frame_ended <= 1'b0;
      since_end   <= '0;
    end else if (frame_end) begin
      frame_ended <= 1'b1;
      since_end   <= 16'd1;
    end else if (since_end != '1) begin
      since_end <= since_end + 16'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(frame_start && frame_ended && (since_end <= 16'(SYMBOL_CYCLES))))
    else $error("frame started within a symbol of a frame end");

endmodule
