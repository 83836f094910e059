module iqc_group_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_error,
  input  logic        pair_error,
  input  logic        symbol_skipped,
  input  logic        corr_done,
  input  logic        corr_enabled,
  input  logic [7:0]  complete,
  input  logic [7:0]  passthrough,
  input  logic [7:0]  active_bank,
  output logic [7:0]  antenna_enable,
  output logic        coef_ring_write,
  output logic [7:0]  coef_ring_address,
  output logic [63:0] coef_ring_data,
  output logic        coef_ring_commit
);

  localparam logic [7:0] ANTENNA_ENABLE = 8'h04;
  localparam logic [7:0] STATUS = 8'h08;
  localparam logic [7:0] PAIR_ERRORS = 8'h0C;
  localparam logic [7:0] SKIPPED_SYMBOLS = 8'h10;
  localparam logic [7:0] COEF_ADDRESS = 8'h14;
  localparam logic [7:0] COEF_DATA_LOW = 8'h18;
  localparam logic [7:0] COEF_DATA_HIGH = 8'h1C;
  localparam logic [7:0] COEF_COMMIT = 8'h20;

  logic write_strobe;

  assign write_strobe = reg_request & reg_write;

  // control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      antenna_enable <= '0;
      coef_ring_address <= '0;
      coef_ring_data <= '0;
    end else if (write_strobe) begin
      if (reg_address == ANTENNA_ENABLE) begin
        antenna_enable <= reg_wdata[7:0];
      end
      if (reg_address == COEF_ADDRESS) begin
        coef_ring_address <= reg_wdata[7:0];
      end
      if (reg_address == COEF_DATA_LOW) begin
        coef_ring_data[31:0] <= reg_wdata;
      end
      if (reg_address == COEF_DATA_HIGH) begin
        coef_ring_data[63:32] <= reg_wdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_ring_write <= 1'b0;
      coef_ring_commit <= 1'b0;
    end else begin
      coef_ring_write <= write_strobe & (reg_address == COEF_DATA_HIGH);
      coef_ring_commit <= write_strobe & (reg_address == COEF_COMMIT) & reg_wdata[0];
    end
  end

  // event counters saturate, and an event in the cycle of a clearing write is kept
  logic [15:0] pair_errors;
  logic [15:0] skipped_symbols;
  logic        clear_pair_errors;
  logic        clear_skipped_symbols;

  assign clear_pair_errors = write_strobe & (reg_address == PAIR_ERRORS);
  assign clear_skipped_symbols = write_strobe & (reg_address == SKIPPED_SYMBOLS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_errors <= '0;
    end else if (clear_pair_errors) begin
      pair_errors <= 16'(pair_error);
    end else if (pair_error && pair_errors != 16'hFFFF) begin
      pair_errors <= pair_errors + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skipped_symbols <= '0;
    end else if (clear_skipped_symbols) begin
      skipped_symbols <= 16'(symbol_skipped);
    end else if (symbol_skipped && skipped_symbols != 16'hFFFF) begin
      skipped_symbols <= skipped_symbols + 16'd1;
    end
  end

  // read data, sampled by the node at the second edge after the request
  logic [31:0] read_value;
  logic        unknown;

  always_comb begin
    read_value = '0;
    unknown = 1'b0;
    case (reg_address)
      ANTENNA_ENABLE: read_value = {24'd0, antenna_enable};
      STATUS: read_value = {complete, active_bank, passthrough, 6'd0, corr_enabled, corr_done};
      PAIR_ERRORS: read_value = {16'd0, pair_errors};
      SKIPPED_SYMBOLS: read_value = {16'd0, skipped_symbols};
      COEF_ADDRESS: read_value = {24'd0, coef_ring_address};
      COEF_DATA_LOW: read_value = coef_ring_data[31:0];
      COEF_DATA_HIGH: read_value = coef_ring_data[63:32];
      COEF_COMMIT: read_value = '0;
      default: unknown = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
      reg_error <= 1'b0;
    end else if (reg_request) begin
      reg_rdata <= reg_write ? reg_wdata : read_value;
      reg_error <= unknown;
    end
  end

endmodule
