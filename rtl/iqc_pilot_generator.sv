module iqc_pilot_generator (
  input  logic [11:0] tone,
  output logic [7:0]  pilot_sign
);

  logic [10:0] size;
  logic        base_i;
  logic        base_q;
  logic        flip;
  logic        code_i;
  logic        code_q;
  logic [3:0]  walsh;

  // code of |k|, in which -2048 reads as 0
  assign size = tone[11] ? -tone[10:0] : tone[10:0];

  assign base_i = (^(size & 11'h6B5)) ^ (size[3] & size[8]) ^ (size[0] & size[6]);
  assign base_q = (^(size & 11'h52E)) ^ (size[2] & size[9]) ^ (size[5] & size[10]);

  // a negative tone takes j conj() of its mirror's code, turned over where size[2] ^ size[3] is set,
  // so that p(k) p(-k) sums to zero over every correlation group and every pair of streams
  assign flip = size[2] ^ size[3];
  assign code_i = tone[11] ? base_q ^ flip : base_i;
  assign code_q = tone[11] ? base_i ^ flip : base_q;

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
