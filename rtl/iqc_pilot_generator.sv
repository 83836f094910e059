module iqc_pilot_generator (
  input  logic [11:0] tone,
  output logic [7:0]  pilot_sign
);

  logic       code_i;
  logic       code_q;
  logic [3:0] walsh;

  assign code_i = (^(tone & 12'h6B5)) ^ (tone[3] & tone[8]) ^ (tone[0] & tone[6]);
  assign code_q = (^(tone & 12'hD2E)) ^ (tone[2] & tone[9]) ^ (tone[5] & tone[10]);

  // walsh factor of streams 0 to 3
  assign walsh[0] = 1'b0;
  assign walsh[1] = tone[0];
  assign walsh[2] = tone[1];
  assign walsh[3] = tone[0] ^ tone[1];

  for (genvar s = 0; s < 4; s++) begin : g_stream
    assign pilot_sign[2*s] = code_i ^ walsh[s];
    assign pilot_sign[2*s+1] = code_q ^ walsh[s];
  end

endmodule
