module iqc_ring_node_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        response_error,
  output logic        reg_request,
  output logic        reg_write,
  output logic [7:0]  reg_address,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  logic request_seen;
  logic armed;
  logic sample;
  logic accept;

  iqc_sync u_sync_request (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // a request still high from before or during the core reset is never taken,
  // because armed needs the request seen low after the reset ends
  assign accept = armed & request_seen & ~acknowledge & ~reg_request & ~sample;

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      reg_request <= 1'b0;
      sample <= 1'b0;
    end else begin
      armed <= armed | ~request_seen;
      reg_request <= accept;
      sample <= reg_request;
    end
  end

  // The acknowledge has no reset and falls only with the request, so a core
  // reset right after a completed access cannot hide it from the ring end.
  // An access met by the reset before its sample edge is never acknowledged.
  always_ff @(posedge clk) begin
    acknowledge <= (acknowledge & request_seen) | (sample & rst_n);
  end

  // request fields, stable in the ring domain while the request is high
  always_ff @(posedge clk) begin
    if (accept) begin
      reg_write <= request_write;
      reg_address <= request_address;
      reg_wdata <= request_wdata;
    end
  end

  // response, held until the next access
  always_ff @(posedge clk) begin
    if (sample) begin
      response_rdata <= reg_rdata;
      response_error <= reg_error;
    end
  end

endmodule
