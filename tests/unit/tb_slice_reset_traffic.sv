module tb_slice_reset_traffic;
  import nanay_pkg::*;

  localparam int MAX_PASSES = 8;
  localparam int MAX_GRANTS = 64;
  localparam int MAX_RESULTS = 512;
  localparam int CASES = 3;
  localparam int QUIET_CYCLES = 300;

  logic           clk = 1'b0;
  logic           rst_n = 1'b0;
  logic [1:0]     slice_id;
  logic           bcast_in_valid = 1'b0;
  logic           bcast_in_first = 1'b0;
  logic           bcast_in_last = 1'b0;
  logic [127:0]   bcast_in_data = '0;
  logic           grant_in_valid = 1'b0;
  logic [74:0]    grant_in_data = '0;
  logic           bcast_out_valid;
  logic           bcast_out_first;
  logic           bcast_out_last;
  logic [127:0]   bcast_out_data;
  logic           grant_out_valid;
  logic [74:0]    grant_out_data;
  logic           result_out_valid;
  logic           result_out_ready;
  logic [57:0]    result_out_data;
  logic           result_in_ready;
  logic           room_out;
  logic           mbist_done;
  logic           mbist_fail;
  logic [3:0]     scan_out;

  always #5 clk = ~clk;

  srch_slice dut (
    .clk, .rst_n, .slice_id,
    .bcast_in_valid, .bcast_in_first, .bcast_in_last, .bcast_in_data,
    .grant_in_valid, .grant_in_data,
    .bcast_out_valid, .bcast_out_first, .bcast_out_last, .bcast_out_data,
    .grant_out_valid, .grant_out_data,
    .result_out_valid, .result_out_ready, .result_out_data,
    .result_in_valid (1'b0), .result_in_ready, .result_in_data (58'd0),
    .room_out, .room_in (1'b1),
    .mbist_start (1'b0), .mbist_done, .mbist_fail,
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (4'd0), .scan_out
  );

  // VECTORS
  // Words of the outer slice are not fed, so only results of the slice's own lanes are expected.
  int             passes;
  logic           pass_overlap [MAX_PASSES];
  int             grant_count [MAX_PASSES];
  logic [74:0]    grant_word [MAX_PASSES][MAX_GRANTS];
  logic [127:0]   bcast_word [MAX_PASSES][256];
  int             expected_count;
  logic [57:0]    expected_word [MAX_RESULTS];
  logic           expected_seen [MAX_RESULTS];

  task automatic load_vectors();
    string       dir;
    string       line;
    int          fd;
    int          id;
    int          words;
    logic [74:0] grant;
    logic [127:0] bcast;
    logic [57:0] result;

    if (!$value$plusargs("cases=%s", dir)) dir = "tests/cases";
    fd = $fopen({dir, "/slice_passes.txt"}, "r");
    if (fd == 0) return;
    while ($fgets(line, fd) > 0) begin
      case (line[0])
        "S": begin
          void'($sscanf(line, "S %d", id));
          slice_id = 2'(id);
        end
        "P": begin
          void'($sscanf(line, "P %d", id));
          pass_overlap[passes] = id != 0;
          passes++;
          words = 0;
        end
        "G": begin
          void'($sscanf(line, "G %h", grant));
          grant_word[passes - 1][grant_count[passes - 1]++] = grant;
        end
        "W": begin
          void'($sscanf(line, "W %h", bcast));
          bcast_word[passes - 1][words++] = bcast;
        end
        "R": begin
          void'($sscanf(line, "R %h", result));
          if (result[R_LANE +: 8] - 8'(slice_id) * 8'(LANES) < 8'(LANES)) expected_word[expected_count++] = result;
        end
        default: ;
      endcase
    end
    $fclose(fd);
  endtask

  // CHECKS
  int    errors;
  int    case_errors;
  int    case_index;
  int    received;
  int    matched;
  int    case_matched;
  int    after_release;
  int    late_words;
  bit    quiet;
  bit    late_reported;
  string pulse_name [CASES] = '{"one-cycle pulse", "2 ns pulse between edges", "eight-cycle pulse"};

  task automatic fail(input string text);
    errors++;
    case_errors++;
    if (case_errors <= 4) $display("MISMATCH %s", text);
  endtask

  function automatic string describe(input logic [57:0] word);
    return $sformatf("%h (kind %0d lane %0d tag %h value %h)", word, word[R_KIND +: 2], word[R_LANE +: 8],
                     word[R_TAG +: 16], word[R_VALUE +: 32]);
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) after_release <= 0;
    else after_release <= after_release + 1;
  end

  // No pass is granted after the reset until the quiet window ends, so nothing may be offered in it.
  always @(posedge clk) begin
    if (rst_n && quiet && result_out_valid) begin
      if (!late_reported)
        fail($sformatf("case %0d: %s offered %0d cycles after the reset pin rose (%s), with no pass since",
                       case_index, describe(result_out_data), after_release, pulse_name[case_index]));
      late_reported = 1'b1;
      if (result_out_ready) late_words++;
    end else if (rst_n && result_out_valid && result_out_ready) begin
      automatic int match = -1;
      for (int i = 0; i < expected_count; i++) begin
        if (match < 0 && !expected_seen[i] && expected_word[i] === result_out_data) match = i;
      end
      if (match < 0) fail($sformatf("case %0d result %0d: unexpected %s", case_index, received, describe(result_out_data)));
      else expected_seen[match] = 1'b1;
      received++;
    end
  end

  // PASSES
  int words_sent;

  task automatic send_grants(input int p);
    while (!room_out) @(negedge clk);
    for (int g = 0; g < grant_count[p]; g++) begin
      grant_in_valid = 1'b1;
      grant_in_data = grant_word[p][g];
      @(negedge clk);
      grant_in_valid = 1'b0;
      if ($urandom_range(0, 3) == 0) @(negedge clk);
    end
  endtask

  task automatic send_words(input int p);
    words_sent = 0;
    for (int w = 0; w < 256; w++) begin
      while ($urandom_range(0, 99) < 20) @(negedge clk);
      bcast_in_valid = 1'b1;
      bcast_in_first = w == 0;
      bcast_in_last = w == 255;
      bcast_in_data = bcast_word[p][w];
      @(negedge clk);
      bcast_in_valid = 1'b0;
      bcast_in_first = 1'b0;
      bcast_in_last = 1'b0;
      words_sent++;
    end
  endtask

  task automatic run_passes();
    send_grants(0);
    for (int p = 0; p < passes; p++) begin
      repeat (5) @(negedge clk);
      if (p + 1 < passes && pass_overlap[p + 1]) begin
        fork
          send_words(p);
          begin
            wait (words_sent > 0);
            repeat (8) @(negedge clk);
            send_grants(p + 1);
          end
        join
      end else begin
        send_words(p);
        repeat (2 + $urandom_range(0, 3)) @(negedge clk);
        if (p + 1 < passes) send_grants(p + 1);
      end
      repeat (2) @(negedge clk);
    end
  endtask

  // RESET PULSES
  // The self-check leaves out the first pulse, so the waiting results leave in the quiet window.
  task automatic reset_pulse(input int index);
    if (index == 0 && $test$plusargs("self_check")) begin
      pulse_name[0] = "pulse left out for the self-check";
      return;
    end
    case (index)
      0: begin
        rst_n = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
      end
      1: begin
        #2 rst_n = 1'b0;
        #2 rst_n = 1'b1;
        @(negedge clk);
      end
      default: begin
        rst_n = 1'b0;
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
      end
    endcase
  endtask

  // RESULT READY
  // Driven after the rising edge, so a mode set at a falling edge takes effect at a known edge.
  typedef enum {HOLD, OPEN, RANDOM} ready_mode_t;
  ready_mode_t ready_mode = HOLD;

  always @(posedge clk) begin
    result_out_ready <= ready_mode == OPEN || (ready_mode == RANDOM && $urandom_range(0, 3) != 0);
  end

  initial begin
    load_vectors();
    if (passes == 0 || expected_count == 0) begin
      $display("UNIT FAIL tb_slice_reset_traffic: no vectors in slice_passes.txt");
      $finish;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);

    for (case_index = 0; case_index < CASES; case_index++) begin
      // WAITING RESULTS
      // The link is held, so the first pass's results fill the output register and the FIFO.
      received = 0;
      case_errors = 0;
      ready_mode = HOLD;
      send_grants(0);
      repeat (5) @(negedge clk);
      send_words(0);
      repeat (400) @(negedge clk);
      if (result_out_valid !== 1'b1) fail($sformatf("case %0d: no result waiting before the reset", case_index));

      // RESET AND QUIET WINDOW
      late_words = 0;
      late_reported = 1'b0;
      quiet = 1'b1;
      reset_pulse(case_index);
      ready_mode = OPEN;
      repeat (QUIET_CYCLES) @(negedge clk);
      quiet = 1'b0;

      // ALL PASSES AFTER THE RESET
      for (int i = 0; i < expected_count; i++) expected_seen[i] = 1'b0;
      received = 0;
      ready_mode = RANDOM;
      run_passes();
      fork
        wait (received >= expected_count);
        repeat (40000) @(negedge clk);
      join_any
      repeat (400) @(negedge clk);
      case_matched = 0;
      for (int i = 0; i < expected_count; i++) begin
        if (!expected_seen[i]) fail($sformatf("case %0d: missing %s", case_index, describe(expected_word[i])));
        else case_matched++;
      end
      matched += case_matched;
      $display("case %0d, %s with results waiting: %0d taken before the next pass, %0d of %0d results of %0d passes matched, %0d received",
               case_index, pulse_name[case_index], late_words, case_matched, expected_count, passes, received);
    end

    if (errors == 0)
      $display("UNIT PASS tb_slice_reset_traffic: %0d resets with results waiting, none offered after them, %0d results matched",
               CASES, matched);
    else $display("UNIT FAIL tb_slice_reset_traffic: %0d errors", errors);
    $finish;
  end

endmodule
