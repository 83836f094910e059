module iqc_correlator_writeback #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic [7:0]   push_address,
  input  logic [255:0] push_data,
  input  logic         held,
  input  logic         release_memories,
  input  logic         corr_read,
  input  logic [7:0]   corr_address,
  output logic [255:0] corr_data,
  output logic [3:0]   queue_count,
  output logic         idle
);

  // write-back queue
  logic [3:0]   write_pointer;
  logic [3:0]   issue_pointer;
  logic [3:0]   retire_pointer;
  logic [255:0] entry_data [DEPTH];
  logic [7:0]   entry_address [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clock;

    iqc_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer[2:0] == 3'(i))),
      .test_enable (scan_en),
      .clk_gated   (entry_clock)
    );

    logic [255:0] stored_data;
    logic [7:0]   stored_address;

    always_ff @(posedge entry_clock) begin
      stored_data <= push_data;
      stored_address <= push_address;
    end

    assign entry_data[i] = stored_data;
    assign entry_address[i] = stored_address;
  end

  assign queue_count = write_pointer - retire_pointer;

  // engine stages
  // A read is issued at most every other cycle and never when the add stage will claim
  // the port for its write on the same edge. A read issued two cycles after the previous
  // one reaches the macro one edge before that entry's write, so the forward covers it.
  logic        unissued;
  logic        issue;
  logic        read_request;
  logic        read_data;
  logic        add_stage;
  logic        write_request;
  logic [7:0]  data_address;
  logic [7:0]  add_address;
  logic        forward;

  // with nothing older waiting, a pushed entry is issued on its own push edge
  assign unissued = write_pointer != issue_pointer;
  assign issue = (unissued | push) & ~read_request & ~add_stage;

  // a release drops every queued and in-flight write
  always_ff @(posedge clk) begin
    if (!rst_n || release_memories) begin
      write_pointer <= '0;
      issue_pointer <= '0;
      retire_pointer <= '0;
      read_request <= 1'b0;
      read_data <= 1'b0;
      add_stage <= 1'b0;
      write_request <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 4'(push);
      issue_pointer <= issue_pointer + 4'(issue);
      retire_pointer <= retire_pointer + 4'(add_stage);
      read_request <= issue;
      read_data <= read_request;
      add_stage <= read_data;
      write_request <= add_stage;
    end
  end

  // the last write is sampled on the edge that can raise corr_done, and a crossbar read
  // reaches the macro two edges after that at the earliest
  assign idle = queue_count == 4'd0;

  // crossbar read
  logic       read_pin;
  logic [7:0] address_pin;
  logic       crossbar_request;
  logic       crossbar_data;
  logic       crossbar_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pin <= 1'b0;
      crossbar_request <= 1'b0;
      crossbar_data <= 1'b0;
      crossbar_valid <= 1'b0;
    end else begin
      read_pin <= corr_read;
      crossbar_request <= read_pin;
      crossbar_data <= crossbar_request;
      crossbar_valid <= read_pin & held;
    end
  end

  always_ff @(posedge clk) begin
    address_pin <= corr_address;
  end

  // port requests
  logic         sram_ce;
  logic         sram_we;
  logic [7:0]   sram_address;
  logic [127:0] direct_rdata;
  logic [127:0] mirror_rdata;
  logic [255:0] sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= issue | add_stage | (read_pin & held);
      sram_we <= add_stage & ~release_memories;
    end
  end

  always_ff @(posedge clk) begin
    if (add_stage) begin
      sram_address <= add_address;
    end else if (issue & unissued) begin
      sram_address <= entry_address[issue_pointer[2:0]];
    end else if (issue) begin
      sram_address <= push_address;
    end else begin
      sram_address <= address_pin;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      data_address <= sram_address;
    end
    if (read_data) begin
      add_address <= data_address;
    end
  end

  iqc_sram_256x128 u_direct (
    .clk     (clk),
    .ce      (sram_ce),
    .we      (sram_we),
    .address (sram_address),
    .wdata   (sum[127:0]),
    .rdata   (direct_rdata)
  );

  iqc_sram_256x128 u_mirror (
    .clk     (clk),
    .ce      (sram_ce),
    .we      (sram_we),
    .address (sram_address),
    .wdata   (sum[255:128]),
    .rdata   (mirror_rdata)
  );

  // first-touch bits
  logic [255:0] touched;
  logic [15:0]  touch_row;
  logic [3:0]   touch_column;
  logic         touch;

  always_ff @(posedge clk) begin
    if (!rst_n || release_memories) begin
      touched <= '0;
    end else if (add_stage) begin
      touched[add_address] <= 1'b1;
    end
  end

  // The bit is looked up on the edge that the macro samples the read, in two halves of
  // the address so that the 256-way select is split across the macro's access time.
  always_ff @(posedge clk) begin
    touch_row <= touched[{sram_address[7:4], 4'd0} +: 16];
    touch_column <= sram_address[3:0];
  end

  assign touch = touch_row[touch_column];

  // read data and forward
  logic         data_clock;
  logic         sum_clock;
  logic [255:0] stored;
  logic [255:0] closed;

  assign forward = write_request & (sram_address == data_address);

  iqc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_data),
    .test_enable (scan_en),
    .clk_gated   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (forward) begin
      stored <= sum;
    end else if (touch) begin
      stored <= {mirror_rdata, direct_rdata};
    end else begin
      stored <= '0;
    end
  end

  // add and saturate
  assign closed = entry_data[retire_pointer[2:0]];

  iqc_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (add_stage),
    .test_enable (scan_en),
    .clk_gated   (sum_clock)
  );

  for (genvar j = 0; j < 16; j++) begin : g_field
    logic [16:0] wide;

    assign wide = {stored[16*j+15], stored[16*j +: 16]} + {closed[16*j+15], closed[16*j +: 16]};

    always_ff @(posedge sum_clock) begin
      if (wide[16] != wide[15]) begin
        sum[16*j +: 16] <= wide[16] ? 16'h8000 : 16'h7FFF;
      end else begin
        sum[16*j +: 16] <= wide[15:0];
      end
    end
  end

  // crossbar data, from the third edge after corr_read is sampled
  logic crossbar_clock;

  iqc_clock_gate u_crossbar_gate (
    .clk         (clk),
    .enable      (crossbar_data),
    .test_enable (scan_en),
    .clk_gated   (crossbar_clock)
  );

  logic crossbar_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crossbar_hit <= 1'b0;
    end else begin
      crossbar_hit <= crossbar_valid;
    end
  end

  always_ff @(posedge crossbar_clock) begin
    if (crossbar_hit & touch) begin
      corr_data <= {mirror_rdata, direct_rdata};
    end else begin
      corr_data <= '0;
    end
  end

  // assertions
  // The flag is low from power-up and set at the first edge in reset, so that a random
  // start state is never judged. Only the assertion reads it, and synthesis drops it.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    release_memories |=> !sram_we)
    else $error("correlation memory written after a release");

endmodule
