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
  function automatic logic [14:0] pn_i_forward(input logic [14:0] s);
    return {s[13:0], s[1] ^ s[5] ^ s[6] ^ s[7] ^ s[9] ^ s[14]};
  endfunction

  function automatic logic [14:0] pn_i_back(input logic [14:0] s);
    return {s[0] ^ s[2] ^ s[6] ^ s[7] ^ s[8] ^ s[10], s[14:1]};
  endfunction

  function automatic logic [14:0] pn_q_forward(input logic [14:0] s);
    return {s[13:0], s[2] ^ s[3] ^ s[4] ^ s[8] ^ s[9] ^ s[10] ^ s[11] ^ s[14]};
  endfunction

  function automatic logic [14:0] pn_q_back(input logic [14:0] s);
    return {s[0] ^ s[3] ^ s[4] ^ s[5] ^ s[9] ^ s[10] ^ s[11] ^ s[12], s[14:1]};
  endfunction

  // 512-CHIP JUMP MATRICES
  // Column b of a matrix is the state reached from the unit state 1 << b.
  // Both are evaluated at elaboration, so the jump is one level of XOR trees.
  function automatic logic [14:0][14:0] pn_i_jump_matrix();
    logic [14:0][14:0] m;
    logic [14:0] s;
    for (int b = 0; b < 15; b++) begin
      s = 15'(1) << b;
      for (int n = 0; n < 512; n++) s = pn_i_forward(s);
      m[b] = s;
    end
    return m;
  endfunction

  function automatic logic [14:0][14:0] pn_q_jump_matrix();
    logic [14:0][14:0] m;
    logic [14:0] s;
    for (int b = 0; b < 15; b++) begin
      s = 15'(1) << b;
      for (int n = 0; n < 512; n++) s = pn_q_forward(s);
      m[b] = s;
    end
    return m;
  endfunction

  localparam logic [14:0][14:0] PN_I_JUMP = pn_i_jump_matrix();
  localparam logic [14:0][14:0] PN_Q_JUMP = pn_q_jump_matrix();

  function automatic logic [14:0] pn_i_jump(input logic [14:0] s);
    logic [14:0] r;
    r = '0;
    for (int b = 0; b < 15; b++) if (s[b]) r = r ^ PN_I_JUMP[b];
    return r;
  endfunction

  function automatic logic [14:0] pn_q_jump(input logic [14:0] s);
    logic [14:0] r;
    r = '0;
    for (int b = 0; b < 15; b++) if (s[b]) r = r ^ PN_Q_JUMP[b];
    return r;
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
