module iqc_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] tone_in_data,
  input  logic [2:0]  tone_in_antenna,
  input  logic [11:0] tone_in_tone,
  input  logic        tone_in_pilot,
  input  logic        tone_in_last,
  input  logic        tone_in_valid,
  output logic        tone_in_ready,
  input  logic        fifo_pop,
  input  logic        corr_room,
  output logic        ts_valid,
  output logic        ts_first,
  output logic        ts_symbol_start,
  output logic [2:0]  ts_antenna,
  output logic [11:0] ts_tone,
  output logic        ts_pilot,
  output logic        ts_last,
  output logic [31:0] ts_x,
  output logic [31:0] ts_mx,
  output logic [7:0]  ts_pilot_sign,
  output logic        pair_error
);

  localparam int FIFO_TONES = 16;

  // link register, edge 0
  logic        link_valid;
  logic [31:0] link_data;
  logic [2:0]  link_antenna;
  logic [11:0] link_tone;
  logic        link_pilot;
  logic        link_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= tone_in_valid & tone_in_ready;
    end
  end

  always_ff @(posedge clk) begin
    link_data <= tone_in_data;
    link_antenna <= tone_in_antenna;
    link_tone <= tone_in_tone;
    link_pilot <= tone_in_pilot;
    link_last <= tone_in_last;
  end

  // pilot tag, edge 1
  logic [7:0]  link_pilot_sign;
  logic        tag_valid;
  logic        tag_first;
  logic [31:0] tag_data;
  logic [2:0]  tag_antenna;
  logic [11:0] tag_tone;
  logic [11:0] tag_mirror;
  logic        tag_pilot;
  logic        tag_last;
  logic [7:0]  tag_pilot_sign;
  logic        partner_match;
  logic        link_first;
  logic        drop;

  iqc_pilot_generator u_pilot (
    .tone       (link_tone),
    .pilot_sign (link_pilot_sign)
  );

  // the tone in the link register completes the pair held in the tag stage
  assign partner_match = link_valid & (link_antenna == tag_antenna) & (link_pilot == tag_pilot) & (link_tone == tag_mirror);
  assign link_first = link_valid & ~(tag_valid & tag_first & partner_match);
  assign drop = tag_valid & tag_first & ~partner_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      tag_first <= 1'b0;
    end else begin
      tag_valid <= link_valid;
      tag_first <= link_first;
    end
  end

  always_ff @(posedge clk) begin
    tag_data <= link_data;
    tag_antenna <= link_antenna;
    tag_tone <= link_tone;
    tag_mirror <= -link_tone;
    tag_pilot <= link_pilot;
    tag_last <= link_last;
    tag_pilot_sign <= link_pilot_sign;
  end

  // symbol tracking per antenna
  logic [7:0] symbol_pending;
  logic       stream_valid;

  assign stream_valid = tag_valid & ~drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_pending <= '0;
    end else if (stream_valid & tag_first) begin
      symbol_pending[tag_antenna] <= 1'b0;
    end else if (stream_valid & tag_last) begin
      symbol_pending[tag_antenna] <= 1'b1;
    end
  end

  // pair stream, edge 2 for a first tone and edge 3 for its partner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ts_valid <= 1'b0;
      ts_symbol_start <= 1'b0;
      pair_error <= 1'b0;
    end else begin
      ts_valid <= stream_valid;
      ts_symbol_start <= stream_valid & tag_first & symbol_pending[tag_antenna];
      pair_error <= drop;
    end
  end

  always_ff @(posedge clk) begin
    ts_first <= tag_first;
    ts_antenna <= tag_antenna;
    ts_tone <= tag_tone;
    ts_pilot <= tag_pilot;
    ts_last <= tag_last;
    ts_x <= tag_data;
    ts_mx <= tag_first ? link_data : ts_x;
    ts_pilot_sign <= tag_pilot_sign;
  end

  // fifo credit
  // Occupancy counts every tone from the tag stage until the egress reports its pop,
  // which arrives one cycle after the transfer. A dropped tone returns its credit one
  // cycle late through pair_error, off the pair compare's path. The link register and
  // the tone now at the pins are added when ready is decided.
  logic [4:0] occupancy;
  logic [4:0] committed;
  logic       fifo_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + 5'(link_valid) - 5'(pair_error) - 5'(fifo_pop);
    end
  end

  assign committed = occupancy + 5'(link_valid) + 5'(tone_in_ready);
  assign fifo_room = committed <= 5'(FIFO_TONES - 2);

  // link ready
  // Ready is lowered only under a pair's second tone, so the tone at the pins is compared
  // with the first tone in the link register. A tone that breaks the pair starts a new one
  // and keeps ready high. The mirror compare is x + y == 0 (mod 4096), written without a
  // carry chain to keep the pin path short.
  logic pin_mirror;
  logic pin_second;

  assign pin_mirror = (tone_in_tone ^ link_tone) == 12'((tone_in_tone | link_tone) << 1);
  assign pin_second = tone_in_valid & link_first & (tone_in_antenna == link_antenna) & (tone_in_pilot == link_pilot) & pin_mirror;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tone_in_ready <= 1'b0;
    end else begin
      tone_in_ready <= (tone_in_ready & ~pin_second) | (fifo_room & corr_room);
    end
  end

endmodule
