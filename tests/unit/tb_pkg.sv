// Package functions against the reference model's vectors.
module tb_pkg;
  import nanay_pkg::*;

  string dir;
  string line;
  int fd;
  int checked;
  int errors;

  logic [14:0] state;
  logic [14:0] jump_i, jump_q, forward_i, back_i, forward_q, back_q;
  logic [15:0] walsh;
  logic [31:0] energy;
  logic [15:0] compressed;

  task automatic mismatch(input string what, input logic [31:0] got, input logic [31:0] want, input logic [31:0] arg);
    errors++;
    if (errors <= 10) $display("MISMATCH %s of %h: rtl %h model %h", what, arg, got, want);
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", dir)) dir = "tests/cases";
    fd = $fopen({dir, "/pkg_functions.txt"}, "r");
    if (fd == 0) begin
      $display("UNIT FAIL tb_pkg: cannot open %s/pkg_functions.txt", dir);
      $finish;
    end

    while ($fgets(line, fd) > 0) begin
      if (line[0] == "J") begin
        void'($sscanf(line, "J %h %h %h %h %h %h %h %h", state, jump_i, jump_q, forward_i, back_i,
                      forward_q, back_q, walsh));
        if (pn_i_jump(state) !== jump_i) mismatch("pn_i_jump", 32'(pn_i_jump(state)), 32'(jump_i), 32'(state));
        if (pn_q_jump(state) !== jump_q) mismatch("pn_q_jump", 32'(pn_q_jump(state)), 32'(jump_q), 32'(state));
        if (pn_i_forward(state) !== forward_i) mismatch("pn_i_forward", 32'(pn_i_forward(state)), 32'(forward_i), 32'(state));
        if (pn_i_back(state) !== back_i) mismatch("pn_i_back", 32'(pn_i_back(state)), 32'(back_i), 32'(state));
        if (pn_q_forward(state) !== forward_q) mismatch("pn_q_forward", 32'(pn_q_forward(state)), 32'(forward_q), 32'(state));
        if (pn_q_back(state) !== back_q) mismatch("pn_q_back", 32'(pn_q_back(state)), 32'(back_q), 32'(state));
        if (walsh_chip(state[5:0], state[11:6]) !== walsh[0])
          mismatch("walsh_chip", 32'(walsh_chip(state[5:0], state[11:6])), 32'(walsh), 32'(state));
        checked++;
      end else if (line[0] == "C") begin
        void'($sscanf(line, "C %h %h", energy, compressed));
        if (compress_energy(energy) !== compressed) mismatch("compress_energy", 32'(compress_energy(energy)), 32'(compressed), energy);
        checked++;
      end
    end
    $fclose(fd);

    if (checked == 0) errors++;
    if (errors == 0) $display("UNIT PASS tb_pkg: %0d vectors", checked);
    else $display("UNIT FAIL tb_pkg: %0d of %0d vectors differ", errors, checked);
    $finish;
  end
endmodule
