`timescale 1ns/1ps
// Code tables and arithmetic of the searcher reference.
package srch_bench_pkg;

  localparam int PN_PERIOD = 32768;

  bit pn_i_seq [PN_PERIOD];
  bit pn_q_seq [PN_PERIOD];
  logic [14:0] pn_i_state [PN_PERIOD];   // state G(p), taken from the chip table
  logic [14:0] pn_q_state [PN_PERIOD];

  // Code position of system chip 0. Position 0 is the chip of state 0x0001, so the inserted
  // zero is the chip at position PN_PERIOD - 1.
  longint code_origin = 0;

  // PN STEPS
  // The extra term inserts the zero after the run of 14 zeros, and takes it out going back.
  function automatic logic [14:0] i_forward(input logic [14:0] s);
    return {s[13:0], s[1] ^ s[5] ^ s[6] ^ s[7] ^ s[9] ^ s[14] ^ (s[13:0] == 14'd0)};
  endfunction

  function automatic logic [14:0] i_back(input logic [14:0] s);
    return {s[0] ^ s[2] ^ s[6] ^ s[7] ^ s[8] ^ s[10] ^ (s[14:1] == 14'd0), s[14:1]};
  endfunction

  function automatic logic [14:0] q_forward(input logic [14:0] s);
    return {s[13:0], s[2] ^ s[3] ^ s[4] ^ s[8] ^ s[9] ^ s[10] ^ s[11] ^ s[14] ^ (s[13:0] == 14'd0)};
  endfunction

  function automatic logic [14:0] q_back(input logic [14:0] s);
    return {s[0] ^ s[3] ^ s[4] ^ s[5] ^ s[9] ^ s[10] ^ s[11] ^ s[12] ^ (s[14:1] == 14'd0), s[14:1]};
  endfunction

  function automatic int wrap_pos(input longint pos);
    longint r;
    r = pos % PN_PERIOD;
    if (r < 0) r += PN_PERIOD;
    return int'(r);
  endfunction

  // Chip bit at a position of the code; position p is the chip that state G(p) stands for.
  function automatic bit chip_i(input longint pos);
    return pn_i_seq[wrap_pos(pos)];
  endfunction

  function automatic bit chip_q(input longint pos);
    return pn_q_seq[wrap_pos(pos)];
  endfunction

  function automatic logic [14:0] state_i(input longint pos);
    return pn_i_state[wrap_pos(pos)];
  endfunction

  function automatic logic [14:0] state_q(input longint pos);
    return pn_q_state[wrap_pos(pos)];
  endfunction

  // Walsh chip of index w at a chip of system time, as +1 or -1.
  function automatic int walsh_sign(input int w, input longint pos);
    logic [5:0] count;
    count = 6'(pos & 63);
    return ^(6'(w) & count) ? -1 : 1;
  endfunction

  // CODE TABLES
  function automatic int step_errors(input longint p);
    return int'(i_forward(state_i(p)) != state_i(p + 1)) + int'(q_forward(state_q(p)) != state_q(p + 1)) +
           int'(i_back(state_i(p)) != state_i(p - 1)) + int'(q_back(state_q(p)) != state_q(p - 1));
  endfunction

  // Returns the number of inconsistencies between the tables and the step rules.
  function automatic int init_codes();
    logic [14:0] si;
    logic [14:0] sq;
    int bad;
    bad = 0;
    si = 15'h0001;
    sq = 15'h0001;
    for (int n = 0; n < PN_PERIOD; n++) begin
      if (n > 0 && (si == 15'h0001 || sq == 15'h0001)) bad++;
      if ((si == 15'h0000 || sq == 15'h0000) && n != PN_PERIOD - 1) bad++;
      pn_i_seq[n] = si[0];
      pn_q_seq[n] = sq[0];
      si = i_forward(si);
      sq = q_forward(sq);
    end
    if (si != 15'h0001 || sq != 15'h0001) bad++;

    // state tables
    // The states are rebuilt from the chips, so that the step checks below test the chip tables.
    for (int n = 0; n < PN_PERIOD; n++)
      for (int k = 0; k < 15; k++) begin
        pn_i_state[n][k] = chip_i(n - k);
        pn_q_state[n][k] = chip_q(n - k);
      end

    // a 1, then 14 zeros and the inserted one
    for (int k = 1; k <= 15; k++) begin
      if (pn_i_seq[PN_PERIOD - k] != 1'b0) bad++;
      if (pn_q_seq[PN_PERIOD - k] != 1'b0) bad++;
    end
    if (pn_i_seq[PN_PERIOD - 16] != 1'b1 || pn_q_seq[PN_PERIOD - 16] != 1'b1) bad++;
    if (state_i(-1) != 15'h0000 || state_i(-2) != 15'h4000 || state_q(-1) != 15'h0000 || state_q(-2) != 15'h4000)
      bad++;

    for (int p = -3000; p < 3000; p += 37) bad += step_errors(p);
    for (int p = -40; p < 40; p++) bad += step_errors(p);
    return bad;
  endfunction

  // ARITHMETIC
  function automatic longint sat(input longint v, input int bits);
    longint hi;
    longint lo;
    hi = (longint'(1) <<< (bits - 1)) - 1;
    lo = -(longint'(1) <<< (bits - 1));
    if (v > hi) return hi;
    if (v < lo) return lo;
    return v;
  endfunction

  function automatic longint dump(input longint acc, input int shift);
    longint r;
    r = acc;
    if (shift > 0) r = (r + (longint'(1) <<< (shift - 1))) >>> shift;
    return sat(r, 16);
  endfunction

  function automatic int compress(input longint e);
    int p;
    if (e < 2048) return int'(e);
    p = 0;
    for (int b = 0; b < 32; b++) if (e[b]) p = b;
    return ((p - 10) << 11) | int'((e >> (p - 11)) & 64'h7ff);
  endfunction

  function automatic int sample_i(input logic [31:0] word, input int antenna);
    return antenna == 0 ? int'($signed(word[7:0])) : int'($signed(word[23:16]));
  endfunction

  function automatic int sample_q(input logic [31:0] word, input int antenna);
    return antenna == 0 ? int'($signed(word[15:8])) : int'($signed(word[31:24]));
  endfunction

endpackage
