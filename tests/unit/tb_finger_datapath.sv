// Finger datapath against the reference model's finger reports and DRC inputs.
module tb_finger_datapath;
  import nanay_pkg::*;

  localparam int MAX_STEPS = 1024;
  localparam int MAX_WORDS = 2048;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic [3:0]    fng_alpha = '0;
  logic [3:0]    fng_el_shift = '0;
  logic [7:0]    fng_el_thr = '0;
  logic          fng_load = 1'b0;
  logic [3:0]    fng_load_finger = '0;
  logic          fng_load_enable = 1'b0;
  logic          fng_load_evdo = 1'b0;
  logic [5:0]    fng_load_walsh = '0;
  logic [17:0]   fng_load_pos = '0;
  logic [14:0]   fng_load_pn_i = '0;
  logic [14:0]   fng_load_pn_q = '0;
  logic [15:0]   fng_load_half = '0;
  logic          fq_ack;
  logic          fq_enable;
  logic          fq_evdo;
  logic [5:0]    fq_walsh;
  logic [17:0]   fq_pos;
  logic [14:0]   fq_pn_i;
  logic [14:0]   fq_pn_q;
  logic [15:0]   fq_half;
  logic          fw_ack;
  logic          upd_done;
  logic [3:0]    upd_finger;
  logic          fres_valid = 1'b0;
  logic [57:0]   fres_data = '0;
  logic          drc_upd_valid;
  logic [33:0]   drc_upd_signal;
  logic [33:0]   drc_upd_noise;
  logic          finger_valid;
  logic          finger_ready;
  logic [85:0]   finger_data;
  logic          fq_req = 1'b0;
  logic [3:0]    fq_finger = '0;
  logic          bist_mode = 1'b0;
  logic          bist_req = 1'b0;
  logic [5:0]    bist_addr = '0;
  logic [63:0]   bist_rdata;

  always #5 clk = ~clk;

  finger_datapath dut (
    .clk, .rst_n,
    .fng_alpha, .fng_el_shift, .fng_el_thr, .ctrl_fingers (1'b1),
    .fng_load, .fng_load_finger, .fng_load_enable, .fng_load_evdo, .fng_load_walsh, .fng_load_pos,
    .fng_load_pn_i, .fng_load_pn_q, .fng_load_half,
    .fq_req, .fq_finger, .fq_ack, .fq_enable, .fq_evdo, .fq_walsh, .fq_pos, .fq_pn_i, .fq_pn_q,
    .fq_half,
    .fw_req (1'b0), .fw_finger (4'd0), .fw_pn_i (15'd0), .fw_pn_q (15'd0), .fw_half (16'd0), .fw_ack,
    .upd_done, .upd_finger,
    .fres_valid, .fres_data,
    .drc_upd_valid, .drc_upd_signal, .drc_upd_noise,
    .finger_valid, .finger_ready, .finger_data,
    .bist_mode, .bist_req, .bist_we (1'b1), .bist_addr, .bist_wdata ({64{1'b1}}), .bist_rdata
  );

  // VECTORS
  int            steps;
  byte           step_kind [MAX_STEPS];       // C, L or U
  logic [127:0]  step_args [MAX_STEPS];
  int            step_first_word [MAX_STEPS];
  logic [85:0]   step_report [MAX_STEPS];
  logic          step_has_drc [MAX_STEPS];
  logic [67:0]   step_drc [MAX_STEPS];
  int            words;
  logic [57:0]   word_data [MAX_WORDS];

  string         dir;
  string         line;
  int            fd;
  int            a [8];
  logic [57:0]   result;
  logic [85:0]   report;
  logic [33:0]   signal_value;
  logic [33:0]   noise_value;

  initial begin
    if (!$value$plusargs("cases=%s", dir)) dir = "tests/cases";
    fd = $fopen({dir, "/finger_updates.txt"}, "r");
    if (fd == 0) begin
      $display("UNIT FAIL tb_finger_datapath: cannot open %s/finger_updates.txt", dir);
      $finish;
    end
    while ($fgets(line, fd) > 0) begin
      case (line[0])
        "C": begin
          void'($sscanf(line, "C %h %h %h", a[0], a[1], a[2]));
          step_kind[steps] = "C";
          step_args[steps] = {a[2][7:0], a[1][3:0], a[0][3:0]};
          steps++;
        end
        "L": begin
          void'($sscanf(line, "L %h %h %h %h %h %h %h %h", a[0], a[1], a[2], a[3], a[4], a[5], a[6], a[7]));
          step_kind[steps] = "L";
          step_args[steps] = {a[7][15:0], a[6][14:0], a[5][14:0], a[4][17:0], a[3][5:0], a[2][0], a[1][0], a[0][3:0]};
          steps++;
        end
        "U": begin
          void'($sscanf(line, "U %h", a[0]));
          step_kind[steps] = "U";
          step_args[steps] = 128'(a[0][3:0]);
          step_first_word[steps] = words;
          steps++;
        end
        "R": begin
          void'($sscanf(line, "R %h", result));
          word_data[words++] = result;
        end
        "F": begin
          void'($sscanf(line, "F %h", report));
          step_report[steps - 1] = report;
        end
        "D": begin
          void'($sscanf(line, "D %h %h", signal_value, noise_value));
          step_has_drc[steps - 1] = 1'b1;
          step_drc[steps - 1] = {signal_value, noise_value};
        end
        default: ;
      endcase
    end
    $fclose(fd);
  end

  // CHECKS
  int            errors;
  int            reports;
  int            replaced;
  int            drc_seen;
  logic [11:0]   outstanding;
  logic [86:0]   report_queue [16][$];      // {optional, report}
  logic [67:0]   drc_queue [$];

  task automatic fail(input string text);
    errors++;
    if (errors <= 12) $display("MISMATCH %s", text);
  endtask

  function automatic string describe(input logic [85:0] word);
    return $sformatf("finger %0d position %0d pilots i0 %0d q0 %0d i1 %0d q1 %0d", word[3:0], word[21:4],
                     $signed(word[37:22]), $signed(word[53:38]), $signed(word[69:54]), $signed(word[85:70]));
  endfunction

  always @(posedge clk) begin
    if (rst_n && upd_done) begin
      if (!outstanding[upd_finger]) fail($sformatf("upd_done for finger %0d without an update", upd_finger));
      outstanding[upd_finger] <= 1'b0;
    end
  end

  // A waiting report may be replaced by a newer one of the same finger, so reports must follow the
  // model's sequence for that finger, possibly skipping entries. A report that may still wait at a
  // load carries the loaded state, which is queued as an optional entry.
  always @(posedge clk) begin
    if (rst_n && finger_valid && finger_ready) begin
      automatic int f = int'(finger_data[3:0]);
      automatic int hit = -1;
      for (int i = 0; i < report_queue[f].size(); i++) begin
        if (hit < 0 && report_queue[f][i][85:0] === finger_data) hit = i;
      end
      if (hit < 0) begin
        if (report_queue[f].size() == 0) fail($sformatf("report %0d: unexpected %s", reports, describe(finger_data)));
        else fail($sformatf("report %0d: rtl %s, model %s", reports, describe(finger_data), describe(report_queue[f][0][85:0])));
      end else begin
        replaced += hit;
        repeat (hit + 1) void'(report_queue[f].pop_front());
      end
      reports++;
    end
  end

  always @(posedge clk) begin
    if (rst_n && drc_upd_valid) begin
      if (drc_queue.size() == 0) begin
        fail($sformatf("DRC input %0d unexpected: signal %h noise %h", drc_seen, drc_upd_signal, drc_upd_noise));
      end else begin
        automatic logic [67:0] want = drc_queue.pop_front();
        if ({drc_upd_signal, drc_upd_noise} !== want)
          fail($sformatf("DRC input %0d: rtl signal %h noise %h, model signal %h noise %h", drc_seen, drc_upd_signal,
                         drc_upd_noise, want[67:34], want[33:0]));
      end
      drc_seen++;
    end
  end

  // FINGER LINK READY
  int stall;

  always @(posedge clk) begin
    if (!rst_n) begin
      finger_ready <= 1'b0;
      stall <= 0;
    end else if (stall > 0) begin
      stall <= stall - 1;
      finger_ready <= 1'b0;
    end else if ($urandom_range(0, 299) == 0) begin
      stall <= 150;
      finger_ready <= 1'b0;
    end else begin
      finger_ready <= $urandom_range(0, 99) < 70;
    end
  end

  // STIMULUS
  task automatic wait_idle();
    while (outstanding != '0) @(negedge clk);
    repeat (4) @(negedge clk);
  endtask

  // A finger's reports are all in once only optional entries are left in its queue.
  function automatic int report_missing(input int f);
    for (int i = 0; i < report_queue[f].size(); i++) if (!report_queue[f][i][86]) return i;
    return -1;
  endfunction

  function automatic bit queues_empty();
    for (int f = 0; f < 16; f++) if (report_missing(f) >= 0) return 0;
    return drc_queue.size() == 0;
  endfunction

  // The arbiter's query holds its request until the acknowledge.
  task automatic query(input int f);
    fq_finger = 4'(f);
    fq_req = 1'b1;
    for (int c = 0; c < 200 && !fq_ack; c++) @(negedge clk);
    fq_req = 1'b0;
    if (!fq_ack) fail($sformatf("query of finger %0d not answered", f));
    @(negedge clk);
  endtask

  // STATE SRAM FILL AND SECOND RESET
  // MBIST leaves the state SRAM holding anything, so every word is set to ones through the BIST port
  // before a second core reset. No finger may count as enabled until software loads it.
  task automatic fill_and_reset();
    bist_mode = 1'b1;
    repeat (4) @(negedge clk);
    for (int a = 0; a < 64; a++) begin
      bist_req = 1'b1;
      bist_addr = 6'(a);
      @(negedge clk);
    end
    bist_req = 1'b0;
    bist_mode = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);
    for (int f = 0; f < FINGERS; f++) begin
      query(f);
      if (fq_pos !== '1) fail($sformatf("finger %0d: state SRAM not filled, position %h", f, fq_pos));
      if (fq_enable !== 1'b0) fail($sformatf("finger %0d enabled after reset before any load", f));
    end
  endtask

  initial begin
    outstanding = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);
    fill_and_reset();

    for (int s = 0; s < steps; s++) begin
      case (step_kind[s])
        "C": begin
          wait_idle();
          {fng_el_thr, fng_el_shift, fng_alpha} = step_args[s][15:0];
          repeat (2) @(negedge clk);
        end
        "L": begin
          wait_idle();
          {fng_load_half, fng_load_pn_q, fng_load_pn_i, fng_load_pos, fng_load_walsh, fng_load_evdo,
           fng_load_enable, fng_load_finger} = step_args[s][75:0];
          if (report_missing(int'(fng_load_finger)) >= 0)
            report_queue[fng_load_finger].push_back({1'b1, 64'd0, fng_load_pos, fng_load_finger});
          fng_load = 1'b1;
          @(negedge clk);
          fng_load = 1'b0;
          repeat (8) @(negedge clk);
          query(int'(fng_load_finger));
          if ({fq_enable, fq_evdo, fq_walsh, fq_pos, fq_pn_i, fq_pn_q, fq_half}
              !== {fng_load_enable, fng_load_evdo, fng_load_walsh, fng_load_pos, fng_load_pn_i, fng_load_pn_q,
                   fng_load_half})
            fail($sformatf("finger %0d after its load: enable %b evdo %b walsh %0d position %h pn %h %h half %h",
                           fng_load_finger, fq_enable, fq_evdo, fq_walsh, fq_pos, fq_pn_i, fq_pn_q, fq_half));
        end
        default: begin
          automatic int f = int'(step_args[s][3:0]);
          while (outstanding[f]) @(negedge clk);
          report_queue[f].push_back({1'b0, step_report[s]});
          if (step_has_drc[s]) drc_queue.push_back(step_drc[s]);
          outstanding[f] = 1'b1;
          for (int w = 0; w < 8; w++) begin
            if (w > 0) while ($urandom_range(0, 99) < 25) @(negedge clk);
            fres_valid = 1'b1;
            fres_data = word_data[step_first_word[s] + w];
            @(negedge clk);
            fres_valid = 1'b0;
          end
          // The result merge leaves two idle cycles after each group.
          repeat (2 + $urandom_range(0, 2)) @(negedge clk);
        end
      endcase
    end

    fork
      wait (outstanding == '0 && queues_empty());
      repeat (30000) @(negedge clk);
    join_any
    repeat (20) @(negedge clk);

    if (outstanding != '0) fail($sformatf("updates never done: %b", outstanding));
    for (int f = 0; f < 16; f++) begin
      if (report_missing(f) >= 0)
        fail($sformatf("finger %0d: report missing, model %s", f, describe(report_queue[f][report_missing(f)][85:0])));
    end
    if (drc_queue.size() != 0) fail($sformatf("%0d DRC inputs missing", drc_queue.size()));
    if (steps == 0 || reports == 0) fail("no vectors or no reports");
    if (errors == 0) $display("UNIT PASS tb_finger_datapath: %0d steps, %0d reports (%0d replaced), %0d DRC inputs", steps, reports, replaced, drc_seen);
    else $display("UNIT FAIL tb_finger_datapath: %0d errors", errors);
    $finish;
  end

endmodule
