// DRC estimator against the reference model's slot reports.
module tb_drc_estimator;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          ctrl_drc = 1'b0;
  logic [15:0]   drc_noise = '0;
  logic [255:0]  drc_thr = '0;
  logic          slot_tick = 1'b0;
  logic          drc_upd_valid = 1'b0;
  logic [33:0]   drc_upd_signal = '0;
  logic [33:0]   drc_upd_noise = '0;
  logic          rep_valid;
  logic [23:0]   rep_data;

  always #5 clk = ~clk;

  drc_estimator dut (.*);

  // EXPECTED REPORTS
  logic [23:0]   expected [$];
  int            errors;
  int            reports;
  int            first_slot = -1;
  logic [3:0]    last_slot;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) $display("MISMATCH %s", text);
  endtask

  always @(posedge clk) begin
    if (rst_n && rep_valid) begin
      if (expected.size() == 0) begin
        fail($sformatf("report %0d: unexpected %h", reports, rep_data));
      end else begin
        logic [23:0] want;
        want = expected.pop_front();
        if (rep_data[19:0] !== want[19:0])
          fail($sformatf("report %0d: rtl drc %0d sinr %0d, model drc %0d sinr %0d", reports, rep_data[3:0],
                         $signed(rep_data[19:4]), want[3:0], $signed(want[19:4])));
        if (first_slot < 0) first_slot = int'(rep_data[23:20]);
        else if (rep_data[23:20] !== last_slot + 4'd1)
          fail($sformatf("report %0d: slot %0d after %0d", reports, rep_data[23:20], last_slot));
        last_slot = rep_data[23:20];
      end
      reports++;
    end
  end

  // STIMULUS
  string   dir;
  string   line;
  int      fd;
  int      count;
  logic [15:0] thr [16];
  logic [15:0] noise;
  logic [33:0] signal_value;
  logic [33:0] noise_value;
  logic [23:0] report;

  initial begin
    if (!$value$plusargs("cases=%s", dir)) dir = "tests/cases";
    fd = $fopen({dir, "/drc_slots.txt"}, "r");
    if (fd == 0) begin
      $display("UNIT FAIL tb_drc_estimator: cannot open %s/drc_slots.txt", dir);
      $finish;
    end

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    ctrl_drc <= 1'b1;
    repeat (3) @(posedge clk);

    while ($fgets(line, fd) > 0) begin
      case (line[0])
        "C": begin
          count = $sscanf(line, "C %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", noise, thr[0], thr[1], thr[2],
                          thr[3], thr[4], thr[5], thr[6], thr[7], thr[8], thr[9], thr[10], thr[11], thr[12], thr[13],
                          thr[14], thr[15]);
          @(posedge clk);
          drc_noise <= noise;
          for (int i = 0; i < 16; i++) drc_thr[16*i +: 16] <= thr[i];
          repeat (2) @(posedge clk);
        end
        "U": begin
          void'($sscanf(line, "U %h %h", signal_value, noise_value));
          @(posedge clk);
          drc_upd_valid <= 1'b1;
          drc_upd_signal <= signal_value;
          drc_upd_noise <= noise_value;
          @(posedge clk);
          drc_upd_valid <= 1'b0;
          repeat ($urandom_range(0, 2)) @(posedge clk);
        end
        "T": begin
          repeat (4) @(posedge clk);
          slot_tick <= 1'b1;
          @(posedge clk);
          slot_tick <= 1'b0;
          repeat (4) @(posedge clk);
        end
        "X": begin
          void'($sscanf(line, "X %h", report));
          expected.push_back(report);
        end
        default: ;
      endcase
    end
    $fclose(fd);

    repeat (20) @(posedge clk);
    if (expected.size() != 0) fail($sformatf("%0d reports missing", expected.size()));
    if (reports == 0) fail("no report");
    if (errors == 0) $display("UNIT PASS tb_drc_estimator: %0d reports, first slot %0d", reports, first_slot);
    else $display("UNIT FAIL tb_drc_estimator: %0d errors in %0d reports", errors, reports);
    $finish;
  end

endmodule
