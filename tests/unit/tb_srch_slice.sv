// Slice with its correlator lanes and energy unit against the reference model's results.
module tb_srch_slice;
  import nanay_pkg::*;

  localparam int MAX_PASSES = 8;
  localparam int MAX_GRANTS = 64;
  localparam int MAX_RESULTS = 512;
  localparam int MAX_OUTER = 32;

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
  logic           result_in_valid;
  logic           result_in_ready;
  logic [57:0]    result_in_data;
  logic           room_out;
  logic           room_in;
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
    .result_in_valid, .result_in_ready, .result_in_data,
    .room_out, .room_in,
    .mbist_start (1'b0), .mbist_done, .mbist_fail,
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (4'd0), .scan_out
  );

  // VECTORS
  int             passes;
  logic           pass_overlap [MAX_PASSES];
  int             grant_count [MAX_PASSES];
  logic [74:0]    grant_word [MAX_PASSES][MAX_GRANTS];
  logic [127:0]   bcast_word [MAX_PASSES][256];
  int             word_count [MAX_PASSES];
  int             outer_count [MAX_PASSES];
  logic [57:0]    outer_word [MAX_PASSES][MAX_OUTER];
  int             expected_count;
  logic [57:0]    expected_word [MAX_RESULTS];
  logic           expected_seen [MAX_RESULTS];

  string          dir;
  string          line;
  int             fd;
  int             id;
  logic [74:0]    grant;
  logic [127:0]   bcast;
  logic [57:0]    result;

  initial begin
    if (!$value$plusargs("cases=%s", dir)) dir = "tests/cases";
    fd = $fopen({dir, "/slice_passes.txt"}, "r");
    if (fd == 0) begin
      $display("UNIT FAIL tb_srch_slice: cannot open %s/slice_passes.txt", dir);
      $finish;
    end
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
        end
        "G": begin
          void'($sscanf(line, "G %h", grant));
          grant_word[passes - 1][grant_count[passes - 1]++] = grant;
        end
        "W": begin
          void'($sscanf(line, "W %h", bcast));
          bcast_word[passes - 1][word_count[passes - 1]++] = bcast;
        end
        "I": begin
          void'($sscanf(line, "I %h", result));
          outer_word[passes - 1][outer_count[passes - 1]++] = result;
        end
        "R": begin
          void'($sscanf(line, "R %h", result));
          expected_word[expected_count++] = result;
        end
        default: ;
      endcase
    end
    $fclose(fd);
  end

  // CHECKS
  int errors;
  int received;
  bit verbose = $test$plusargs("verbose");
  bit steady = $test$plusargs("steady");

  task automatic fail(input string text);
    errors++;
    if (errors <= 12) $display("MISMATCH %s", text);
  endtask

  function automatic string describe(input logic [57:0] word);
    return $sformatf("%h (kind %0d lane %0d tag %h value %h)", word, word[R_KIND +: 2], word[R_LANE +: 8],
                     word[R_TAG +: 16], word[R_VALUE +: 32]);
  endfunction

  // Finger group: eight words of one finger, word 0 of a sub before its word 1, kind 2 of sub 3 last
  int          group_left;
  logic [3:0]  group_finger;
  logic [7:0]  group_base;
  logic [7:0]  group_have;

  always @(posedge clk) begin
    if (rst_n && result_out_valid && result_out_ready) begin
      automatic logic [57:0] word = result_out_data;
      automatic logic [1:0] kind = word[R_KIND +: 2];
      automatic logic [1:0] sub = word[R_TAG + 4 +: 2];
      automatic int slot = 2 * int'(sub) + (kind == KIND_FINGER_ANT1 ? 1 : 0);
      automatic int match = -1;
      if (verbose) $display("RESULT %h", word);
      for (int i = 0; i < expected_count; i++) begin
        if (match < 0 && !expected_seen[i] && expected_word[i] === word) match = i;
      end
      if (match < 0) begin
        automatic int near = -1;
        for (int i = 0; i < expected_count; i++) begin
          if (near < 0 && !expected_seen[i] && expected_word[i][57:32] === word[57:32]) near = i;
        end
        if (near >= 0) fail($sformatf("result %0d: rtl %s, model %s", received, describe(word), describe(expected_word[near])));
        else fail($sformatf("result %0d: unexpected %s", received, describe(word)));
      end else begin
        expected_seen[match] = 1'b1;
      end

      if (kind == KIND_FINGER_ANT0 || kind == KIND_FINGER_ANT1) begin
        if (group_left == 0) begin
          group_left = 8;
          group_finger = word[R_TAG +: 4];
          group_base = word[R_LANE +: 8] & 8'hFC;
          group_have = '0;
        end
        if (word[R_TAG +: 4] != group_finger || (word[R_LANE +: 8] & 8'hFC) != group_base
            || word[R_LANE +: 8] != group_base + 8'(sub) || group_have[slot]
            || (kind == KIND_FINGER_ANT1 && !group_have[slot - 1]))
          fail($sformatf("result %0d: finger group of finger %0d broken by %s", received, group_finger, describe(word)));
        group_have[slot] = 1'b1;
        group_left--;
        if (group_left == 0 && !(kind == KIND_FINGER_ANT1 && sub == 2'd3))
          fail($sformatf("result %0d: finger group ends with %s", received, describe(word)));
      end else if (group_left != 0) begin
        fail($sformatf("result %0d: %s inside the group of finger %0d", received, describe(word), group_finger));
        group_left = 0;
      end
      received++;
    end
  end

  // Forwarded grants and words leave in the order they came
  logic [74:0]   grant_queue [$];
  logic [129:0]  bcast_queue [$];

  always @(posedge clk) begin
    if (rst_n) begin
      if (grant_in_valid) grant_queue.push_back(grant_in_data);
      if (bcast_in_valid) bcast_queue.push_back({bcast_in_first, bcast_in_last, bcast_in_data});
      if (grant_out_valid) begin
        if (grant_queue.size() == 0 || grant_queue.pop_front() !== grant_out_data)
          fail($sformatf("grant_out %h out of order", grant_out_data));
      end
      if (bcast_out_valid) begin
        if (bcast_queue.size() == 0 || bcast_queue.pop_front() !== {bcast_out_first, bcast_out_last, bcast_out_data})
          fail("bcast_out out of order");
      end
    end
  end

  // Room follows room_in
  int room_low;

  always @(posedge clk) begin
    if (rst_n) begin
      room_low <= room_in ? 0 : room_low + 1;
      if (room_low >= 2 && room_out) fail("room_out high while room_in low");
    end
  end

  // RESULT READY AND ROOM_IN
  int stall;

  always @(posedge clk) begin
    if (!rst_n) begin
      result_out_ready <= 1'b0;
      room_in <= 1'b1;
      stall <= 0;
    end else begin
      if (stall > 0) begin
        stall <= stall - 1;
        result_out_ready <= 1'b0;
      end else if (!steady && $urandom_range(0, 499) == 0) begin
        stall <= 300;
        result_out_ready <= 1'b0;
      end else begin
        result_out_ready <= steady || $urandom_range(0, 99) < 75;
      end
      if (!steady && $urandom_range(0, 999) == 0) room_in <= 1'b0;
      else if ($urandom_range(0, 19) == 0) room_in <= 1'b1;
    end
  end

  // OUTER RESULTS
  logic [57:0]  outer_queue [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      result_in_valid <= 1'b0;
    end else begin
      if (result_in_valid && result_in_ready) void'(outer_queue.pop_front());
      if (!result_in_valid || result_in_ready) begin
        result_in_valid <= outer_queue.size() > 0 && $urandom_range(0, 99) < 60;
        if (outer_queue.size() > 0) result_in_data <= outer_queue[0];
      end
    end
  end

  // PASSES
  task automatic wait_room();
    while (!room_out) @(negedge clk);
  endtask

  task automatic send_grants(input int p);
    wait_room();
    for (int g = 0; g < grant_count[p]; g++) begin
      grant_in_valid = 1'b1;
      grant_in_data = grant_word[p][g];
      @(negedge clk);
      grant_in_valid = 1'b0;
      if ($urandom_range(0, 3) == 0) @(negedge clk);
    end
  endtask

  int words_sent;

  task automatic send_words(input int p);
    words_sent = 0;
    for (int w = 0; w < 256; w++) begin
      while (!steady && $urandom_range(0, 99) < 20) @(negedge clk);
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

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);

    if (passes > 0) send_grants(0);
    for (int p = 0; p < passes; p++) begin
      repeat (5) @(negedge clk);
      for (int i = 0; i < outer_count[p]; i++) outer_queue.push_back(outer_word[p][i]);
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

    fork
      wait (received >= expected_count && expected_count > 0);
      repeat (40000) @(negedge clk);
    join_any
    repeat (400) @(negedge clk);

    for (int i = 0; i < expected_count; i++) begin
      if (!expected_seen[i]) fail($sformatf("missing %s", describe(expected_word[i])));
    end
    if (expected_count == 0 || passes == 0) fail("no vectors");
    if (errors == 0) $display("UNIT PASS tb_srch_slice: %0d passes, %0d results", passes, received);
    else $display("UNIT FAIL tb_srch_slice: %0d errors, %0d of %0d results received", errors, received, expected_count);
    $finish;
  end

endmodule
