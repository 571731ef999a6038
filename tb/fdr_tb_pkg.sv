package fdr_tb_pkg;

  // SIZES
  // The bench is built at LANES = 4 unless FDR_TB_LANES names the other legal count (make bench-lanes2)
`ifdef FDR_TB_LANES
  localparam int LANES = `FDR_TB_LANES;
`else
  localparam int LANES = 4;
`endif
  localparam int WIDTH = 32 * LANES;

  // REGISTER MAP
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_CTRL           = 12'h004;
  localparam logic [11:0] REG_STATUS         = 12'h008;
  localparam logic [11:0] REG_DRIFT          = 12'h00C;
  localparam logic [11:0] REG_TABLE_ADDR     = 12'h010;
  localparam logic [11:0] REG_TABLE_DATA     = 12'h014;
  localparam logic [11:0] REG_SLIPS_INSERTED = 12'h020;
  localparam logic [11:0] REG_SLIPS_DELETED  = 12'h024;
  localparam logic [11:0] REG_OVERFLOW_BEATS = 12'h028;
  localparam logic [11:0] REG_FRAMING_ERRORS = 12'h02C;

  localparam logic [31:0] ID_VALUE = 32'h4644_5200 | 32'(LANES);

  localparam int STATUS_CORE_RESET = 0;
  localparam int STATUS_CORE_IDLE  = 1;
  localparam int STATUS_BUSY       = 2;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  localparam int BLOCK_BEATS  = 256 / LANES;
  localparam int BLOCK_SCALE  = BLOCK_BEATS / 64;    // block time over that at LANES = 4
  localparam int RING_SAMPLES = 1024;
  localparam int START_SAMPLES = 264;    // a block and one spare ring word

  // RANDOM NUMBERS
  // Own generator, so that runs repeat exactly whatever the simulator's seed.
  function automatic logic [31:0] next_random(inout logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[63:32] ^ state[31:0];
  endfunction

  // Bijective on 32 bits, so every sample number gives its own word
  function automatic logic [31:0] scramble(input logic [31:0] value);
    logic [31:0] x;
    x = value * 32'h9E37_79B1;
    x = x ^ (x >> 15);
    x = x * 32'h85EB_CA77;
    x = x ^ (x >> 13);
    return x;
  endfunction

  function automatic logic [31:0] odd_inverse(input logic [31:0] value);
    logic [31:0] inverse;
    inverse = value;
    repeat (5)
      inverse = inverse * (32'd2 - value * inverse);
    return inverse;
  endfunction

  function automatic logic [31:0] unscramble(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 13) ^ (x >> 26);
    x = x * odd_inverse(32'h85EB_CA77);
    x = x ^ (x >> 15) ^ (x >> 30);
    x = x * odd_inverse(32'h9E37_79B1);
    return x;
  endfunction

  // ARITHMETIC
  function automatic longint sat_value(input longint value, input int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint round_even_15(input longint value);
    longint quotient;
    longint remainder;
    quotient = value >>> 15;
    remainder = value - (quotient <<< 15);
    if (remainder > 16384 || (remainder == 16384 && quotient[0]))
      quotient = quotient + 1;
    return quotient;
  endfunction

  // ROTATOR
  function automatic logic [9:0] phase_index(input int k, input logic signed [31:0] mu);
    longint ks;
    longint product;
    longint rounded;
    ks = (k < 128) ? longint'(k) : longint'(k) - 256;
    product = ks * longint'(mu);
    rounded = (product + (longint'(1) <<< 29)) >>> 30;
    return rounded[9:0];
  endfunction

  function automatic logic [31:0] rotate_word(input logic [31:0] bin, input logic [9:0] phi,
                                              input logic [31:0] table_word);
    logic signed [15:0] cos16;
    logic signed [15:0] sin16;
    logic signed [15:0] in_i;
    logic signed [15:0] in_q;
    longint c;
    longint s;
    longint cf;
    longint sf;
    longint re;
    longint im;
    logic [15:0] re16;
    logic [15:0] im16;
    cos16 = table_word[31:16];
    sin16 = table_word[15:0];
    in_i = bin[15:0];
    in_q = bin[31:16];
    c = cos16;
    s = sin16;
    case (phi[9:8])
      2'd0: begin cf = c;  sf = s;  end
      2'd1: begin cf = -s; sf = c;  end
      2'd2: begin cf = -c; sf = -s; end
      default: begin cf = s; sf = -c; end
    endcase
    re = sat_value(round_even_15(longint'(in_i) * cf + longint'(in_q) * sf), 16);
    im = sat_value(round_even_15(longint'(in_q) * cf - longint'(in_i) * sf), 16);
    re16 = re[15:0];
    im16 = im[15:0];
    return {im16, re16};
  endfunction

  // Standard quarter-wave table: Q15, rounded to nearest, clipped to 32767
  function automatic logic [31:0] standard_table_word(input int index);
    real angle;
    longint c;
    longint s;
    logic [15:0] c16;
    logic [15:0] s16;
    angle = 2.0 * 3.14159265358979323846 * real'(index) / 1024.0;
    c = longint'($floor($cos(angle) * 32768.0 + 0.5));
    s = longint'($floor($sin(angle) * 32768.0 + 0.5));
    if (c > 32767)
      c = 32767;
    if (s > 32767)
      s = 32767;
    c16 = c[15:0];
    s16 = s[15:0];
    return {c16, s16};
  endfunction

  // TIMING ACCUMULATOR
  function automatic int saturate24(input longint value);
    return int'(sat_value(value, 24));
  endfunction

  function automatic int sign24(input logic [23:0] value);
    logic signed [23:0] v;
    v = value;
    return int'(v);
  endfunction

  // One accumulator step, returning the hop (the caller clears or reloads C)
  function automatic int accumulator_step(inout logic signed [31:0] a, input logic signed [31:0] drift,
                                          input int correction);
    longint sum;
    sum = longint'(a) + longint'(drift) + (longint'(correction) <<< 8);
    if (sum >= (longint'(1) <<< 31)) begin
      sum = sum - (longint'(1) <<< 32);
      a = sum[31:0];
      return 191;
    end
    if (sum < -(longint'(1) <<< 31)) begin
      sum = sum + (longint'(1) <<< 32);
      a = sum[31:0];
      return 193;
    end
    a = sum[31:0];
    return 192;
  endfunction

endpackage
