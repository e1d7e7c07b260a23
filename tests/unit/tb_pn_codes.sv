// Exhaustive unit bench of the package's short-code steps against the standard sequences.
module tb_pn_codes;
  import nanay_pkg::*;

  bit self_check;

  // STANDARD STEPS
  // With +self_check the reference drops the inserted zero, and the bench must report it.
  function automatic logic [14:0] standard_i(input logic [14:0] s);
    return {s[13:0], s[1] ^ s[5] ^ s[6] ^ s[7] ^ s[9] ^ s[14] ^ (!self_check && s[13:0] == 14'd0)};
  endfunction

  function automatic logic [14:0] standard_q(input logic [14:0] s);
    return {s[13:0], s[2] ^ s[3] ^ s[4] ^ s[8] ^ s[9] ^ s[10] ^ s[11] ^ s[14] ^ (!self_check && s[13:0] == 14'd0)};
  endfunction

  int errors;

  task automatic mismatch(input string what, input logic [14:0] s, input logic [14:0] got, input logic [14:0] want);
    errors++;
    if (errors <= 10) $display("MISMATCH %s from %h: %h, expected %h", what, s, got, want);
  endtask

  initial begin
    logic [14:0] s, i_state, q_state;
    int period_i, period_q, crossings;
    self_check = $test$plusargs("self_check");
    errors = 0;
    crossings = 0;

    // PERIODS
    s = 15'h1;
    period_i = 0;
    do begin s = standard_i(s); period_i++; end while (s != 15'h1 && period_i < 40000);
    s = 15'h1;
    period_q = 0;
    do begin s = standard_q(s); period_q++; end while (s != 15'h1 && period_q < 40000);
    if (period_i != 32768 || period_q != 32768) begin
      errors++;
      $display("MISMATCH reference periods %0d and %0d, expected 32768", period_i, period_q);
    end

    // EVERY STATE
    for (int v = 0; v < 32768; v++) begin
      s = 15'(v);
      if (pn_i_forward(s) != standard_i(s)) mismatch("I forward", s, pn_i_forward(s), standard_i(s));
      if (pn_q_forward(s) != standard_q(s)) mismatch("Q forward", s, pn_q_forward(s), standard_q(s));
      if (pn_i_back(standard_i(s)) != s) mismatch("I back", standard_i(s), pn_i_back(standard_i(s)), s);
      if (pn_q_back(standard_q(s)) != s) mismatch("Q back", standard_q(s), pn_q_back(standard_q(s)), s);
      i_state = s;
      q_state = s;
      for (int n = 0; n < 512; n++) begin
        i_state = standard_i(i_state);
        q_state = standard_q(q_state);
        if (i_state == 15'h0 && n < 511) crossings++;
      end
      if (pn_i_jump(s) != i_state) mismatch("I jump", s, pn_i_jump(s), i_state);
      if (pn_q_jump(s) != q_state) mismatch("Q jump", s, pn_q_jump(s), q_state);
    end

    if (errors == 0 && crossings == 511)
      $display("UNIT PASS tb_pn_codes: forward, back and jump of both codes from all 32768 states, %0d I jumps across the inserted zero", crossings);
    else
      $display("UNIT FAIL tb_pn_codes: %0d mismatches, %0d I jumps across the inserted zero", errors, crossings);
    $finish;
  end
endmodule
