// Reference arithmetic, memory contents and records of the kvb testbench
package kvb_tb_pkg;

  // FP32 patterns
  localparam logic [31:0] FP_ZERO = 32'h0000_0000;
  localparam logic [31:0] FP_ONE = 32'h3f80_0000;
  localparam logic [31:0] FP_INFINITY = 32'h7f80_0000;
  localparam logic [31:0] FP_MINUS_INFINITY = 32'hff80_0000;

  // Register offsets and sizes of the interface
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_CREDITS = 12'h008;
  localparam logic [11:0] REG_AXI_ATTR = 12'h00c;
  localparam logic [11:0] REG_QUEUE = 12'h010;
  localparam logic [11:0] REG_RETIRED = 12'h014;
  localparam logic [11:0] REG_CONFIG = 12'h018;
  localparam logic [11:0] REG_APB_STATUS = 12'h0fc;
  localparam logic [7:0] VERSION = 8'h02;
  localparam int SLOTS = 4;

  // Wide enough for two significands aligned across the whole exponent range
  localparam int WIDE = 300;

  typedef struct packed {
    logic [31:0] max;
    logic [31:0] sum;
    logic [31:0] a;
    logic [31:0] b;
  } softmax_t;

  function automatic bit fp_is_zero(input logic [31:0] x);
    return x[30:23] == 8'h00;
  endfunction

  function automatic bit fp_is_infinity(input logic [31:0] x);
    return x[30:23] == 8'hff;
  endfunction

  function automatic logic [31:0] fp_flush(input logic [31:0] x);
    return fp_is_zero(x) ? {x[31], 31'b0} : x;
  endfunction

  // Round significand * 2**scale to 24 bits, nearest even, with an unbounded
  // exponent. A result below 2**-126 after rounding is written as zero.
  function automatic logic [31:0] fp_round(input bit sign, input int scale, input logic [WIDE-1:0] significand);
    int lead;
    int drop;
    int exponent;
    logic [WIDE-1:0] kept;
    logic [WIDE-1:0] rest;
    logic [WIDE-1:0] half;

    if (significand == '0) return {sign, 31'b0};
    lead = WIDE - 1;
    while (!significand[lead]) lead--;

    drop = lead - 23;
    if (drop > 0) begin
      kept = significand >> drop;
      rest = significand & ((WIDE'(1) << drop) - 1);
      half = WIDE'(1) << (drop - 1);
      if (rest > half || (rest == half && kept[0])) kept = kept + 1;
      if (kept[24]) begin
        kept = kept >> 1;
        drop++;
      end
    end else begin
      kept = significand << (-drop);
    end

    exponent = scale + drop + 23 + 127;
    if (exponent >= 255) return {sign, FP_INFINITY[30:0]};
    if (exponent <= 0) return {sign, 31'b0};
    return {sign, exponent[7:0], kept[22:0]};
  endfunction

  function automatic logic [31:0] fp_add(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] x;
    logic [31:0] y;
    int lowest;
    logic [WIDE-1:0] x_value;
    logic [WIDE-1:0] y_value;

    x = fp_flush(a);
    y = fp_flush(b);
    if (fp_is_infinity(x)) return x;
    if (fp_is_infinity(y)) return y;
    if (fp_is_zero(x) && fp_is_zero(y)) return {x[31] & y[31], 31'b0};
    if (fp_is_zero(x)) return y;
    if (fp_is_zero(y)) return x;

    lowest = (x[30:23] < y[30:23]) ? x[30:23] : y[30:23];
    x_value = WIDE'({1'b1, x[22:0]}) << (x[30:23] - lowest);
    y_value = WIDE'({1'b1, y[22:0]}) << (y[30:23] - lowest);
    if (x[31] == y[31]) return fp_round(x[31], lowest - 150, x_value + y_value);
    if (x_value == y_value) return FP_ZERO;
    if (x_value > y_value) return fp_round(x[31], lowest - 150, x_value - y_value);
    return fp_round(y[31], lowest - 150, y_value - x_value);
  endfunction

  function automatic logic [31:0] fp_subtract(input logic [31:0] a, input logic [31:0] b);
    return fp_add(a, {~b[31], b[30:0]});
  endfunction

  // Infinity times zero gives zero, as the specification settles it
  function automatic logic [31:0] fp_multiply(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] x;
    logic [31:0] y;
    bit sign;

    x = fp_flush(a);
    y = fp_flush(b);
    sign = x[31] ^ y[31];
    if (fp_is_zero(x) || fp_is_zero(y)) return {sign, 31'b0};
    if (fp_is_infinity(x) || fp_is_infinity(y)) return {sign, FP_INFINITY[30:0]};
    return fp_round(sign, int'(x[30:23]) + int'(y[30:23]) - 300, WIDE'({1'b1, x[22:0]}) * WIDE'({1'b1, y[22:0]}));
  endfunction

  function automatic bit fp_less(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] x;
    logic [31:0] y;

    x = fp_flush(a);
    y = fp_flush(b);
    if (fp_is_zero(x) && fp_is_zero(y)) return 1'b0;
    if (x[31] != y[31]) return x[31];
    return x[31] ? (x[30:0] > y[30:0]) : (x[30:0] < y[30:0]);
  endfunction

  // T[n] = round(2**(n/64) * 2**23)
  function automatic int power_table(input int n);
    return int'($floor((2.0 ** (real'(n) / 64.0)) * 8388608.0 + 0.5));
  endfunction

  // p(d) = 2**d for d <= 0, by table and linear interpolation
  function automatic logic [31:0] fp_power_of_two(input logic [31:0] d);
    int exponent;
    int shift;
    longint significand;
    longint magnitude;
    int x;
    int i;
    int f;
    int k;
    int r;
    int q;

    exponent = d[30:23];
    if (exponent == 255) return FP_ZERO;
    if (exponent >= 134) return FP_ZERO;
    if (exponent == 0) begin
      magnitude = 0;
    end else begin
      significand = {40'b0, 1'b1, d[22:0]};
      shift = 134 - exponent;
      if (shift >= 40) magnitude = 1;
      else magnitude = (significand + (64'd1 << shift) - 1) >>> shift;
    end
    if (magnitude > 8257536) return FP_ZERO;

    x = -int'(magnitude);
    i = x >>> 16;
    f = x & 32'h0000_ffff;
    k = f >> 10;
    r = f & 1023;
    q = power_table(k) + (((power_table(k + 1) - power_table(k)) * r) >>> 10);
    return {1'b0, 8'(i + 127), 23'(q - 8388608)};
  endfunction

  // A return outside the contract, which sets STATUS.SCORE_VALUE: t NaN or plus infinity, or s NaN
  function automatic bit score_value_error(input logic [31:0] score_max, input logic [31:0] score_sum);
    bit max_nan;
    bit sum_nan;
    max_nan = score_max[30:23] == 8'hff && score_max[22:0] != '0;
    sum_nan = score_sum[30:23] == 8'hff && score_sum[22:0] != '0;
    return max_nan || score_max == FP_INFINITY || sum_nan;
  endfunction

  // One return for one state row
  function automatic softmax_t softmax_update(input bit first_page, input logic [31:0] max, input logic [31:0] sum,
                                              input logic [31:0] score_max, input logic [31:0] score_sum);
    softmax_t result;
    logic [31:0] m;
    logic [31:0] l;
    logic [31:0] t;
    logic [31:0] s;
    logic [31:0] d;
    logic [31:0] p;

    m = fp_flush(max);
    l = fp_flush(sum);
    t = fp_flush(score_max);
    s = fp_flush({1'b0, score_sum[30:0]});
    if (score_value_error(score_max, score_sum)) t = FP_MINUS_INFINITY;

    if (first_page && t == FP_MINUS_INFINITY) begin
      result = '{max: FP_MINUS_INFINITY, sum: FP_ZERO, a: FP_ZERO, b: FP_ZERO};
    end else if (first_page) begin
      result = '{max: t, sum: s, a: FP_ZERO, b: FP_ONE};
    end else if (t == FP_MINUS_INFINITY) begin
      result = '{max: m, sum: l, a: FP_ONE, b: FP_ZERO};
    end else if (m == FP_MINUS_INFINITY) begin
      result = '{max: t, sum: s, a: FP_ZERO, b: FP_ONE};
    end else begin
      d = fp_subtract(m, t) | 32'h8000_0000;
      p = fp_power_of_two(d);
      if (!fp_less(m, t)) result = '{max: m, sum: fp_add(l, fp_multiply(s, p)), a: FP_ONE, b: p};
      else result = '{max: t, sum: fp_add(fp_multiply(l, p), s), a: p, b: FP_ONE};
    end
    return result;
  endfunction

  // Memory contents: every 64-bit word is a hash of its address
  function automatic logic [63:0] mix(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9e37_79b9_7f4a_7c15;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [255:0] memory_beat(input logic [39:0] address);
    logic [255:0] beat;
    for (int word = 0; word < 4; word++) begin
      beat[64*word +: 64] = mix({27'b0, address[39:5], 2'(word)});
    end
    return beat;
  endfunction

  // Stream beat j of a block: R beats 2j (low) and 2j+1 (high)
  function automatic logic [511:0] stream_beat(input logic [28:0] block, input int beat);
    logic [39:0] base;
    base = {block, 11'b0} + 40'(64 * beat);
    return {memory_beat(base + 40'd32), memory_beat(base)};
  endfunction

  class Random;
    logic [63:0] state;

    function new(input logic [63:0] seed);
      state = seed;
    endfunction

    function logic [63:0] next();
      state = state + 1;
      return mix(state);
    endfunction

    function int below(input int limit);
      if (limit <= 1) return 0;
      return int'(next() % 64'(limit));
    endfunction

    function bit percent(input int chance);
      return below(100) < chance;
    endfunction
  endclass

  class Page;
    int index;
    logic [28:0] k_block;
    logic [28:0] v_block;
    int tiles;
    bit first_page;
    bit last_page;
    int error_beat [2];
    longint landed [2][32];
    bit final_v_started;
    int score_latency;
    bit error_shown [2];
    longint error_landed [2];
    longint first_read [2];
    logic [95:0] expected_row [int];

    function new();
      index = -1;
      score_latency = -1;
      error_beat = '{64, 64};
      for (int half = 0; half < 2; half++) begin
        for (int beat = 0; beat < 32; beat++) landed[half][beat] = -1;
      end
      final_v_started = 1'b0;
      error_shown = '{1'b0, 1'b0};
      error_landed = '{-1, -1};
      first_read = '{-1, -1};
    endfunction

    function logic [63:0] descriptor();
      return {2'b00, last_page, first_page, 2'(tiles - 1), v_block, k_block};
    endfunction
  endclass

  class Pass;
    Page page;
    int tile;
    int context_number;
    int beats [2];
    longint last_beat [2];
    int returns;
    int rescales;
    int v_credited;
    longint last_rescale;
    bit answered;

    function new(input Page owner, input int tile_number, input int context_index);
      page = owner;
      tile = tile_number;
      context_number = context_index;
      beats = '{0, 0};
      last_beat = '{-1, -1};
      returns = 0;
      rescales = 0;
      v_credited = 0;
      last_rescale = -100;
      answered = 1'b0;
    endfunction
  endclass

  class RescaleRow;
    Pass pass;
    int row;
    logic [95:0] data;
    logic [31:0] score_max;
    logic [31:0] score_sum;
  endclass

  class Burst;
    int number;
    Page page;
    int half;
    int beat;
    longint ready;
    int response;
    bit late_error;
    int error_at;
    int last_fault;
    bit paused;
    bit split;
  endclass

  class ScoreJob;
    int context_number;
    int tile;
    int number;
    longint start;
  endclass

endpackage
