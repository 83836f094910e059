module iqc_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] stage;
  logic       release_q;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // plain third stage makes assertion synchronous as well
  always_ff @(posedge clk) begin
    release_q <= stage[1];
  end

  assign rst_n = release_q | test_mode;

endmodule
