module iqc_top_registers (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         reg_request,
  input  logic         reg_write,
  input  logic [7:0]   reg_address,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_error,
  output logic         solver_enable,
  output logic [6:0]   matrix_address,
  output logic [255:0] matrix_data,
  output logic         matrix_write,
  input  logic         frame_running,
  input  logic         stream_running,
  input  logic         frame_end
);

  localparam logic [7:0] SOLVER_CONTROL = 8'h04;
  localparam logic [7:0] SOLVER_STATUS  = 8'h08;
  localparam logic [7:0] MATRIX_ADDRESS = 8'h0C;
  localparam logic [7:0] MATRIX_DATA0   = 8'h20;
  localparam logic [7:0] MATRIX_DATA7   = 8'h3C;

  logic [15:0] frames_completed;
  logic        data_selected;
  logic [2:0]  data_word;

  assign data_selected = (reg_address[7:5] == MATRIX_DATA0[7:5]) && (reg_address[1:0] == 2'b00);
  assign data_word     = reg_address[4:2];

  // writes
  logic write_request;

  assign write_request = reg_request && reg_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      solver_enable  <= 1'b0;
      matrix_address <= '0;
      matrix_write   <= 1'b0;
    end else begin
      matrix_write <= write_request && (reg_address == MATRIX_DATA7);
      if (write_request && (reg_address == SOLVER_CONTROL)) begin
        solver_enable <= reg_wdata[0];
      end
      if (write_request && (reg_address == MATRIX_ADDRESS)) begin
        matrix_address <= reg_wdata[6:0];
      end
    end
  end

  // the gates stay open in reset so that the data words clear
  for (genvar word = 0; word < 8; word++) begin : g_data
    logic data_clk;

    iqc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write_request && data_selected && (data_word == 3'(word))) || !rst_n),
      .test_enable (scan_en),
      .clk_gated   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (!rst_n) begin
        matrix_data[32*word +: 32] <= '0;
      end else begin
        matrix_data[32*word +: 32] <= reg_wdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames_completed <= '0;
    end else if (frame_end) begin
      frames_completed <= frames_completed + 16'd1;
    end
  end

  // Read data and error are ready at the second edge after the request. A
  // write returns its own data, which the node puts into the response.
  logic [31:0] read_value;
  logic        unknown;

  always_comb begin
    read_value = '0;
    unknown    = 1'b0;
    if (data_selected) begin
      read_value = matrix_data[32*data_word +: 32];
    end else begin
      case (reg_address)
        SOLVER_CONTROL: read_value = {31'd0, solver_enable};
        SOLVER_STATUS:  read_value = {frames_completed, 14'd0, stream_running, frame_running};
        MATRIX_ADDRESS: read_value = {25'd0, matrix_address};
        default:        unknown    = 1'b1;
      endcase
    end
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
