module iqc_tx_coef (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        frame_end,
  output logic        stream_busy,
  output logic [63:0] tx_coef_data,
  output logic [6:0]  tx_coef_index,
  output logic        tx_coef_valid,
  input  logic        tx_coef_ready
);

  // Three words of buffer, counting the output register, let a read be
  // issued from registered state alone and still send a word every cycle.
  localparam int BUFFER_WORDS = 3;

  logic        active_bank;
  logic [7:0]  read_index;
  logic        read_issue;
  logic        read_returning;
  logic [1:0]  buffer_count;
  logic [63:0] read_word;
  logic [63:0] bank_rdata [2];
  logic        pop;

  assign read_issue = stream_busy && !read_index[7]
                   && ({1'b0, buffer_count} + {2'b00, read_returning} < 3'(BUFFER_WORDS));
  assign pop        = tx_coef_valid && tx_coef_ready;

  // solver writes the inactive bank, the stream reads the active one
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       bank_active;
    logic       bank_ce;
    logic [6:0] bank_address;

    assign bank_active  = (active_bank == 1'(bank));
    assign bank_ce      = bank_active ? read_issue : write;
    assign bank_address = bank_active ? read_index[6:0] : write_address;

    iqc_sram_128x64 u_bank (
      .clk     (clk),
      .ce      (bank_ce),
      .we      (!bank_active && write),
      .address (bank_address),
      .wdata   (write_data),
      .rdata   (bank_rdata[bank])
    );
  end

  assign read_word = bank_rdata[active_bank];

  // stream control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_bank    <= 1'b0;
      stream_busy    <= 1'b0;
      read_index     <= '0;
      read_returning <= 1'b0;
      tx_coef_index  <= '0;
    end else begin
      read_returning <= read_issue;
      if (frame_end) begin
        active_bank   <= !active_bank;
        stream_busy   <= 1'b1;
        read_index    <= '0;
        tx_coef_index <= '0;
      end else begin
        if (read_issue) begin
          read_index <= read_index + 8'd1;
        end
        if (pop) begin
          tx_coef_index <= tx_coef_index + 7'd1;
          if (tx_coef_index == 7'd127) begin
            stream_busy <= 1'b0;
          end
        end
      end
    end
  end

  // prefetch buffer, entry 0 is the output register
  logic [BUFFER_WORDS-1:0][63:0] buffer;
  logic [BUFFER_WORDS-1:0]       buffer_valid;
  logic [BUFFER_WORDS-1:0][63:0] shifted;
  logic [BUFFER_WORDS-1:0]       shifted_valid;
  logic [BUFFER_WORDS-1:0][63:0] buffer_next;
  logic [BUFFER_WORDS-1:0]       buffer_valid_next;

  logic [1:0] shifted_count;

  assign shifted_count = buffer_count - 2'(pop);

  always_comb begin
    shifted       = buffer;
    shifted_valid = buffer_valid;
    if (pop) begin
      shifted       = {64'd0, buffer[BUFFER_WORDS-1:1]};
      shifted_valid = {1'b0, buffer_valid[BUFFER_WORDS-1:1]};
    end
    buffer_next       = shifted;
    buffer_valid_next = shifted_valid;
    for (int entry = 0; entry < BUFFER_WORDS; entry++) begin
      if (read_returning && (shifted_count == 2'(entry))) begin
        buffer_next[entry]       = read_word;
        buffer_valid_next[entry] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    buffer <= buffer_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= '0;
    end else begin
      buffer_valid <= buffer_valid_next;
    end
  end

  always_comb begin
    buffer_count = '0;
    for (int entry = 0; entry < BUFFER_WORDS; entry++) begin
      buffer_count = buffer_count + 2'(buffer_valid[entry]);
    end
  end

  assign tx_coef_data  = buffer[0];
  assign tx_coef_valid = buffer_valid[0];

  // assertions
  // The flag is low from power-up and set at the first edge in reset, so that a random
  // start state is never judged. Only assertions read it, and synthesis drops it.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(frame_end && stream_busy))
    else $error("frame end while the transmit stream runs");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(read_returning && shifted_count == 2'(BUFFER_WORDS)))
    else $error("transmit prefetch overflow");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    tx_coef_valid && !tx_coef_ready |=> tx_coef_valid && $stable(tx_coef_data) && $stable(tx_coef_index))
    else $error("tx_coef changed while waiting for ready");

endmodule
