// Shared sizes, field positions and PN code steps of the searcher.
package nanay_pkg;

  // SIZES
  localparam int LANES = 24;                  // correlator lanes per slice, set from the first synthesis
  localparam int SLICES = 4;
  localparam int FINGERS = 12;
  localparam int GRANT_W = 75;
  localparam int RESULT_W = 58;
  localparam int BCAST_W = 128;

  // GRANT FIELDS
  localparam int G_LANE = 0;                  // [7:0]
  localparam int G_MODE = 8;                  // [9:8]
  localparam int G_PN_I = 10;                 // [24:10]
  localparam int G_PN_Q = 25;                 // [39:25]
  localparam int G_WALSH = 40;                // [45:40]
  localparam int G_WALSH_CNT = 46;            // [51:46]
  localparam int G_PHASE = 52;                // [52]
  localparam int G_SEGMENT = 53;              // [54:53]
  localparam int G_TAG = 55;                  // [70:55]
  localparam int G_NC_SHIFT = 71;             // [74:71]

  localparam logic [1:0] MODE_SEARCH = 2'd0;
  localparam logic [1:0] MODE_FINGER = 2'd1;
  localparam logic [1:0] MODE_EVDO_SEARCH = 2'd2;
  localparam logic [1:0] MODE_EVDO_FINGER = 2'd3;

  // RESULT FIELDS
  localparam int R_VALUE = 0;                 // [31:0]
  localparam int R_TAG = 32;                  // [47:32]
  localparam int R_LANE = 48;                 // [55:48]
  localparam int R_KIND = 56;                 // [57:56]

  localparam logic [1:0] KIND_ENERGY = 2'd0;
  localparam logic [1:0] KIND_FINGER_ANT0 = 2'd1;
  localparam logic [1:0] KIND_FINGER_ANT1 = 2'd2;

  // EV-DO BURST WITHIN AN EVEN HALF
  localparam int BURST_FIRST_CHIP = 208;
  localparam int BURST_LAST_CHIP = 303;

  // PN CODE STEPS
  // The linear steps of the two 15-stage registers, without the inserted zero.
  function automatic logic [14:0] pn_i_linear(input logic [14:0] s);
    return {s[13:0], s[1] ^ s[5] ^ s[6] ^ s[7] ^ s[9] ^ s[14]};
  endfunction

  function automatic logic [14:0] pn_i_linear_back(input logic [14:0] s);
    return {s[0] ^ s[2] ^ s[6] ^ s[7] ^ s[8] ^ s[10], s[14:1]};
  endfunction

  function automatic logic [14:0] pn_q_linear(input logic [14:0] s);
    return {s[13:0], s[2] ^ s[3] ^ s[4] ^ s[8] ^ s[9] ^ s[10] ^ s[11] ^ s[14]};
  endfunction

  function automatic logic [14:0] pn_q_linear_back(input logic [14:0] s);
    return {s[0] ^ s[3] ^ s[4] ^ s[5] ^ s[9] ^ s[10] ^ s[11] ^ s[12], s[14:1]};
  endfunction

  // The all-zero compares insert the zero of the standard codes, which steps 15'h4000 to 0 and 0 to 1.
  function automatic logic [14:0] pn_i_forward(input logic [14:0] s);
    return pn_i_linear(s) ^ 15'(s[13:0] == 14'd0);
  endfunction

  function automatic logic [14:0] pn_i_back(input logic [14:0] s);
    return pn_i_linear_back(s) ^ {s[14:1] == 14'd0, 14'd0};
  endfunction

  function automatic logic [14:0] pn_q_forward(input logic [14:0] s);
    return pn_q_linear(s) ^ 15'(s[13:0] == 14'd0);
  endfunction

  function automatic logic [14:0] pn_q_back(input logic [14:0] s);
    return pn_q_linear_back(s) ^ {s[14:1] == 14'd0, 14'd0};
  endfunction

  // 512-CHIP JUMP TABLES
  // A jump takes t, the state 511 linear steps on, from a constant matrix whose column b is the
  // state reached from 1 << b. Where the walk passes 15'h4000 the standard code is one chip short
  // of the linear one and ends at t. The start states of such walks are tested on the input, so
  // that the set and the matrix sit side by side rather than in series. Matrices, sets and
  // states are built at elaboration.
  localparam logic [14:0] PN_ZERO_ENTRY = 15'h4000;

  function automatic logic [14:0][14:0] pn_i_jump_matrix();
    logic [14:0][14:0] m;
    logic [14:0] s;
    for (int b = 0; b < 15; b++) begin
      s = 15'(1) << b;
      for (int n = 0; n < 511; n++) s = pn_i_linear(s);
      m[b] = s;
    end
    return m;
  endfunction

  function automatic logic [14:0][14:0] pn_q_jump_matrix();
    logic [14:0][14:0] m;
    logic [14:0] s;
    for (int b = 0; b < 15; b++) begin
      s = 15'(1) << b;
      for (int n = 0; n < 511; n++) s = pn_q_linear(s);
      m[b] = s;
    end
    return m;
  endfunction

  // States 0 to 510 linear steps before 15'h4000
  function automatic logic [32767:0] pn_i_crossing_set();
    logic [32767:0] set;
    logic [14:0] s;
    set = 32768'(1'b0);
    s = PN_ZERO_ENTRY;
    for (int n = 0; n < 511; n++) begin
      set[s] = 1'b1;
      s = pn_i_linear_back(s);
    end
    return set;
  endfunction

  function automatic logic [32767:0] pn_q_crossing_set();
    logic [32767:0] set;
    logic [14:0] s;
    set = 32768'(1'b0);
    s = PN_ZERO_ENTRY;
    for (int n = 0; n < 511; n++) begin
      set[s] = 1'b1;
      s = pn_q_linear_back(s);
    end
    return set;
  endfunction

  // State 511 linear steps before 15'h4000, whose jump ends on the inserted zero
  function automatic logic [14:0] pn_i_zero_start();
    logic [14:0] s;
    s = PN_ZERO_ENTRY;
    for (int n = 0; n < 511; n++) s = pn_i_linear_back(s);
    return s;
  endfunction

  function automatic logic [14:0] pn_q_zero_start();
    logic [14:0] s;
    s = PN_ZERO_ENTRY;
    for (int n = 0; n < 511; n++) s = pn_q_linear_back(s);
    return s;
  endfunction

  localparam logic [14:0][14:0] PN_I_JUMP = pn_i_jump_matrix();
  localparam logic [14:0][14:0] PN_Q_JUMP = pn_q_jump_matrix();
  localparam logic [32767:0] PN_I_CROSSING = pn_i_crossing_set();
  localparam logic [32767:0] PN_Q_CROSSING = pn_q_crossing_set();
  localparam logic [14:0] PN_I_ZERO_START = pn_i_zero_start();
  localparam logic [14:0] PN_Q_ZERO_START = pn_q_zero_start();
  localparam logic [14:0] PN_I_FROM_ZERO = pn_i_linear(PN_I_JUMP[14]);
  localparam logic [14:0] PN_Q_FROM_ZERO = pn_q_linear(PN_Q_JUMP[14]);

  // JUMPS
  // The state 0 follows 15'h4000, so its jump ends 512 linear steps after 15'h4000.
  function automatic logic [14:0] pn_i_jump(input logic [14:0] s);
    logic [14:0] t;
    t = '0;
    for (int b = 0; b < 15; b++) if (s[b]) t = t ^ PN_I_JUMP[b];
    if (s == '0) return PN_I_FROM_ZERO;
    if (s == PN_I_ZERO_START) return '0;
    if (PN_I_CROSSING[s]) return t;
    return pn_i_linear(t);
  endfunction

  function automatic logic [14:0] pn_q_jump(input logic [14:0] s);
    logic [14:0] t;
    t = '0;
    for (int b = 0; b < 15; b++) if (s[b]) t = t ^ PN_Q_JUMP[b];
    if (s == '0) return PN_Q_FROM_ZERO;
    if (s == PN_Q_ZERO_START) return '0;
    if (PN_Q_CROSSING[s]) return t;
    return pn_q_linear(t);
  endfunction

  // Walsh chip: 0 for +1, 1 for -1
  function automatic logic walsh_chip(input logic [5:0] index, input logic [5:0] count);
    return ^(index & count);
  endfunction

  // Energy compression to 16 bits, monotone in the energy
  function automatic logic [15:0] compress_energy(input logic [31:0] e);
    logic [4:0] p;
    p = 5'd0;
    for (int b = 0; b < 32; b++) if (e[b]) p = 5'(b);
    if (e < 32'd2048) return e[15:0];
    return {5'(p - 5'd10), 11'((e >> (p - 5'd11)) & 32'h7ff)};
  endfunction

endpackage
