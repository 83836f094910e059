package iqc_tb_pkg;

  localparam int LINKS = 4;
  localparam int ANTENNAS = 8;
  localparam int SYMBOL_TONES = 256;
  localparam int CASE_TONES = LINKS * ANTENNAS * SYMBOL_TONES;

  // ring hops in floorplan order
  localparam int HOP_TOP = 2;
  localparam int HOP_PAST_LAST = 5;

  localparam logic [31:0] GROUP_NODE_ID = 32'h4951_4301;
  localparam logic [31:0] TOP_NODE_ID = 32'h4951_4302;

  // partition registers
  localparam logic [7:0] REG_NODE_ID = 8'h00;
  localparam logic [7:0] REG_ANTENNA_ENABLE = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_PAIR_ERRORS = 8'h0C;
  localparam logic [7:0] REG_SKIPPED_SYMBOLS = 8'h10;
  localparam logic [7:0] REG_COEF_ADDRESS = 8'h14;
  localparam logic [7:0] REG_COEF_DATA_LOW = 8'h18;
  localparam logic [7:0] REG_COEF_DATA_HIGH = 8'h1C;
  localparam logic [7:0] REG_COEF_COMMIT = 8'h20;
  localparam logic [7:0] REG_RING_DROPPED = 8'hFC;

  // top registers
  localparam logic [7:0] REG_SOLVER_CONTROL = 8'h04;
  localparam logic [7:0] REG_SOLVER_STATUS = 8'h08;
  localparam logic [7:0] REG_MATRIX_ADDRESS = 8'h0C;
  localparam logic [7:0] REG_MATRIX_DATA0 = 8'h20;

  localparam int STATUS_DONE = 0;
  localparam int STATUS_IN_RESET = 1;
  localparam int STATUS_NO_REGISTER = 2;

  localparam logic [63:0] IDENTITY_WORD = 64'h4000_0000_0000_0000;

  // data sources of a stimulus tone, for the cross-check against data_out.hex
  localparam int SOURCE_OWN = 0;
  localparam int SOURCE_CASE_DATA = 1;

  typedef struct packed {
    logic [31:0] data;
    logic [2:0]  antenna;
    logic [11:0] tone;
    logic        pilot;
    logic        last;
    logic [15:0] gap;
    logic [1:0]  source;
    logic [12:0] position;
    logic        mark;
  } stimulus_t;

  typedef struct packed {
    logic [31:0] data;
    logic [31:0] partner;
    logic [2:0]  antenna;
    logic [11:0] tone;
    logic        pilot;
    logic        last;
    logic        symbol_start;
    logic [1:0]  source;
    logic [12:0] position;
    logic [31:0] in_cycle;
  } expected_t;

  function automatic int hop_of_link(int link);
    return (link < 2) ? link : link + 1;
  endfunction

  // tone order of one symbol: 0, 0, 1, -1, 2, -2, ...
  function automatic logic [11:0] tone_at(int position);
    int magnitude;
    magnitude = position / 2;
    if (position % 2 == 1 && magnitude != 0) begin
      return 12'(-magnitude);
    end
    return 12'(magnitude);
  endfunction

  function automatic logic [4:0] group_of(logic [11:0] tone);
    return tone[11:7];
  endfunction

  function automatic logic [15:0] sat16(longint value);
    if (value > 32767) begin
      return 16'sd32767;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [31:0] compensate(logic [31:0] x, logic [31:0] partner, logic [63:0] word);
    longint a_i;
    longint a_q;
    longint b_i;
    longint b_q;
    longint x_i;
    longint x_q;
    longint m_i;
    longint m_q;
    longint sum_i;
    longint sum_q;
    a_i = longint'($signed(word[63:48]));
    a_q = longint'($signed(word[47:32]));
    b_i = longint'($signed(word[31:16]));
    b_q = longint'($signed(word[15:0]));
    x_i = longint'($signed(x[31:16]));
    x_q = longint'($signed(x[15:0]));
    m_i = longint'($signed(partner[31:16]));
    m_q = longint'($signed(partner[15:0]));
    sum_i = a_i * x_i - a_q * x_q + b_i * m_i + b_q * m_q + 8192;
    sum_q = a_i * x_q + a_q * x_i + b_q * m_i - b_i * m_q + 8192;
    return {sat16(sum_i >>> 14), sat16(sum_q >>> 14)};
  endfunction

  function automatic logic [63:0] coefficient_word(logic [15:0] a_i, logic [15:0] a_q,
                                                   logic [15:0] b_i, logic [15:0] b_q);
    return {a_i, a_q, b_i, b_q};
  endfunction

endpackage
